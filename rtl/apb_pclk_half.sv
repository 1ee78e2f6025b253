// APB bridge half on pclk: access phases, request and response.
module apb_pclk_half (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic        access_write,
  output logic [11:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    WAITING = 2'd1,
    RELEASE = 2'd2
  } state_t;

  state_t state;
  logic   acknowledge_seen;
  logic   new_access;
  logic   launch;

  // The acknowledge view resets high. After presetn alone the core half can
  // still hold the last acknowledge, and lowers it only on clk_core edges.
  txa_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // The access is taken from the pins in its setup phase, so that a core in
  // reset can be answered in the first cycle of the access phase. A stale
  // acknowledge after presetn holds it back until the core has dropped it.
  assign new_access = (state == IDLE) && apb_psel && !apb_pready && !acknowledge_seen;
  assign launch = new_access && !core_in_reset;

  // HELD ADDRESS AND DATA
  always_ff @(posedge clk) begin
    if (launch) begin
      access_write <= apb_pwrite;
      access_addr <= apb_paddr[11:2];
      access_wdata <= apb_pwdata;
    end
  end

  // HANDSHAKE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;

      case (state)
        IDLE: begin
          if (new_access && core_in_reset) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (launch) begin
            request <= 1'b1;
            state <= WAITING;
          end
        end

        WAITING: begin
          if (core_in_reset) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            request <= 1'b0;
            state <= RELEASE;
          end else if (acknowledge_seen) begin
            apb_pready <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata <= response_data;
            request <= 1'b0;
            state <= RELEASE;
          end
        end

        default: begin
          if (!acknowledge_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
