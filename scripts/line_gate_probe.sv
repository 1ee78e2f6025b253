`timescale 1ns / 1ps

module line_gate_probe (
  input logic        clk,
  input logic        gated_clk,
  input logic        line_clk,
  input logic        start,
  input logic        busy,
  input logic        shift,
  input logic [15:0] line_i [15],
  input logic [15:0] line_q [17],
  input logic        req_valid,
  input logic [11:0] req_first,
  input logic [11:0] req_count,
  input logic        done,
  input logic [31:0] f0,
  input logic [31:0] dev_run,
  input logic [31:0] dev_alt,
  input logic [31:0] dev_edge,
  input logic [31:0] drift,
  input logic [5:0]  sfield_errors
);

  // TRACE FILE
  string trace_name;
  int    trace;

  initial begin
    if (!$value$plusargs("line_trace=%s", trace_name)) $fatal(1, "line gate probe: no +line_trace=FILE");
    trace = $fopen(trace_name, "w");
    if (trace == 0) $fatal(1, "line gate probe: cannot write %s", trace_name);
  end

  // CLOCK COUNTS
  longint cycle = 0;
  longint path_edges = 0;
  longint line_edges = 0;
  longint asleep_line_edges = 0;
  longint asleep_shift_cycles = 0;
  bit     asleep = 1'b0;         // start and busy low at the last falling edge of clk

  always @(posedge clk) cycle++;
  always @(posedge gated_clk) path_edges++;

  always @(posedge line_clk) begin
    line_edges++;
    if (asleep) asleep_line_edges++;
  end

  // SAMPLES
  // Taken at the falling edge of clk, when the registers have settled and the gate latches are open.
  logic [511:0] lines, last_lines;
  logic [191:0] outputs, last_outputs;
  bit           first = 1'b1;

  always @(negedge clk) begin
    for (int k = 0; k < 15; k++) lines[16*k +: 16] = line_i[k];
    for (int k = 0; k < 17; k++) lines[16*(15+k) +: 16] = line_q[k];
    outputs = {req_valid, req_first, req_count, done, f0, dev_run, dev_alt, dev_edge, drift, sfield_errors};

    asleep = start !== 1'b1 && busy !== 1'b1;
    if (asleep && shift !== 1'b0) asleep_shift_cycles++;

    if (first || lines !== last_lines) $fdisplay(trace, "lines %0d %h", cycle, lines);
    if (first || outputs !== last_outputs) $fdisplay(trace, "outputs %0d %h", cycle, outputs);
    last_lines = lines;
    last_outputs = outputs;
    first = 1'b0;
  end

  // SUMMARY
  final begin
    $fdisplay(trace, "end cycles %0d path_clock %0d line_clock %0d asleep_line_clock %0d asleep_shift %0d",
              cycle, path_edges, line_edges, asleep_line_edges, asleep_shift_cycles);
    $fclose(trace);
  end

endmodule

bind gfsk line_gate_probe u_line_gate_probe (
  .clk           (clk),
  .gated_clk     (gated_clk),
  .line_clk      (u_filter.line_clk),
  .start         (start),
  .busy          (busy),
  .shift         (u_filter.shift),
  .line_i        (u_filter.line_i),
  .line_q        (u_filter.line_q),
  .req_valid     (req_valid),
  .req_first     (req_first),
  .req_count     (req_count),
  .done          (done),
  .f0            (f0),
  .dev_run       (dev_run),
  .dev_alt       (dev_alt),
  .dev_edge      (dev_edge),
  .drift         (drift),
  .sfield_errors (sfield_errors)
);
