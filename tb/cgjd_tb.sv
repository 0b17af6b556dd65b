// ---------------------------------------------------------------
// cgjd_tb.sv: top-level testbench of the joint detector
// ---------------------------------------------------------------

`timescale 1ns/1ps

module cgjd_tb #(
  parameter int LANES = 4
);

  // ===============================================================
  // Constants
  // ===============================================================

  localparam int  FIELD_BEATS     = 367;
  localparam int  CODE_SYMBOLS    = 22;
  localparam int  SUBFRAME_CYCLES = 665000;
  localparam real CHIP_PERIOD_NS  = 24.414;
  localparam real CHIP_PHASE_NS   = 5.303;

  localparam int MAX_BEATS   = 32768;
  localparam int MAX_WORDS   = 32768;
  localparam int MAX_SYMBOLS = 16384;
  localparam int MAX_FIELDS  = 64;
  localparam int MAX_OUTPUTS = 1024;
  localparam int MAX_EVENTS  = 16;

  localparam int IDLE_CYCLES     = 20000;
  localparam int QUIET_CYCLES    = 2000;
  localparam int LONG_STALL      = 40000;
  localparam int RESET_WORD      = 100;
  localparam int RANDOM_EPISODES = 4;
  localparam int LOST_NUMBER     = 64;

  localparam logic [56:0] ALIGN_BEAT  = {8'h00, 1'b1, 48'h0};
  localparam logic [32:0] NULL_PACKET = {1'b1, 32'h0000_0000};

  // ===============================================================
  // Pass lengths
  // ===============================================================

  // LANES must equal the design's, which the testbench cannot read, and
  // the cases must be generated for it.
  // Pass lengths for 16 active codes are those of Schedule, section 4.1:
  // forward 22 NB S - S + n - 1 + 14, adjoint 22 NB S - S + n + 4 and
  // residual 44 H + 16, with S = 16 and H = 8.
  localparam int TAP_BLOCKS      = (62 + LANES - 1) / LANES;
  localparam int STEP_CYCLES     = 16;
  localparam int FORWARD_CYCLES  = TAP_BLOCKS * CODE_SYMBOLS * STEP_CYCLES - STEP_CYCLES + 16 - 1 + 14;
  localparam int ADJOINT_CYCLES  = TAP_BLOCKS * CODE_SYMBOLS * STEP_CYCLES - STEP_CYCLES + 16 + 4;
  localparam int RESIDUAL_CYCLES = 44 * 8 + 16;
  localparam int TREE_LEVELS     = LANES > 4 ? 3 : 2;

  // Cycles from the take of a field to its first symbol for n active codes
  // and the given iterations (Schedule, sections 2 and 4). A field that
  // ends early on rho = 0 takes longer than this by part of a residual
  // pass, which the schedule leaves open.
  function automatic longint first_symbol_cycles(int codes, int iterations);
    int half;
    int reload;
    int forward_step;
    int adjoint_step;
    int forward;
    int adjoint;
    int residual;
    int initial_pass;
    int preload;
    half   = (codes + 1) / 2;
    reload = 0;
    if (codes > 8) begin
      reload = ((codes + 3) / 4 - 1) * (LANES - 4) + LANES + 2;
      reload = reload + reload % 2;
    end
    forward_step = 2 * half;
    if (2 * (LANES / 2) + 2 > forward_step)
      forward_step = 2 * (LANES / 2) + 2;
    if (reload > forward_step)
      forward_step = reload;
    adjoint_step = 2 * half;
    if (2 * ((LANES + 1) / 2) > adjoint_step)
      adjoint_step = 2 * ((LANES + 1) / 2);
    if (reload > adjoint_step)
      adjoint_step = reload;
    forward      = 22 * TAP_BLOCKS * forward_step - forward_step + codes - 1 + 14;
    adjoint      = 22 * TAP_BLOCKS * adjoint_step - adjoint_step + codes + 4;
    residual     = 44 * half + (codes % 2 == 0 ? 16 : 15);
    initial_pass = 22 * TAP_BLOCKS * adjoint_step - adjoint_step + codes + 24 + TREE_LEVELS;
    preload      = ((codes + 3) / 4 - 1) * (LANES - 4) - 2;
    if (preload < 3)
      preload = 3;
    return 10 + LANES + preload + initial_pass + longint'(iterations - 1) * (forward + adjoint + 33 + TREE_LEVELS + residual)
           + forward + adjoint + 42 + TREE_LEVELS;
  endfunction

  // ===============================================================
  // Run settings
  // ===============================================================

  string       test_name      = "workload";
  string       case_name      = "";
  string       case_folder    = "tests/cases";
  int unsigned seed           = 1;
  real         core_period_ns = 7.518;
  real         core_reset_ns  = 4.0 * CHIP_PERIOD_NS;
  real         chip_reset_ns  = 4.0 * 7.518;
  real         watchdog_ns    = 1.0e6;
  int          sweep_points   = 13;
  real         sweep_step_ns  = 5.1;

  int  failures       = 0;
  bit  finished       = 1'b0;
  bit  checks_on      = 1'b0;
  bit  pattern_mode   = 1'b0;
  bit  order_checks   = 1'b0;
  bit  bank_checks    = 1'b0;
  bit  directed       = 1'b0;
  int  errors_allowed = 0;

  function automatic void fail(string message);
    if (finished)
      return;
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL: %s: t=%0.3f ns: %s", test_name, $realtime, message);
    else if (failures == 41)
      $display("BENCH FAIL: %s: further failures are not printed", test_name);
  endfunction

  function automatic int unsigned xorshift(int unsigned state);
    int unsigned next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // ===============================================================
  // Clocks, resets and ports
  // ===============================================================

  logic        clk_core      = 1'b0;
  logic        clk_chip      = 1'b0;
  logic        rst_core_n    = 1'b1;
  logic        rst_chip_n    = 1'b1;

  logic [47:0] s_chip_tdata  = '0;
  logic        s_chip_tvalid = 1'b0;
  logic        s_chip_tlast  = 1'b0;
  logic [7:0]  s_chip_tuser  = '0;
  wire         s_chip_tready;

  logic [31:0] s_resp_tdata  = '0;
  logic        s_resp_tvalid = 1'b0;
  logic        s_resp_tlast  = 1'b0;
  wire         s_resp_tready;

  wire  [31:0] m_sym_tdata;
  wire  [3:0]  m_sym_tuser;
  wire         m_sym_tvalid;
  logic        m_sym_tready  = 1'b0;
  wire         m_sym_tlast;

  wire         status_busy;
  wire         status_error;
  wire  [7:0]  scan_out;

  longint core_cycle = 0;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  task automatic run_core_clock();
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  endtask

  // clk_chip starts at an odd phase so that its edges drift across clk_core's
  task automatic run_chip_clock();
    #(CHIP_PHASE_NS);
    forever begin
      #(CHIP_PERIOD_NS / 2.0);
      clk_chip = ~clk_chip;
    end
  endtask

  // ===============================================================
  // Device under test
  // ===============================================================

  cgjd dut (
    .clk_core      (clk_core),
    .clk_chip      (clk_chip),
    .rst_core_n    (rst_core_n),
    .rst_chip_n    (rst_chip_n),
    .s_chip_tdata  (s_chip_tdata),
    .s_chip_tvalid (s_chip_tvalid),
    .s_chip_tready (s_chip_tready),
    .s_chip_tlast  (s_chip_tlast),
    .s_chip_tuser  (s_chip_tuser),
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

  // ===============================================================
  // Case data
  // ===============================================================

  logic [56:0] case_chips  [MAX_BEATS];
  logic [32:0] case_resp   [MAX_WORDS];
  logic [36:0] case_expect [MAX_SYMBOLS];
  logic [31:0] case_counts [4];
  logic [31:0] case_fields [MAX_FIELDS];

  int beat_count      = 0;
  int word_count      = 0;
  int symbol_count    = 0;
  int field_count     = 0;
  int chip_groups     = 0;
  int resp_fields     = 0;
  int output_fields   = 0;
  int errors_expected = 0;

  int chip_group_first  [MAX_FIELDS];
  int chip_group_beats  [MAX_FIELDS];
  int resp_first        [MAX_FIELDS];
  int resp_last         [MAX_FIELDS];
  int output_case_field [MAX_FIELDS];
  int expect_first      [MAX_FIELDS];
  int expect_length     [MAX_FIELDS];

  function automatic logic [15:0] field_mask(int field);
    return case_fields[field][15:0];
  endfunction

  function automatic int field_iterations(int field);
    return int'(case_fields[field][31:24]);
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Events of the directed cases, one a line of events.txt:
  //   hold STREAM LINE GATE COUNT CYCLES   STREAM line LINE waits until line
  //                                        COUNT of GATE (chips or resp) is
  //                                        taken, or COUNT fields are out
  //                                        (GATE fields), then CYCLES more
  //   reset chip LINE                      rst_chip_n 1 ns after chips line LINE
  //   reset core LINE CHIPS                rst_core_n 1 ns after resp line LINE,
  //                                        chips line CHIPS held until then
  typedef enum int {EVENT_HOLD, EVENT_CHIP_RESET, EVENT_CORE_RESET} event_kind_t;

  int          event_count = 0;
  event_kind_t event_kind   [MAX_EVENTS];
  string       event_stream [MAX_EVENTS];
  int          event_line   [MAX_EVENTS];
  string       event_gate   [MAX_EVENTS];
  int          event_after  [MAX_EVENTS];
  int          event_cycles [MAX_EVENTS];
  bit          event_done   [MAX_EVENTS];
  int          chip_holds   [int];
  int          resp_holds   [int];

  function automatic void hold_line(string stream, int line, int index);
    if (stream == "chips" && !chip_holds.exists(line))
      chip_holds[line] = index;
    else if (stream == "resp" && !resp_holds.exists(line))
      resp_holds[line] = index;
    else
      fail($sformatf("events.txt: event %0d holds %s line %0d, which is already held", index, stream, line));
  endfunction

  task automatic load_events(string path);
    int    handle;
    int    items;
    int    line;
    int    after;
    int    cycles;
    string word;
    string stream;
    string gate;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", path));
      return;
    end
    event_count = 0;
    forever begin
      items = $fscanf(handle, "%s", word);
      if (items != 1)
        break;
      if (event_count == MAX_EVENTS) begin
        fail($sformatf("%s holds more than %0d events", path, MAX_EVENTS));
        break;
      end

      if (word == "hold") begin
        items = $fscanf(handle, "%s %d %s %d %d", stream, line, gate, after, cycles);
        if (items != 5 || !(stream inside {"chips", "resp"}) || !(gate inside {"chips", "resp", "fields"})) begin
          fail($sformatf("%s: event %0d: cannot read a hold", path, event_count));
          break;
        end
        event_kind[event_count] = EVENT_HOLD;
        hold_line(stream, line, event_count);
      end else if (word == "reset") begin
        items = $fscanf(handle, "%s %d", stream, line);
        after = -1;
        if (items == 2 && stream == "core")
          items += $fscanf(handle, "%d", after);
        if (items == 2 && stream == "chip") begin
          event_kind[event_count] = EVENT_CHIP_RESET;
        end else if (items == 3 && stream == "core") begin
          event_kind[event_count] = EVENT_CORE_RESET;
          hold_line("chips", after, event_count);
        end else begin
          fail($sformatf("%s: event %0d: cannot read a reset", path, event_count));
          break;
        end
        cycles = 0;
        gate   = "";
      end else begin
        fail($sformatf("%s: event %0d: unknown event %s", path, event_count, word));
        break;
      end

      event_stream[event_count] = stream;
      event_line[event_count]   = line;
      event_gate[event_count]   = gate;
      event_after[event_count]  = after;
      event_cycles[event_count] = cycles;
      event_done[event_count]   = 1'b0;
      event_count++;
    end
    $fclose(handle);
  endtask

  task automatic load_case(string name);
    string path;
    string files [6];
    int    start;
    int    offset;
    bit    at_header;

    path  = {case_folder, "/", name, "/"};
    files = '{"count.hex", "chips.hex", "resp.hex", "expect.hex", "fields.hex", "events.txt"};
    foreach (files[i])
      if (!file_exists({path, files[i]})) begin
        fail($sformatf("case file %s%s is missing", path, files[i]));
        finish_run();
      end

    for (int i = 0; i < MAX_BEATS; i++)
      case_chips[i] = '0;
    for (int i = 0; i < MAX_WORDS; i++)
      case_resp[i] = '0;
    for (int i = 0; i < MAX_SYMBOLS; i++)
      case_expect[i] = '0;
    for (int i = 0; i < MAX_FIELDS; i++)
      case_fields[i] = '1;
    for (int i = 0; i < 4; i++)
      case_counts[i] = '0;

    $readmemh({path, "count.hex"}, case_counts);
    $readmemh({path, "chips.hex"}, case_chips);
    $readmemh({path, "resp.hex"}, case_resp);
    $readmemh({path, "expect.hex"}, case_expect);
    $readmemh({path, "fields.hex"}, case_fields);
    load_events({path, "events.txt"});

    beat_count      = int'(case_counts[0]);
    word_count      = int'(case_counts[1]);
    symbol_count    = int'(case_counts[2]);
    errors_expected = int'(case_counts[3]);
    if (beat_count > MAX_BEATS || word_count > MAX_WORDS || symbol_count > MAX_SYMBOLS) begin
      fail($sformatf("case %s is larger than the testbench's arrays", name));
      finish_run();
    end

    field_count = 0;
    while (field_count < MAX_FIELDS && case_fields[field_count] !== '1)
      field_count++;

    // Chip groups, each ending on a TLAST beat
    chip_groups = 0;
    start       = 0;
    for (int i = 0; i < beat_count; i++)
      if (case_chips[i][48]) begin
        chip_group_first[chip_groups] = start;
        chip_group_beats[chip_groups] = i - start + 1;
        chip_groups++;
        start = i + 1;
      end
    if (start != beat_count)
      fail($sformatf("case %s: chips.hex does not end on a TLAST beat", name));

    // s_resp words by field, each field starting at its configuration header
    resp_fields   = 0;
    resp_first[0] = 0;
    at_header     = 1'b1;
    for (int i = 0; i < word_count; i++) begin
      if (at_header && case_resp[i][31:24] == 8'h01) begin
        if (resp_fields > 0) begin
          resp_last[resp_fields - 1] = i - 1;
          resp_first[resp_fields]    = i;
        end
        resp_fields++;
      end
      at_header = case_resp[i][32];
    end
    if (resp_fields > 0)
      resp_last[resp_fields - 1] = word_count - 1;
    if (word_count > 0 && !case_resp[word_count - 1][32])
      fail($sformatf("case %s: resp.hex does not end on a TLAST word", name));

    // Expected symbols by output field
    output_fields = 0;
    offset        = 0;
    for (int f = 0; f < field_count; f++)
      if (case_fields[f][21]) begin
        output_case_field[output_fields] = f;
        expect_first[output_fields]      = offset;
        expect_length[output_fields]     = CODE_SYMBOLS * $countones(field_mask(f));
        offset += expect_length[output_fields];
        output_fields++;
      end
    if (offset != symbol_count)
      fail($sformatf("case %s: fields.hex implies %0d symbols, count.hex gives %0d", name, offset, symbol_count));

    $display("case %s: %0d fields, %0d chip beats in %0d groups, %0d s_resp words, %0d symbols, %0d errors expected, %0d events",
             name, field_count, beat_count, chip_groups, word_count, symbol_count, errors_expected, event_count);
  endtask

  // A case whose streams split cleanly into its fields
  function automatic bit case_splits();
    return chip_groups == field_count && resp_fields == field_count && output_fields == field_count;
  endfunction

  // ===============================================================
  // Chip source
  // ===============================================================

  typedef struct packed {
    logic        realign;
    int          field;
    int          index;
    int          line;
    logic [56:0] beat;
  } chip_item_t;

  chip_item_t  chip_queue[$];
  chip_item_t  chip_offer       = '0;
  bit          chip_taken       = 1'b0;
  bit          chip_restart     = 1'b1;
  bit          chip_align_due   = 1'b0;
  int          chip_gap_percent = 0;
  int unsigned chip_random      = 32'h1;

  longint chip_beats_taken = 0;
  int     chip_lines_done  = 0;
  int     chip_taken_field = -1;
  int     chip_taken_index = -1;
  int     chip_next_field  = 0;
  longint first_beat_cycle = -1;
  real    first_beat_ns    = 0.0;
  longint activity_cycle   = 0;
  longint chip_done_cycle [MAX_FIELDS];
  event   chip_beat_event;

  always @(posedge clk_chip)
    if (s_chip_tvalid && s_chip_tready === 1'b1) begin
      chip_taken = 1'b1;
      chip_beats_taken++;
      activity_cycle = core_cycle;
      if (chip_offer.realign) begin
        chip_align_due = 1'b0;
      end else begin
        chip_taken_field = chip_offer.field;
        chip_taken_index = chip_offer.index;
        chip_lines_done  = chip_offer.line + 1;
        chip_next_field  = chip_offer.beat[48] ? chip_offer.field + 1 : chip_offer.field;
        if (first_beat_cycle < 0) begin
          first_beat_cycle = core_cycle;
          first_beat_ns    = $realtime;
        end
        if (chip_offer.beat[48] && chip_offer.field >= 0 && chip_offer.field < MAX_FIELDS)
          chip_done_cycle[chip_offer.field] = core_cycle;
      end
      -> chip_beat_event;
    end

  function automatic bit chip_held();
    return chip_queue.size() != 0 && chip_holds.exists(chip_queue[0].line)
           && !event_done[chip_holds[chip_queue[0].line]];
  endfunction

  // An upstream that restarts drops its offer and sends one TLAST beat. In
  // the directed runs it then goes on with the case, offer included.
  always @(negedge clk_chip) begin
    if (chip_restart) begin
      if (directed && s_chip_tvalid && !chip_taken && !chip_offer.realign)
        chip_queue.push_front(chip_offer);
      else if (!directed)
        chip_queue.delete();
      chip_restart   = 1'b0;
      chip_align_due = 1'b1;
      chip_offer     = '{realign: 1'b1, field: -1, index: 0, line: -1, beat: ALIGN_BEAT};
      s_chip_tvalid  = 1'b1;
    end else if (chip_taken || !s_chip_tvalid) begin
      chip_random = xorshift(chip_random);
      if (chip_queue.size() != 0 && !chip_held() && (chip_random % 100) >= chip_gap_percent) begin
        chip_offer    = chip_queue.pop_front();
        s_chip_tvalid = 1'b1;
      end else begin
        s_chip_tvalid = 1'b0;
      end
    end
    chip_taken   = 1'b0;
    s_chip_tdata = chip_offer.beat[47:0];
    s_chip_tlast = chip_offer.beat[48];
    s_chip_tuser = chip_offer.beat[56:49];
  end

  function automatic bit chip_source_idle();
    return chip_queue.size() == 0 && !s_chip_tvalid && !chip_restart;
  endfunction

  // ===============================================================
  // Response and configuration source
  // ===============================================================

  typedef struct packed {
    int          field;
    int          index;
    int          line;
    logic        field_end;
    logic [32:0] word;
  } resp_item_t;

  resp_item_t  resp_queue[$];
  resp_item_t  resp_offer       = '0;
  bit          resp_taken       = 1'b0;
  bit          resp_restart     = 1'b1;
  bit          resp_null_due    = 1'b0;
  bit          resp_align_due   = 1'b0;
  bit          resp_boundary    = 1'b1;
  int          resp_gap_percent = 0;
  int unsigned resp_random      = 32'h2;

  longint     resp_words_taken = 0;
  int         resp_lines_done  = 0;
  int         resp_taken_field = -1;
  int         resp_taken_index = -1;
  logic [7:0] resp_packet_type = 8'h00;
  int         configs_taken    = 0;
  int         resp_busy_rises  = 0;
  bit         resp_busy_last   = 1'b0;
  bit         resp_busy_before = 1'b0;
  longint     resp_done_cycle [MAX_FIELDS];
  event       resp_word_event;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      resp_busy_last   = 1'b0;
      resp_busy_before = 1'b0;
    end else begin
      if (status_busy === 1'b1 && !resp_busy_last)
        resp_busy_rises++;
      resp_busy_before = resp_busy_last;
      resp_busy_last   = status_busy === 1'b1;
    end

    if (s_resp_tvalid && s_resp_tready === 1'b1 && rst_core_n) begin
      resp_taken = 1'b1;
      resp_words_taken++;
      activity_cycle   = core_cycle;

      // Response payload waits while a field is solved or output, and a
      // configuration waits while another does. The design may act one
      // cycle ahead of its registered status_busy.
      if (resp_boundary) begin
        resp_packet_type = resp_offer.word[31:24];
      end else if ((order_checks || bank_checks) && resp_packet_type == 8'h02 && resp_busy_last && resp_busy_before) begin
        fail($sformatf("response word %0d of field %0d taken while status_busy is high",
                       resp_offer.index, resp_offer.field));
      end
      if (order_checks && resp_offer.word[32] && !resp_boundary && resp_packet_type == 8'h01) begin
        configs_taken++;
        if (configs_taken > resp_busy_rises + 1)
          fail($sformatf("configuration %0d taken while configuration %0d still waits for its field",
                         configs_taken - 1, resp_busy_rises));
      end
      resp_boundary    = resp_offer.word[32];
      resp_taken_field = resp_offer.field;
      resp_taken_index = resp_offer.index;
      if (resp_offer.line >= 0)
        resp_lines_done = resp_offer.line + 1;
      if (resp_offer.field < 0)
        resp_align_due = 1'b0;
      else if (resp_offer.field_end && resp_offer.field < MAX_FIELDS)
        resp_done_cycle[resp_offer.field] = core_cycle;
      -> resp_word_event;
    end
  end

  function automatic bit resp_held();
    return resp_queue.size() != 0 && resp_holds.exists(resp_queue[0].line)
           && !event_done[resp_holds[resp_queue[0].line]];
  endfunction

  // After a core reset the upstream drops its packet and sends a null packet.
  // After a chip reset it sends the null packet at the next packet boundary.
  always @(negedge clk_core) begin
    if (resp_restart) begin
      resp_restart   = 1'b0;
      resp_null_due  = 1'b0;
      resp_align_due = 1'b1;
      resp_boundary  = 1'b1;
      resp_queue.delete();
      resp_offer     = '{field: -1, index: 0, line: -1, field_end: 1'b0, word: NULL_PACKET};
      s_resp_tvalid  = 1'b1;
    end else if (resp_taken || !s_resp_tvalid) begin
      resp_random = xorshift(resp_random);
      if (resp_null_due && resp_boundary) begin
        resp_null_due = 1'b0;
        resp_offer    = '{field: -1, index: 0, line: -1, field_end: 1'b0, word: NULL_PACKET};
        s_resp_tvalid = 1'b1;
      end else if (resp_queue.size() != 0 && !resp_held() && (resp_random % 100) >= resp_gap_percent) begin
        resp_offer    = resp_queue.pop_front();
        s_resp_tvalid = 1'b1;
      end else begin
        s_resp_tvalid = 1'b0;
      end
    end
    resp_taken   = 1'b0;
    s_resp_tdata = resp_offer.word[31:0];
    s_resp_tlast = resp_offer.word[32];
  end

  function automatic bit resp_source_idle();
    return resp_queue.size() == 0 && !s_resp_tvalid && !resp_restart && !resp_null_due;
  endfunction

  // ===============================================================
  // Symbol sink
  // ===============================================================

  int          sym_ready_percent = 100;
  bit          sym_hold          = 1'b0;
  int unsigned sym_random        = 32'h3;

  always @(negedge clk_core) begin
    sym_random   = xorshift(sym_random);
    m_sym_tready = !sym_hold && (sym_random % 100) < sym_ready_percent;
  end

  // ===============================================================
  // Output checks
  // ===============================================================

  int     out_field      = 0;
  int     out_symbol     = 0;
  longint symbols_taken  = 0;
  int     fields_cut     = 0;
  int     pattern_first  = 0;
  int     pattern_length = 0;
  int     mismatches     = 0;

  bit     busy_high      = 1'b0;
  bit     field_open     = 1'b0;
  bit     busy_fall_due  = 1'b0;
  longint busy_rise      = 0;
  longint last_end       = 0;
  int     error_pulses   = 0;
  longint error_cycle    = -1;

  longint field_end_cycle  [MAX_OUTPUTS];
  real    field_end_ns     [MAX_OUTPUTS];
  longint field_busy       [MAX_OUTPUTS];
  event   field_done_event;

  // The first symbol shows the field's iteration count. status_busy rises
  // one cycle after the take. A field that ran to its cap must match the
  // schedule exactly, and one that ended early must come out before the
  // time of one more iteration.
  bit first_due = 1'b0;

  function automatic void check_first_symbol();
    int     field;
    int     codes;
    int     iterations;
    longint actual;
    longint low;
    longint high;
    if (pattern_mode)
      field = output_case_field[0];
    else if (out_field < output_fields)
      field = output_case_field[out_field];
    else
      return;
    codes      = $countones(field_mask(field));
    iterations = field_iterations(field);
    actual     = core_cycle - busy_rise;
    low        = iterations == 0 ? 0 : first_symbol_cycles(codes, iterations) - 1;
    high       = first_symbol_cycles(codes, iterations + 1) - 1;
    if (iterations == int'(case_fields[field][19:16]))
      high = low + 1;
    if (actual < low || actual >= high)
      fail($sformatf("first symbol of case field %0d (%0d codes, cap %0d, %0d iterations) %0d cycles after status_busy rose, expected %0s",
                     field, codes, case_fields[field][19:16], iterations, actual,
                     high == low + 1 ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high - 1)));
  endfunction

  // The inputs of a field must all be in before status_busy rises for it
  function automatic void check_field_inputs();
    int field;
    if (!order_checks || out_field >= output_fields)
      return;
    field = output_case_field[out_field];
    if (chip_done_cycle[field] < 0 || chip_done_cycle[field] >= core_cycle)
      fail($sformatf("status_busy rose for field %0d before its last chip beat was taken", field));
    if (resp_done_cycle[field] < 0 || resp_done_cycle[field] >= core_cycle)
      fail($sformatf("status_busy rose for field %0d before its configuration and responses were taken", field));
  endfunction

  function automatic void take_symbol();
    logic [36:0] actual;
    logic [36:0] expected;
    int          length;
    int          field;
    int          base;

    actual = {m_sym_tlast, m_sym_tuser, m_sym_tdata};
    if (pattern_mode) begin
      base   = pattern_first;
      length = pattern_length;
      field  = output_case_field[0];
    end else if (out_field >= output_fields) begin
      fail($sformatf("symbol %h after the last expected field (%0d fields)", actual, output_fields));
      return;
    end else begin
      base   = expect_first[out_field];
      length = expect_length[out_field];
      field  = output_case_field[out_field];
    end

    expected = case_expect[base + out_symbol];
    if (actual !== expected) begin
      mismatches++;
      if (mismatches <= 12)
        fail($sformatf("output field %0d (case field %0d) symbol %0d: expected data %h code %0d last %0b, got data %h code %0d last %0b",
                       out_field, field, out_symbol, expected[31:0], expected[35:32], expected[36],
                       actual[31:0], actual[35:32], actual[36]));
      else
        failures++;
    end
    symbols_taken++;
    out_symbol++;

    if (out_symbol == length) begin
      if (out_field < MAX_OUTPUTS) begin
        field_end_cycle[out_field] = core_cycle;
        field_end_ns[out_field]    = $realtime;
        field_busy[out_field]      = core_cycle - (busy_rise > last_end ? busy_rise : last_end);
      end
      last_end      = core_cycle;
      out_field++;
      out_symbol    = 0;
      field_open    = 1'b0;
      busy_fall_due = 1'b1;
      -> field_done_event;
    end
  endfunction

  always @(posedge clk_core)
    if (checks_on && rst_core_n) begin
      if (m_sym_tvalid === 1'b1 || status_busy === 1'b1 || status_error === 1'b1)
        activity_cycle = core_cycle;

      if (busy_fall_due && status_busy !== 1'b0)
        fail("status_busy still high in the cycle after the last symbol of a field was accepted");
      busy_fall_due = 1'b0;

      if (status_busy === 1'b1 && !busy_high) begin
        busy_rise  = core_cycle;
        field_open = 1'b1;
        first_due  = 1'b1;
        check_field_inputs();
      end
      busy_high = status_busy === 1'b1;

      if (field_open && status_busy !== 1'b1)
        fail("status_busy fell before the last symbol of its field was accepted");
      if (m_sym_tvalid === 1'b1 && status_busy !== 1'b1)
        fail("m_sym_tvalid high while status_busy is low");

      if (status_error === 1'b1) begin
        error_pulses++;
        error_cycle = core_cycle;
        if (error_pulses > errors_allowed)
          fail($sformatf("status_error pulse %0d, %0d expected in this run", error_pulses, errors_allowed));
      end

      if (first_due && m_sym_tvalid === 1'b1) begin
        first_due = 1'b0;
        check_first_symbol();
      end

      if (m_sym_tvalid === 1'b1 && m_sym_tready)
        take_symbol();
    end

  // A core reset discards the field in progress, and its output with it
  always @(negedge rst_core_n) begin
    if (out_symbol != 0) begin
      fields_cut++;
      $display("core reset at %0.3f ns cut output field %0d at symbol %0d", $realtime, out_field, out_symbol);
    end
    out_symbol    = 0;
    field_open    = 1'b0;
    busy_high     = 1'b0;
    busy_fall_due = 1'b0;
    first_due     = 1'b0;
  end

  // ===============================================================
  // Port checks
  // ===============================================================

  int chip_rule_violations;
  int resp_rule_violations;
  int sym_rule_violations;

  axis_rules #(.WIDTH(57), .NAME("s_chip")) chip_rules (
    .clk        (clk_chip),
    .enable     (checks_on && rst_core_n && rst_chip_n && !chip_restart),
    .valid      (s_chip_tvalid),
    .ready      (s_chip_tready),
    .payload    ({s_chip_tuser, s_chip_tlast, s_chip_tdata}),
    .violations (chip_rule_violations)
  );

  axis_rules #(.WIDTH(33), .NAME("s_resp")) resp_rules (
    .clk        (clk_core),
    .enable     (checks_on && rst_core_n && !resp_restart),
    .valid      (s_resp_tvalid),
    .ready      (s_resp_tready),
    .payload    ({s_resp_tlast, s_resp_tdata}),
    .violations (resp_rule_violations)
  );

  axis_rules #(.WIDTH(37), .NAME("m_sym")) sym_rules (
    .clk        (clk_core),
    .enable     (checks_on && rst_core_n),
    .valid      (m_sym_tvalid),
    .ready      (m_sym_tready),
    .payload    ({m_sym_tlast, m_sym_tuser, m_sym_tdata}),
    .violations (sym_rule_violations)
  );

  // While m_sym_tvalid is low, the symbol outputs hold the last symbol sent,
  // or zero since the last core reset
  logic [36:0] sym_held = '0;

  always @(negedge rst_core_n)
    sym_held = '0;

  always @(posedge clk_core)
    if (checks_on && rst_core_n) begin
      if (m_sym_tvalid === 1'b0 && {m_sym_tlast, m_sym_tuser, m_sym_tdata} !== sym_held)
        fail($sformatf("m_sym_tvalid low with data %h code %0d last %b, the held symbol is data %h code %0d last %b",
                       m_sym_tdata, m_sym_tuser, m_sym_tlast, sym_held[31:0], sym_held[35:32], sym_held[36]));
      if (m_sym_tvalid === 1'b1 && m_sym_tready)
        sym_held = {m_sym_tlast, m_sym_tuser, m_sym_tdata};
    end

  // Control outputs are never unknown once reset has acted
  always @(posedge clk_core)
    if (checks_on) begin
      if ($isunknown({s_resp_tready, m_sym_tvalid, status_busy, status_error}))
        fail($sformatf("unknown control output: s_resp_tready %b m_sym_tvalid %b status_busy %b status_error %b",
                       s_resp_tready, m_sym_tvalid, status_busy, status_error));
      if (m_sym_tvalid === 1'b1 && $isunknown({m_sym_tlast, m_sym_tuser, m_sym_tdata}))
        fail("unknown m_sym_tdata, m_sym_tuser or m_sym_tlast while m_sym_tvalid is high");
    end

  always @(posedge clk_chip)
    if (checks_on && $isunknown(s_chip_tready))
      fail("s_chip_tready unknown");

  // No port accepts a transfer while the logic behind it is in reset
  always @(posedge clk_chip)
    if (checks_on && (!rst_core_n || !rst_chip_n) && s_chip_tready !== 1'b0)
      fail("s_chip_tready high during a reset");

  always @(posedge clk_core)
    if (checks_on && !rst_core_n) begin
      if (s_resp_tready !== 1'b0)
        fail("s_resp_tready high during a core reset");
      if (m_sym_tvalid !== 1'b0)
        fail("m_sym_tvalid high during a core reset");
      if (status_busy !== 1'b0 || status_error !== 1'b0)
        fail("status_busy or status_error high during a core reset");
    end

  always @(negedge rst_core_n or negedge rst_chip_n) begin
    #0.01;
    if (checks_on) begin
      if (s_chip_tready !== 1'b0)
        fail("s_chip_tready did not fall at once when a reset was asserted");
      if (!rst_core_n && (s_resp_tready !== 1'b0 || m_sym_tvalid !== 1'b0))
        fail("s_resp_tready or m_sym_tvalid did not fall at once when rst_core_n was asserted");
    end
  end

  // TREADY stays low at the first edges after a release: two of clk_core
  // for s_resp_tready, three of clk_chip for s_chip_tready
  always @(posedge rst_core_n)
    for (int edge_count = 1; edge_count <= 2; edge_count++) begin
      @(posedge clk_core);
      if (checks_on && s_resp_tready !== 1'b0)
        fail($sformatf("s_resp_tready high at clk_core edge %0d after rst_core_n was released", edge_count));
    end

  always @(posedge rst_core_n)
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge clk_chip);
      if (checks_on && s_chip_tready !== 1'b0)
        fail($sformatf("s_chip_tready high at clk_chip edge %0d after rst_core_n was released", edge_count));
    end

  always @(posedge rst_chip_n)
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge clk_chip);
      if (checks_on && s_chip_tready !== 1'b0)
        fail($sformatf("s_chip_tready high at clk_chip edge %0d after rst_chip_n was released", edge_count));
    end

  // ===============================================================
  // Scenario steps
  // ===============================================================

  int     resets_applied    = 0;
  int     chip_fields_added = 0;
  longint clean_cycles      = 0;
  string  step              = "start-up";

  // A number of 0 to 255 replaces the case's field number on every beat
  // and in the configuration header
  task automatic queue_chip_field(int field, int number = -1);
    logic [56:0] beat;
    for (int i = 0; i < chip_group_beats[field]; i++) begin
      beat = case_chips[chip_group_first[field] + i];
      if (number >= 0)
        beat[56:49] = 8'(number);
      chip_queue.push_back('{realign: 1'b0, field: field, index: i, line: chip_group_first[field] + i, beat: beat});
    end
  endtask

  task automatic queue_resp_field(int field, int number = -1);
    logic [32:0] word;
    for (int i = resp_first[field]; i <= resp_last[field]; i++) begin
      word = case_resp[i];
      if (number >= 0 && i == resp_first[field])
        word[23:16] = 8'(number);
      resp_queue.push_back('{field: field, index: i - resp_first[field], line: i,
                             field_end: i == resp_last[field], word: word});
    end
  endtask

  // A field whose mask and responses equal those of the field before it
  // can be sent as a configuration that reuses the loaded set
  function automatic bit responses_repeat(int field);
    int length;
    if (field == 0 || field_mask(field) != field_mask(field - 1) || !case_fields[field][20])
      return 1'b0;
    if (case_resp[resp_first[field]][31:24] != 8'h01 || case_resp[resp_first[field]][11:0] != 12'd2)
      return 1'b0;
    length = resp_last[field] - resp_first[field];
    if (length <= 2 || length != resp_last[field - 1] - resp_first[field - 1])
      return 1'b0;
    for (int i = 3; i <= length; i++)
      if (case_resp[resp_first[field] + i] !== case_resp[resp_first[field - 1] + i])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic queue_resp_reused(int field);
    logic [32:0] word;
    for (int i = 0; i < 3; i++) begin
      word = case_resp[resp_first[field] + i];
      if (i == 2)
        word[20] = 1'b0;
      resp_queue.push_back('{field: field, index: i, line: resp_first[field] + i, field_end: i == 2, word: word});
    end
  endtask

  task automatic queue_fields(int first, int count);
    for (int f = first; f < first + count; f++)
      queue_resp_field(f);
    for (int f = first; f < first + count; f++)
      queue_chip_field(f);
  endtask

  task automatic queue_whole_case();
    int field;
    field = -1;
    for (int g = 0; g < chip_groups; g++)
      queue_chip_field(g);
    for (int i = 0; i < word_count; i++) begin
      if (resp_fields > 0 && field + 1 < resp_fields && i == resp_first[field + 1])
        field++;
      resp_queue.push_back('{field: field < 0 ? 0 : field, index: 0, line: i,
                             field_end: field >= 0 && i == resp_last[field], word: case_resp[i]});
    end
  endtask

  // Waits in procedural code jump by delays and events, because a wait on
  // every clock edge costs Verilator several microseconds of run time.
  task automatic wait_cycles(int cycles);
    longint target;
    target = core_cycle + cycles;
    if (cycles > 3)
      #((cycles - 2) * core_period_ns);
    while (core_cycle < target)
      @(posedge clk_core);
  endtask

  task automatic wait_fields(int target);
    while (out_field < target)
      @(field_done_event);
  endtask

  task automatic wait_aligned();
    while (chip_align_due || resp_align_due || chip_restart || resp_restart || resp_null_due)
      wait_cycles(8);
  endtask

  task automatic wait_quiet(int cycles);
    longint quiet;
    forever begin
      quiet = core_cycle - activity_cycle;
      if (quiet >= longint'(cycles) && chip_source_idle() && resp_source_idle())
        break;
      wait_cycles(quiet < longint'(cycles) ? cycles - int'(quiet) : 16);
    end
  endtask

  task automatic wait_chip_beat(int field, int index);
    do
      @(chip_beat_event);
    while (chip_offer.realign || chip_taken_field != field || chip_taken_index != index);
  endtask

  task automatic wait_resp_word(int field, int index);
    do
      @(resp_word_event);
    while (resp_taken_field != field || resp_taken_index != index);
  endtask

  // Both resets start together and each lasts its own minimum length. In the
  // directed runs the response source goes on after a core reset with the
  // rest of its packet, as an upstream that was not reset would.
  task automatic pulse_reset(bit core, bit chip, string label);
    string ports;
    ports = core && chip ? "rst_core_n and rst_chip_n" : core ? "rst_core_n" : "rst_chip_n";
    resets_applied++;
    $display("reset %0d (%s): %s at %0.3f ns", resets_applied, label, ports, $realtime);
    if (core)
      rst_core_n = 1'b0;
    if (chip)
      rst_chip_n = 1'b0;
    chip_restart = 1'b1;
    if (core && !directed)
      resp_restart = 1'b1;
    else if (!core)
      resp_null_due = 1'b1;
    fork
      begin
        if (core) begin
          #(core_reset_ns);
          rst_core_n = 1'b1;
        end
      end
      begin
        if (chip) begin
          #(chip_reset_ns);
          rst_chip_n = 1'b1;
        end
      end
    join
    while (chip_restart || resp_restart)
      wait_cycles(1);
  endtask

  // The resets fall at 1 ns rather than at time zero, so that asynchronous
  // resets see an edge and act before the first clock edge.
  task automatic start_up();
    #1.0;
    rst_core_n = 1'b0;
    rst_chip_n = 1'b0;
    #1.0;
    checks_on = 1'b1;
    #(8.0 * CHIP_PERIOD_NS);
    rst_chip_n = 1'b1;
    #(3.3 * core_period_ns);
    rst_core_n = 1'b1;
    wait_aligned();
    wait_cycles(20);
    first_beat_cycle = -1;
  endtask

  // A chip reset loses the end of the chip stream: the field it cuts, the
  // fields after it, and a field whose last beat was taken too shortly
  // before it. Once the block is quiet, the fields not yet out are therefore
  // those of the configurations still waiting, and their chips are sent
  // again in order, each with its configuration's number. Sending the
  // chips of a later field first would have the waiting configuration
  // discarded as the older one.
  task automatic resend_after_chip_reset(int target, int fields, int resend_from, string label);
    int first;
    forever begin
      wait_cycles(256);
      if (core_cycle - activity_cycle >= longint'(QUIET_CYCLES) && chip_source_idle())
        break;
    end
    first = fields - (target - out_field);
    if (first < resend_from) begin
      chip_fields_added += resend_from - first;
      $display("%s: block quiet with %0d fields missing, %0d lost after their last beat was taken",
               label, target - out_field, resend_from - first);
    end
    for (int f = first; f < fields; f++)
      queue_chip_field(f);
    wait_fields(target);
  endtask

  task automatic end_episode(int target, string label);
    wait_quiet(QUIET_CYCLES);
    if (out_field != target)
      fail($sformatf("%s: %0d fields out, %0d expected", label, out_field, target));
    $display("%s: done at %0.3f ns, %0d fields out so far", label, $realtime, out_field);
  endtask

  // One reset during traffic, then recovery. The trigger is a chip beat, a
  // response word (trigger_word >= 0) or a delay (trigger_cycles >= 0).
  // After a core reset one field is sent again. After a chip reset the
  // chips of every field not yet out are sent again once the block is quiet.
  task automatic reset_episode(bit core, bit chip, int fields, int trigger_field, int trigger_beat,
                               int trigger_word, int trigger_cycles, real delay_ns, string label);
    int target;
    int resend_from;

    step            = label;
    target          = out_field + fields;
    chip_next_field = 0;
    queue_fields(0, fields);

    if (trigger_word >= 0)
      wait_resp_word(0, trigger_word);
    else if (trigger_cycles >= 0)
      wait_cycles(trigger_cycles);
    else
      wait_chip_beat(trigger_field, trigger_beat);
    #(delay_ns);

    resend_from = chip_next_field;
    pulse_reset(core, chip, label);

    if (core) begin
      target = out_field + 1;
      queue_fields(0, 1);
      wait_fields(target);
    end else begin
      resend_after_chip_reset(target, fields, resend_from, label);
    end
    end_episode(target, label);
  endtask

  // An upstream that sends again gives new numbers. The configuration of
  // the field that the chip reset cut must be discarded as the older one
  // once field number + 1 is complete, before that field starts.
  task automatic lost_field_episode(int number, int beat);
    string  label;
    int     next_number;
    int     target;
    int     errors_before;
    longint complete_cycle;

    label          = $sformatf("chip reset at beat %0d of field number %0d", beat, number);
    step           = label;
    next_number    = (number + 1) % 256;
    target         = out_field + 1;
    errors_before  = error_pulses;
    errors_allowed = errors_allowed + 1;

    queue_chip_field(0, number);
    wait_chip_beat(0, beat);
    #1.0;
    pulse_reset(1'b0, 1'b1, label);

    queue_resp_field(0, number);
    queue_resp_field(0, next_number);
    queue_chip_field(0, next_number);
    wait_chip_beat(0, FIELD_BEATS - 1);
    complete_cycle = core_cycle;
    if (error_pulses != errors_before)
      fail($sformatf("%s: status_error pulse before field number %0d was complete", label, next_number));

    wait_fields(target);
    if (error_pulses != errors_before + 1)
      fail($sformatf("%s: %0d status_error pulses for the configuration of the lost field, 1 expected",
                     label, error_pulses - errors_before));
    else if (error_cycle <= complete_cycle || error_cycle >= busy_rise)
      fail($sformatf("%s: status_error pulse at cycle %0d, expected after the last beat of field number %0d (cycle %0d) and before status_busy rose (cycle %0d)",
                     label, error_cycle, next_number, complete_cycle, busy_rise));
    else
      $display("%s: configuration discarded %0d cycles after the last beat of field number %0d, which started %0d cycles later",
               label, error_cycle - complete_cycle, next_number, busy_rise - error_cycle);
    end_episode(target, label);
  endtask

  // A core reset discards every field, so the sweep points follow each
  // other on chips alone and one field is solved after the last of them.
  task automatic reset_chain(bit core, bit chip, string name);
    int  target;
    real delay_ns;
    for (int k = 0; k < sweep_points; k++) begin
      delay_ns = 0.1 + k * sweep_step_ns;
      step     = $sformatf("%s sweep %0.3f ns after the TLAST beat", name, delay_ns);
      queue_chip_field(0);
      wait_chip_beat(0, FIELD_BEATS - 1);
      #(delay_ns);
      pulse_reset(core, chip, step);
    end
    target = out_field + 1;
    queue_fields(0, 1);
    wait_fields(target);
    end_episode(target, $sformatf("%s sweep", name));
  endtask

  // ===============================================================
  // Reports
  // ===============================================================

  task automatic report_fields(string prefix, bit figures);
    int field;
    for (int n = 0; n < out_field && n < output_fields && n < MAX_OUTPUTS; n++) begin
      field = output_case_field[n];
      $display("%s field %0d: mask %04h, %0d iterations, busy %0d cycles, last symbol at %0.3f ns",
               prefix, field, field_mask(field), field_iterations(field), field_busy[n], field_end_ns[n]);
      if (figures)
        $display("FIGURE %s_field%0d_cycles %0d", prefix, field, field_busy[n]);
    end
  endtask

  // The longest iteration over every pair of output fields with equal masks
  // and different iteration counts
  function automatic int iteration_estimate(int last_output, output logic [15:0] mask);
    int best;
    int value;
    int a;
    int b;
    best = -1;
    mask = '0;
    for (int i = 0; i <= last_output; i++)
      for (int j = 0; j <= last_output; j++) begin
        a = output_case_field[i];
        b = output_case_field[j];
        if (field_mask(a) == field_mask(b) && field_iterations(a) > field_iterations(b)) begin
          value = int'((field_busy[i] - field_busy[j]) / longint'(int'(case_fields[a][31:24]) - int'(case_fields[b][31:24])));
          if (value > best) begin
            best = value;
            mask = field_mask(a);
          end
        end
      end
    return best;
  endfunction

  task automatic final_checks();
    if (out_field != output_fields && !pattern_mode)
      fail($sformatf("%0d of %0d output fields seen", out_field, output_fields));
    if (out_symbol != 0)
      fail($sformatf("output field %0d stopped at symbol %0d", out_field, out_symbol));
    if (error_pulses != errors_allowed)
      fail($sformatf("%0d status_error pulses, %0d expected", error_pulses, errors_allowed));
    if (status_busy !== 1'b0 || m_sym_tvalid !== 1'b0)
      fail("status_busy or m_sym_tvalid still high at the end of the run");
  endtask

  // The simulator may finish the time step after $finish, so the caller is
  // parked and later failures are not printed after the verdict.
  task automatic finish_run();
    int total;
    if (finished)
      forever #1000.0;
    finished  = 1'b1;
    checks_on = 1'b0;
    total = failures + chip_rule_violations + resp_rule_violations + sym_rule_violations;
    $display("run %s: %0d fields and %0d symbols out, %0d status_error pulses, %0d resets, %0d fields cut, ended at %0.3f ns",
             test_name, out_field, symbols_taken, error_pulses, resets_applied, fields_cut, $realtime);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s: %0d failed checks", test_name, total);
    $finish;
    forever #1000.0;
  endtask

  // ===============================================================
  // Runs
  // ===============================================================

  // Six fields in one subframe window, then the rest of the case after it
  task automatic run_window(string prefix, int window_fields);
    longint window_end;
    longint subframe;
    real    end_ns;
    int     iteration;
    logic [15:0] mask;

    if (!case_splits() || field_count < window_fields) begin
      fail($sformatf("case %s does not hold %0d fields that split into packets", case_name, window_fields));
      finish_run();
    end

    order_checks = 1'b1;
    start_up();
    queue_fields(0, window_fields);
    wait_fields(window_fields);

    subframe   = field_end_cycle[window_fields - 1] - first_beat_cycle;
    window_end = first_beat_cycle + longint'(SUBFRAME_CYCLES);
    end_ns     = first_beat_ns + SUBFRAME_CYCLES * core_period_ns;
    if (core_cycle > window_end)
      $display("%s: the %0d fields overran the subframe window by %0d cycles", prefix, window_fields, core_cycle - window_end);
    // The quarter-load run stops after its six fields, to keep the runs
    // short. Its power is that window's energy plus idle power for the rest
    // of the subframe, from the idle run.
    if (prefix == "workload" && core_cycle < window_end)
      wait_cycles(int'(window_end - core_cycle));
    if (prefix != "workload")
      end_ns = $realtime;

    if (prefix == "workload")
      $display("FIGURE subframe_cycles %0d", subframe);
    else
      $display("FIGURE %s_subframe_cycles %0d", prefix, subframe);
    $display("FIGURE %s_start_ns %0.3f", prefix, first_beat_ns);
    $display("FIGURE %s_symbols_end_ns %0.3f", prefix, field_end_ns[window_fields - 1]);
    $display("FIGURE %s_end_ns %0.3f", prefix, end_ns);

    if (field_count > window_fields) begin
      queue_fields(window_fields, field_count - window_fields);
      wait_fields(field_count);
    end
    wait_quiet(200);
    report_fields(prefix, 1'b0);

    iteration = iteration_estimate(out_field - 1, mask);
    if (prefix == "workload") begin
      if (iteration < 0 || mask != 16'hFFFF) begin
        fail("the workload case holds no pair of 16-code fields with different iteration counts");
      end else begin
        $display("FIGURE iteration_cycles %0d", iteration);
        $display("FIGURE turnaround_cycles %0d", iteration - (FORWARD_CYCLES + ADJOINT_CYCLES + RESIDUAL_CYCLES));
      end
    end else if (iteration >= 0) begin
      $display("FIGURE %s_iteration_cycles %0d", prefix, iteration);
    end
  endtask

  bit idle_window = 1'b0;
  int idle_faults = 0;

  always @(posedge clk_core)
    if (idle_window && idle_faults < 10)
      if (m_sym_tvalid !== 1'b0 || status_busy !== 1'b0 || status_error !== 1'b0
          || s_resp_tready !== 1'b1 || s_chip_tready !== 1'b1) begin
        idle_faults++;
        fail($sformatf("idle: m_sym_tvalid %b status_busy %b status_error %b s_resp_tready %b s_chip_tready %b",
                       m_sym_tvalid, status_busy, status_error, s_resp_tready, s_chip_tready));
      end

  task automatic run_idle();
    real start_ns;
    start_up();
    wait_cycles(100);
    start_ns    = $realtime;
    idle_window = 1'b1;
    wait_cycles(IDLE_CYCLES);
    idle_window = 1'b0;
    $display("FIGURE idle_start_ns %0.3f", start_ns);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
  endtask

  // One event of events.txt. A core reset must find the chip source at its
  // boundary and the block idle, since the case decodes the streams on
  // either side of the reset apart.
  task automatic run_event(int index);
    string label;
    case (event_kind[index])
      // The gates loop on events, because a wait () in forked calls of this
      // task saw another call's arguments in the simulator.
      EVENT_HOLD: begin
        if (event_gate[index] == "chips")
          while (chip_lines_done <= event_after[index])
            @(chip_beat_event);
        else if (event_gate[index] == "resp")
          while (resp_lines_done <= event_after[index])
            @(resp_word_event);
        else
          while (out_field < event_after[index])
            @(field_done_event);
        wait_cycles(event_cycles[index]);
        label = $sformatf("hold of %s line %0d released", event_stream[index], event_line[index]);
      end
      EVENT_CHIP_RESET: begin
        do
          @(chip_beat_event);
        while (chip_offer.line != event_line[index]);
        #1.0;
        label = $sformatf("chip reset after chips line %0d", event_line[index]);
        pulse_reset(1'b0, 1'b1, label);
      end
      default: begin
        do
          @(resp_word_event);
        while (resp_offer.line != event_line[index]);
        #1.0;
        label = $sformatf("core reset after resp line %0d", event_line[index]);
        if (chip_lines_done != event_after[index] || (s_chip_tvalid && !chip_offer.realign))
          fail($sformatf("%s: chips taken up to line %0d, the case needs %0d and no beat offered",
                         label, chip_lines_done, event_after[index]));
        if (status_busy !== 1'b0)
          fail($sformatf("%s: status_busy is high, the case needs the block idle", label));
        pulse_reset(1'b1, 1'b0, label);
      end
    endcase
    event_done[index] = 1'b1;
    $display("event %0d at %0.3f ns: %s, chips lines taken %0d, resp lines taken %0d, fields out %0d",
             index, $realtime, label, chip_lines_done, resp_lines_done, out_field);
  endtask

  task automatic start_events();
    for (int i = 0; i < event_count; i++)
      fork
        automatic int index = i;
        run_event(index);
      join_none
  endtask

  task automatic run_stream(string prefix, bit figures);
    order_checks = case_splits() && errors_expected == 0;
    start_up();
    queue_whole_case();
    wait_fields(output_fields);
    wait_quiet(QUIET_CYCLES);
    report_fields(prefix, figures);
  endtask

  // Both streams of a directed case at once, shaped by its events, with
  // every expected field and the case's status_error count checked
  task automatic run_directed(string prefix);
    directed       = 1'b1;
    bank_checks    = 1'b1;
    errors_allowed = errors_expected;
    step           = prefix;
    start_up();
    start_events();
    queue_whole_case();
    wait_fields(output_fields);
    wait_quiet(QUIET_CYCLES);
    for (int i = 0; i < event_count; i++)
      if (!event_done[i])
        fail($sformatf("event %0d of the case never took place", i));
    report_fields(prefix, 1'b0);
  endtask

  // Random gaps on every stream, a long symbol stall across a field boundary,
  // a stall from before a field's first symbol, and a configuration that
  // arrives after its field's chips. Fields that can reuse the responses of
  // the field before them do so, so that only the egress holds them back
  // during the long stall.
  task automatic run_stalls();
    int late;
    int reused;
    if (!case_splits() || output_fields < 4) begin
      fail($sformatf("case %s is not usable for the stall run", case_name));
      finish_run();
    end
    reused = 0;
    for (int f = 1; f < field_count; f++)
      reused += responses_repeat(f);
    if (!responses_repeat(2)) begin
      fail($sformatf("case %s: field 2 cannot reuse the responses of field 1", case_name));
      finish_run();
    end
    $display("stalls: %0d fields reuse the responses of the field before them", reused);
    order_checks      = 1'b1;
    chip_gap_percent  = 30;
    resp_gap_percent  = 30;
    sym_ready_percent = 60;
    late              = field_count - 1;
    start_up();

    fork
      begin
        wait (out_field == 1 && out_symbol >= 5);
        $display("stalls: m_sym_tready held low for %0d cycles from %0.3f ns", LONG_STALL, $realtime);
        sym_hold = 1'b1;
        wait_cycles(LONG_STALL);
        sym_hold = 1'b0;

        wait (out_field == 2);
        sym_hold = 1'b1;
        wait (m_sym_tvalid !== 1'b1);
        wait (m_sym_tvalid === 1'b1);
        $display("stalls: m_sym_tvalid rose at %0.3f ns with m_sym_tready held low", $realtime);
        wait_cycles(50);
        sym_hold = 1'b0;
      end
    join_none

    for (int f = 0; f < late; f++)
      if (responses_repeat(f))
        queue_resp_reused(f);
      else
        queue_resp_field(f);
    for (int f = 0; f < field_count; f++)
      queue_chip_field(f);
    while (chip_done_cycle[late] < 0)
      wait_cycles(64);
    wait_cycles(QUIET_CYCLES);
    if (responses_repeat(late))
      queue_resp_reused(late);
    else
      queue_resp_field(late);

    wait_fields(output_fields);
    wait_quiet(QUIET_CYCLES);
    report_fields("stalls", 1'b0);
  endtask

  // Reset runs use the repeat case, whose fields are identical, so that
  // every field out can be checked against the first whatever was lost.
  task automatic setup_pattern();
    if (!case_splits() || field_count < 2) begin
      fail($sformatf("case %s is not usable for the reset runs", case_name));
      finish_run();
    end
    for (int n = 1; n < output_fields; n++) begin
      if (expect_length[n] != expect_length[0])
        fail($sformatf("case %s: field %0d has another length than field 0", case_name, n));
      else
        for (int i = 0; i < expect_length[0]; i++)
          if (case_expect[expect_first[n] + i] !== case_expect[i]) begin
            fail($sformatf("case %s: field %0d differs from field 0 at symbol %0d", case_name, n, i));
            break;
          end
    end
    if (failures != 0)
      finish_run();
    pattern_mode   = 1'b1;
    pattern_first  = expect_first[0];
    pattern_length = expect_length[0];
  endtask

  task automatic clean_pass(int fields);
    longint start;
    step  = "clean pass";
    start = core_cycle;
    queue_fields(0, fields);
    wait_fields(out_field + fields);
    wait_quiet(QUIET_CYCLES);
    clean_cycles = core_cycle - start - longint'(QUIET_CYCLES);
    $display("clean pass of %0d fields: %0d cycles", fields, clean_cycles);
  endtask

  // Beats 0, 1, 200 and 366 of the second field, while the first is solved,
  // and a word in the middle of the first field's response packet
  task automatic reset_points(bit core, bit chip, string name);
    int beats [4];
    int word;
    beats = '{0, 1, 200, FIELD_BEATS - 1};
    foreach (beats[i])
      reset_episode(core, chip, 2, 1, beats[i], -1, -1, 1.0, $sformatf("%s at beat %0d", name, beats[i]));
    word = resp_last[0] - resp_first[0] > RESET_WORD ? RESET_WORD : resp_last[0] - resp_first[0];
    reset_episode(core, chip, 2, 0, 0, word, -1, 1.0, $sformatf("%s at response word %0d", name, word));
  endtask

  // Assertion time swept from the clk_chip edge that takes a field's TLAST
  // beat until after the beat has crossed, in steps shorter than a clk_core
  // period. The design keeps the field from about 45 ns on.
  task automatic reset_sweep_chip();
    real delay_ns;
    int  added;
    int  lost;
    lost = 0;
    for (int k = 0; k < sweep_points; k++) begin
      delay_ns = 0.1 + k * sweep_step_ns;
      added    = chip_fields_added;
      reset_episode(1'b0, 1'b1, 1, 0, FIELD_BEATS - 1, -1, -1, delay_ns,
                    $sformatf("chip sweep %0.3f ns after the TLAST beat", delay_ns));
      if (chip_fields_added != added)
        lost++;
    end
    $display("chip sweep: field lost at %0d and kept at %0d of %0d points", lost, sweep_points - lost, sweep_points);
    if (lost == 0 || lost == sweep_points)
      fail("the chip reset sweep does not span the crossing: every point had the same outcome");
  endtask

  task automatic random_resets();
    int unsigned draw;
    int          kind;
    int          cycles;
    real         fraction;
    draw = seed * 32'h9E37_79B9 + 1;
    for (int i = 0; i < RANDOM_EPISODES; i++) begin
      draw     = xorshift(draw);
      kind     = draw % 3;
      draw     = xorshift(draw);
      cycles   = int'(longint'(draw) % (clean_cycles > 0 ? 2 * clean_cycles : 64'd1));
      draw     = xorshift(draw);
      fraction = (draw % 1000) * core_period_ns / 1000.0;
      reset_episode(kind != 1, kind != 0, 2, 0, 0, -1, cycles, fraction,
                    $sformatf("random %0d after %0d cycles", i, cycles));
    end
  endtask

  task automatic run_resets();
    setup_pattern();
    start_up();
    clean_pass(1);
    reset_points(1'b1, 1'b0, "core");
    reset_points(1'b0, 1'b1, "chip");
    lost_field_episode(LOST_NUMBER, 200);
    reset_points(1'b1, 1'b1, "both");
    random_resets();
    reset_chain(1'b1, 1'b0, "core");
    reset_chain(1'b1, 1'b1, "both");
    reset_sweep_chip();
    clean_pass(1);
  endtask

  // ===============================================================
  // Main
  // ===============================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    chip_reset_ns = 4.0 * core_period_ns;
    chip_random   = xorshift(seed ^ 32'h1111_1111);
    resp_random   = xorshift(seed ^ 32'h2222_2222);
    sym_random    = xorshift(seed ^ 32'h3333_3333);
    for (int i = 0; i < MAX_FIELDS; i++) begin
      chip_done_cycle[i] = -1;
      resp_done_cycle[i] = -1;
    end

    case (test_name)
      "workload":    begin case_name = "workload"; watchdog_ns = 7.0e6; end
      "quarter":     begin case_name = "quarter";  watchdog_ns = 6.5e6; end
      "idle":        begin case_name = "";         watchdog_ns = 0.5e6; end
      "masks":       begin case_name = "masks";    watchdog_ns = 5.0e6; end
      "corners":     begin case_name = "corners";  watchdog_ns = 8.0e6; end
      "errors":      begin case_name = "errors";   watchdog_ns = 5.0e6; end
      "early":       begin case_name = "early";    watchdog_ns = 1.0e6; end
      "responses":   begin case_name = "responses"; watchdog_ns = 3.0e6; end
      "pairing":     begin case_name = "pairing";  watchdog_ns = 2.0e6; end
      "resync":      begin case_name = "resync";   watchdog_ns = 2.0e6; end
      "stalls":      begin case_name = "repeat";   watchdog_ns = 8.0e6; end
      "resets":      begin case_name = "repeat";   watchdog_ns = 60.0e6; end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_folder=%s", case_folder));
    void'($value$plusargs("sweep_points=%d", sweep_points));
    void'($value$plusargs("sweep_step_ns=%f", sweep_step_ns));
    $display("run %s: case %s, seed %0d, clk_core %0.3f ns, clk_chip %0.3f ns, reset lengths core %0.3f ns chip %0.3f ns",
             test_name, case_name == "" ? "none" : case_name, seed, core_period_ns, CHIP_PERIOD_NS,
             core_reset_ns, chip_reset_ns);

    fork
      run_core_clock();
      run_chip_clock();
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog after %0.0f ns in step '%s': %0d fields and %0d symbols out, %0d chip beats and %0d s_resp words taken, status_busy %b, s_chip_tready %b, s_resp_tready %b, m_sym_tvalid %b",
                       watchdog_ns, step, out_field, symbols_taken, chip_beats_taken, resp_words_taken,
                       status_busy, s_chip_tready, s_resp_tready, m_sym_tvalid));
        finish_run();
      end
    join_none

    if (case_name != "")
      load_case(case_name);
    if (failures != 0)
      finish_run();

    case (test_name)
      "workload": run_window("workload", 6);
      "quarter":  run_window("quarter", 6);
      "idle":     run_idle();
      "masks":    run_stream("masks", 1'b1);
      "corners":  run_stream("corners", 1'b0);
      "early":    run_stream("early", 1'b0);
      "errors": begin
        errors_allowed = errors_expected;
        run_stream("errors", 1'b0);
      end
      "stalls":   run_stalls();
      "responses",
      "pairing",
      "resync":   run_directed(test_name);
      default:    run_resets();
    endcase

    if (test_name != "idle")
      final_checks();
    finish_run();
  end

endmodule
