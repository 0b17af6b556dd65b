// ---------------------------------------------------------------
// axis_rules.sv: AXI4-Stream source rules on one stream
// ---------------------------------------------------------------

`timescale 1ns/1ps

module axis_rules #(
  parameter int    WIDTH = 32,
  parameter string NAME  = "stream"
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload,
  output int               violations
);

  logic             stalled         = 1'b0;
  logic [WIDTH-1:0] stalled_payload = '0;

  initial violations = 0;

  // A source that offered a transfer must hold it, unchanged, until it is taken
  always @(posedge clk) begin
    if (enable !== 1'b1) begin
      stalled = 1'b0;
    end else begin
      if (stalled && valid !== 1'b1) begin
        violations++;
        if (violations <= 10)
          $display("BENCH FAIL: %s: t=%0.3f ns: TVALID fell before its transfer was taken", NAME, $realtime);
      end else if (stalled && payload !== stalled_payload) begin
        violations++;
        if (violations <= 10)
          $display("BENCH FAIL: %s: t=%0.3f ns: payload changed while stalled, %h became %h",
                   NAME, $realtime, stalled_payload, payload);
      end
      stalled         = (valid === 1'b1) && (ready !== 1'b1);
      stalled_payload = payload;
    end
  end

endmodule
