// ---------------------------------------------------------------
// reset_sync.sv: reset synchronizer with test bypass
// ---------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  input  logic bypass_n,
  input  logic test_mode,
  output logic out_n
);

  logic synced_n;

  sync_cell u_sync (
    .clk   (clk),
    .rst_n (clear_n),
    .d     (d),
    .q     (synced_n)
  );

  // The port itself in test mode, so that shifting never resets the chains
  assign out_n = test_mode ? bypass_n : synced_n;

endmodule
