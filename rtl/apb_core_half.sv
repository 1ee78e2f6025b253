// APB bridge half on clk_core: one register access per request.
module apb_core_half (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_in_reset,
  input  logic        request,
  input  logic        access_write,
  input  logic [11:2] access_addr,
  input  logic [31:0] access_wdata,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_data,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic request_seen;
  logic access_strobe;

  txa_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // The held address and data are stable from before the request rises
  // until the acknowledge has been seen on pclk, so they are read directly.
  assign access_strobe = request_seen && !acknowledge && !apb_in_reset;
  assign reg_write = access_strobe && access_write;
  assign reg_addr = access_addr;
  assign reg_wdata = access_wdata;

  // ACKNOWLEDGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (apb_in_reset) begin
      acknowledge <= 1'b0;
    end else if (access_strobe) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (access_strobe) begin
      response_error <= reg_error;
      response_data <= (access_write || reg_error) ? '0 : reg_rdata;
    end
  end

endmodule
