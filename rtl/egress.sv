// ---------------------------------------------------------------
// egress.sv: soft symbol stream and status outputs
// ---------------------------------------------------------------

module egress (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        symbol_valid,
  output logic        symbol_ready,
  input  logic [31:0] symbol_data,
  input  logic [3:0]  symbol_code,
  input  logic        symbol_last,
  input  logic        busy,
  input  logic        error_event,
  output logic [31:0] m_sym_tdata,
  output logic [3:0]  m_sym_tuser,
  output logic        m_sym_tvalid,
  input  logic        m_sym_tready,
  output logic        m_sym_tlast,
  output logic        status_busy,
  output logic        status_error
);

  logic        push;
  logic        output_free;
  logic        load_output;
  logic        load_skid;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [31:0] skid_data;
  logic [3:0]  skid_code;
  logic        skid_last;
  logic        control_clock;
  logic        output_clock;
  logic        skid_clock;

  // Two-entry skid buffer of the output register and one spare
  assign push            = symbol_valid & symbol_ready;
  assign output_free     = ~m_sym_tvalid | m_sym_tready;
  assign load_output     = output_free & (skid_valid | push);
  assign load_skid       = push & ~output_free;
  assign skid_valid_next = skid_valid ? ~output_free : load_skid;

  // ---------------------------------------------------------------
  // Control and status
  // ---------------------------------------------------------------

  clock_gate u_control_gate (
    .clk         (clk_core),
    .enable      (symbol_valid | m_sym_tvalid | skid_valid | ~symbol_ready | (busy ^ status_busy) | error_event | status_error),
    .test_enable (test_enable),
    .gated_clock (control_clock)
  );

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      m_sym_tvalid <= 1'b0;
      skid_valid   <= 1'b0;
      symbol_ready <= 1'b0;
      status_busy  <= 1'b0;
      status_error <= 1'b0;
    end else begin
      m_sym_tvalid <= ~output_free | skid_valid | push;
      skid_valid   <= skid_valid_next;
      symbol_ready <= ~skid_valid_next;
      status_busy  <= busy;
      status_error <= error_event;
    end
  end

  // ---------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------

  clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (load_output),
    .test_enable (test_enable),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      m_sym_tdata <= '0;
      m_sym_tuser <= '0;
      m_sym_tlast <= 1'b0;
    end else if (skid_valid) begin
      m_sym_tdata <= skid_data;
      m_sym_tuser <= skid_code;
      m_sym_tlast <= skid_last;
    end else begin
      m_sym_tdata <= symbol_data;
      m_sym_tuser <= symbol_code;
      m_sym_tlast <= symbol_last;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk_core),
    .enable      (load_skid),
    .test_enable (test_enable),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= symbol_data;
    skid_code <= symbol_code;
    skid_last <= symbol_last;
  end

  always_ff @(posedge clk_core) begin
    if (rst_n) begin
      assert (!(push && skid_valid));
    end
  end

endmodule
