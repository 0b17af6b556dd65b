// ---------------------------------------------------------------
// reset_x_tb.sv: four-state check of control outputs after reset
// ---------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CHIP_PERIOD_NS = 24.414;
  localparam real CHIP_PHASE_NS  = 5.303;
  localparam int  SETTLE_CYCLES  = 64;
  localparam int  TRAFFIC_CYCLES = 40;
  localparam int  READY_TIMEOUT  = 16;

  // ===============================================================
  // Clocks, resets and ports
  // ===============================================================

  real   core_period_ns = 7.518;
  real   core_reset_ns  = 4.0 * CHIP_PERIOD_NS;
  real   chip_reset_ns;
  string reset_list     = "both,core,chip,both";

  logic clk_core   = 1'b0;
  logic clk_chip   = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_chip_n = 1'b1;

  logic [47:0] s_chip_tdata  = '0;
  logic        s_chip_tvalid = 1'b0;
  logic        s_chip_tlast  = 1'b0;
  wire         s_chip_tready;
  logic [31:0] s_resp_tdata  = '0;
  logic        s_resp_tvalid = 1'b0;
  logic        s_resp_tlast  = 1'b0;
  wire         s_resp_tready;
  wire  [31:0] m_sym_tdata;
  wire  [3:0]  m_sym_tuser;
  wire         m_sym_tvalid;
  logic        m_sym_tready  = 1'b1;
  wire         m_sym_tlast;
  wire         status_busy;
  wire         status_error;
  wire  [7:0]  scan_out;

  // The design starts with every register unknown
  cgjd dut (
    .clk_core      (clk_core),
    .clk_chip      (clk_chip),
    .rst_core_n    (rst_core_n),
    .rst_chip_n    (rst_chip_n),
    .s_chip_tdata  (s_chip_tdata),
    .s_chip_tvalid (s_chip_tvalid),
    .s_chip_tready (s_chip_tready),
    .s_chip_tlast  (s_chip_tlast),
    .s_resp_tdata  (s_resp_tdata),
    .s_resp_tvalid (s_resp_tvalid),
    .s_resp_tready (s_resp_tready),
    .s_resp_tlast  (s_resp_tlast),
    .m_sym_tdata   (m_sym_tdata),
    .m_sym_tuser   (m_sym_tuser),
    .m_sym_tvalid  (m_sym_tvalid),
    .m_sym_tready  (m_sym_tready),
    .m_sym_tlast   (m_sym_tlast),
    .status_busy   (status_busy),
    .status_error  (status_error),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  initial begin
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(CHIP_PHASE_NS);
    forever begin
      #(CHIP_PERIOD_NS / 2.0);
      clk_chip = ~clk_chip;
    end
  end

  // ===============================================================
  // Checks
  // ===============================================================

  bit    checking    = 1'b0;
  int    failures    = 0;
  int    samples     = 0;
  int    beats_taken = 0;
  int    words_taken = 0;
  string episode     = "start";

  function automatic void check_outputs(string when);
    logic [9:0] controls;
    controls = {s_chip_tready, s_resp_tready, m_sym_tvalid, m_sym_tlast,
                m_sym_tuser, status_busy, status_error};
    samples++;
    if ($isunknown(controls)) begin
      failures++;
      if (failures <= 20)
        $error("RESET X FAIL: %s: %s at %0.3f ns: s_chip_tready %b s_resp_tready %b m_sym_tvalid %b m_sym_tlast %b m_sym_tuser %b status_busy %b status_error %b",
               episode, when, $realtime, s_chip_tready, s_resp_tready, m_sym_tvalid, m_sym_tlast,
               m_sym_tuser, status_busy, status_error);
    end
  endfunction

  always @(posedge clk_core)
    if (checking)
      check_outputs("clk_core edge");

  always @(posedge clk_chip)
    if (checking)
      check_outputs("clk_chip edge");

  // ===============================================================
  // Traffic
  // ===============================================================

  // Each source waits a bounded time for TREADY, since it may be unknown
  task automatic send_beat(logic last);
    s_chip_tdata  = {$urandom, $urandom};
    s_chip_tlast  = last;
    s_chip_tvalid = 1'b1;
    for (int wait_count = 0; wait_count < READY_TIMEOUT; wait_count++) begin
      @(posedge clk_chip);
      if (s_chip_tready === 1'b1) begin
        beats_taken++;
        break;
      end
    end
    @(negedge clk_chip);
    s_chip_tvalid = 1'b0;
  endtask

  task automatic send_word(logic [31:0] data, logic last);
    s_resp_tdata  = data;
    s_resp_tlast  = last;
    s_resp_tvalid = 1'b1;
    for (int wait_count = 0; wait_count < READY_TIMEOUT; wait_count++) begin
      @(posedge clk_core);
      if (s_resp_tready === 1'b1) begin
        words_taken++;
        break;
      end
    end
    @(negedge clk_core);
    s_resp_tvalid = 1'b0;
  endtask

  // Aligning beat, then a partial field of chips
  task automatic chip_traffic();
    @(negedge clk_chip);
    send_beat(1'b1);
    forever
      send_beat(1'b0);
  endtask

  // Null packet, a configuration for code 0, then a partial response packet
  task automatic resp_traffic();
    @(negedge clk_core);
    send_word(32'h0000_0000, 1'b1);
    send_word(32'h0100_0002, 1'b0);
    send_word(32'h0080_0000, 1'b0);
    send_word(32'h0811_0001, 1'b1);
    send_word(32'h0200_003E, 1'b0);
    forever
      send_word($urandom, 1'b0);
  endtask

  task automatic stop_traffic();
    s_chip_tvalid = 1'b0;
    s_resp_tvalid = 1'b0;
    s_chip_tlast  = 1'b0;
    s_resp_tlast  = 1'b0;
  endtask

  // ===============================================================
  // Resets
  // ===============================================================

  // Both start together and each lasts exactly its minimum length
  task automatic pulse_reset(string kind);
    bit core;
    bit chip;
    core = kind == "core" || kind == "both";
    chip = kind == "chip" || kind == "both";
    if (!core && !chip)
      $fatal(1, "RESET X FAIL: unknown reset kind %s", kind);
    $display("reset %s at %0.3f ns, after %0d chip beats and %0d s_resp words", episode, $realtime,
             beats_taken, words_taken);
    beats_taken = 0;
    words_taken = 0;
    if (core)
      rst_core_n = 1'b0;
    if (chip)
      rst_chip_n = 1'b0;
    #0.01;
    checking = 1'b1;
    check_outputs("just after assertion");
    fork
      if (core) begin
        #(core_reset_ns - 0.01);
        check_outputs("end of rst_core_n");
        rst_core_n = 1'b1;
      end
      if (chip) begin
        #(chip_reset_ns - 0.01);
        check_outputs("end of rst_chip_n");
        rst_chip_n = 1'b1;
      end
    join
  endtask

  // ===============================================================
  // Run
  // ===============================================================

  initial begin
    string kinds[$];
    int    start;

    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("resets=%s", reset_list));
    chip_reset_ns = 4.0 * core_period_ns;

    start = 0;
    for (int i = 0; i <= reset_list.len(); i++) begin
      if (i == reset_list.len() || reset_list[i] == ",") begin
        kinds.push_back(reset_list.substr(start, i - 1));
        start = i + 1;
      end
    end
    $display("resets %s, clk_core %0.3f ns, clk_chip %0.3f ns, lengths core %0.3f ns chip %0.3f ns",
             reset_list, core_period_ns, CHIP_PERIOD_NS, core_reset_ns, chip_reset_ns);

    // The first reset falls at 1 ns, before any clock edge, on the unknown
    // start state. Each later one falls in traffic, off the clock edges.
    #1.0;
    foreach (kinds[n]) begin
      episode = $sformatf("%0d (%s)", n + 1, kinds[n]);
      if (n > 0) begin
        fork
          chip_traffic();
          resp_traffic();
        join_none
        repeat (TRAFFIC_CYCLES) @(posedge clk_core);
        #(0.37 * core_period_ns);
      end
      pulse_reset(kinds[n]);
      disable fork;
      stop_traffic();
      repeat (SETTLE_CYCLES) @(posedge clk_core);
    end

    $display("run %s: %0d samples of the control outputs, %0d unknown", reset_list, samples, failures);
    if (failures == 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL: %0d samples with an unknown control output", failures);
    $finish;
  end

endmodule
