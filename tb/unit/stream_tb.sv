// ---------------------------------------------------------------
// stream_tb.sv: unit testbench of ingress and egress
// ---------------------------------------------------------------

`timescale 1ps/1ps

module stream_tb;

  // ---------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------

  localparam int CORE_HALF_PS   = 3759;
  localparam int CORE_RESET_PS  = 98000;
  localparam int CHIP_RESET_PS  = 31000;
  localparam int FIELD_BEATS    = 367;
  localparam int FIELD_WORDS    = 184;
  localparam int MAY_WINDOW_PS  = 400000;
  localparam int MUST           = 1;
  localparam int MAY            = 2;

  int unsigned seed         = 1;
  int          chip_half_ps = 12207;
  int          jitter_ps    = 0;
  int          phase_ps     = 0;
  int          sweep_count  = 36;
  int          random_count = 40;
  int          failures     = 0;
  logic        verbose      = 1'b0;
  logic [31:0] steps        = '1;

  // ---------------------------------------------------------------
  // Clocks, resets and the design
  // ---------------------------------------------------------------

  logic clk_core   = 1'b0;
  logic clk_chip   = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_chip_n = 1'b1;

  logic          test_mode   = 1'b0;
  logic          test_enable = 1'b0;
  logic [47:0]   s_chip_tdata;
  logic          s_chip_tvalid;
  logic          s_chip_tready;
  logic          s_chip_tlast;
  logic [31:0]   s_resp_tdata;
  logic          s_resp_tvalid;
  logic          s_resp_tready;
  logic          s_resp_tlast;
  logic          core_rst_n;
  logic          field_valid;
  logic          field_start;
  logic          field_buffer;
  logic [31:0]   field_sigma2;
  logic [15:0]   field_mask;
  logic [3:0]    field_cap;
  logic [5:0]    field_out_scale;
  logic [11:0]   field_chip_or;
  logic [15:0]   resp_or;
  logic [21:0]   resp_sum;
  logic          chips_release;
  logic          solver_busy;
  logic          rx_read;
  logic          rx_buffer;
  logic [7:0]    rx_addr;
  logic [47:0]   rx_data_0;
  logic [47:0]   rx_data_1;
  logic [3:0]    resp_read;
  logic [31:0]   resp_read_addr;
  logic [127:0]  resp_read_data;
  logic [3:0]    rxbuf_men;
  logic [3:0]    rxbuf_wen;
  logic [31:0]   rxbuf_addr;
  logic [191:0]  rxbuf_wdata;
  logic [191:0]  rxbuf_rdata;
  logic [3:0]    resp_men;
  logic [3:0]    resp_wen;
  logic [31:0]   resp_addr;
  logic [127:0]  resp_wdata;
  logic [127:0]  resp_rdata;
  logic          error_event;
  logic          symbol_valid;
  logic          symbol_ready;
  logic [31:0]   symbol_data;
  logic [3:0]    symbol_code;
  logic          symbol_last;
  logic [31:0]   m_sym_tdata;
  logic [3:0]    m_sym_tuser;
  logic          m_sym_tvalid;
  logic          m_sym_tready;
  logic          m_sym_tlast;
  logic          status_busy;
  logic          status_error;

  always #(CORE_HALF_PS) clk_core = ~clk_core;

  initial begin
    #(phase_ps + 1);
    forever begin
      #(chip_half_ps + jitter());
      clk_chip = ~clk_chip;
    end
  end

  ingress u_ingress (.*);

  egress u_egress (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .test_enable  (test_enable),
    .symbol_valid (symbol_valid),
    .symbol_ready (symbol_ready),
    .symbol_data  (symbol_data),
    .symbol_code  (symbol_code),
    .symbol_last  (symbol_last),
    .busy         (solver_busy),
    .error_event  (error_event),
    .m_sym_tdata  (m_sym_tdata),
    .m_sym_tuser  (m_sym_tuser),
    .m_sym_tvalid (m_sym_tvalid),
    .m_sym_tready (m_sym_tready),
    .m_sym_tlast  (m_sym_tlast),
    .status_busy  (status_busy),
    .status_error (status_error)
  );

  for (genvar i = 0; i < 4; i++) begin : memories
    sram_256x48 rxbuf (
      .clk         (clk_core),
      .test_enable (test_enable),
      .men         (rxbuf_men[i]),
      .wen         (rxbuf_wen[i]),
      .addr        (rxbuf_addr[8*i +: 8]),
      .wdata       (rxbuf_wdata[48*i +: 48]),
      .rdata       (rxbuf_rdata[48*i +: 48])
    );

    sram_256x32 resp (
      .clk         (clk_core),
      .test_enable (test_enable),
      .men         (resp_men[i]),
      .wen         (resp_wen[i]),
      .addr        (resp_addr[8*i +: 8]),
      .wdata       (resp_wdata[32*i +: 32]),
      .rdata       (resp_rdata[32*i +: 32])
    );
  end

  // ---------------------------------------------------------------
  // Random numbers and test data
  // ---------------------------------------------------------------

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Uniform in 0 .. limit - 1
  function automatic int below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic int jitter();
    if (jitter_ps == 0) begin
      return 0;
    end
    return below(2 * jitter_ps + 1) - jitter_ps;
  endfunction

  function automatic logic [31:0] mix(input int a, input int b);
    logic [31:0] x;
    x = 32'(a) * 32'h9E37_79B1 + 32'(b) * 32'h85EB_CA77 + 32'h1656_67B1;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  // Each field has its own amplitude, so that the magnitude OR differs
  function automatic logic [11:0] chip_component(input int id, input int index);
    logic [31:0] x;
    x = mix(id, index);
    return 12'($signed(x[11:0]) >>> (id % 12));
  endfunction

  function automatic logic [47:0] chip_beat(input int id, input int chip);
    return {chip_component(id, 4 * chip + 3), chip_component(id, 4 * chip + 2),
            chip_component(id, 4 * chip + 1), chip_component(id, 4 * chip)};
  endfunction

  function automatic logic [23:0] chip_of(input int id, input int chip, input int antenna);
    logic [47:0] beat;
    beat = chip_beat(id, chip);
    return antenna == 0 ? beat[23:0] : beat[47:24];
  endfunction

  function automatic logic [47:0] chip_word(input int id, input int word, input int antenna);
    if (word == FIELD_WORDS - 1) begin
      return {24'd0, chip_of(id, 2 * word, antenna)};
    end
    return {chip_of(id, 2 * word + 1, antenna), chip_of(id, 2 * word, antenna)};
  endfunction

  function automatic logic [11:0] field_or(input int id);
    logic [11:0] result;
    logic [47:0] beat;
    result = '0;
    for (int c = 0; c < FIELD_BEATS; c++) begin
      beat = chip_beat(id, c);
      for (int k = 0; k < 4; k++) begin
        result = result | (beat[12*k +: 12] ^ {12{beat[12*k+11]}});
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] resp_value(input int set, input int index);
    logic [31:0] x;
    x = mix(set + 77777, index);
    return {16'($signed(x[31:16]) >>> (set % 16)), 16'($signed(x[15:0]) >>> ((set + 5) % 16))};
  endfunction

  function automatic int popcount(input logic [15:0] mask);
    int total;
    total = 0;
    for (int k = 0; k < 16; k++) begin
      total += int'(mask[k]);
    end
    return total;
  endfunction

  function automatic logic [15:0] random_mask();
    logic [15:0] mask;
    case (below(6))
      0:       mask = 16'hFFFF;
      1:       mask = 16'h0055;
      2:       mask = 16'h1111;
      3:       mask = 16'h0020;
      4:       mask = 16'h7FFF;
      default: mask = 16'(random32());
    endcase
    if (mask == '0) begin
      mask = 16'h8000;
    end
    return mask;
  endfunction

  task automatic fail(input string text);
    failures++;
    if (failures <= 20 || verbose) begin
      $display("BENCH FAIL: t=%0t ps: %s", $time, text);
    end
  endtask

  // ---------------------------------------------------------------
  // Chip stream source
  // ---------------------------------------------------------------

  logic [48:0] chip_queue [$];
  int          chip_tags [$];
  int          chip_gap_percent = 20;
  logic        chip_force       = 1'b0;
  int          chip_tag_now     = -1;
  int          next_field_id    = 1;
  longint      chip_transfers   = 0;
  longint      chip_stall_edges = 0;

  initial begin
    s_chip_tvalid = 1'b0;
    s_chip_tdata  = '0;
    s_chip_tlast  = 1'b0;
  end

  always @(posedge clk_chip) begin
    if (s_chip_tvalid && s_chip_tready) begin
      chip_transfers++;
      if (verbose && chip_transfers < 5) begin
        $display("%0t: chip beat %h last %0d tag %0d", $time, s_chip_tdata, s_chip_tlast, chip_tag_now);
      end
      chip_model_beat(s_chip_tlast, chip_tag_now);
      void'(chip_queue.pop_front());
      void'(chip_tags.pop_front());
    end
    if (s_chip_tvalid && !s_chip_tready) begin
      chip_stall_edges++;
    end
    if (!(s_chip_tvalid && !s_chip_tready)) begin
      if (chip_queue.size() > 0 && (chip_force || below(100) >= chip_gap_percent)) begin
        chip_force = 1'b0;
        s_chip_tvalid <= 1'b1;
        s_chip_tdata  <= chip_queue[0][47:0];
        s_chip_tlast  <= chip_queue[0][48];
        chip_tag_now  <= chip_tags[0];
      end else begin
        s_chip_tvalid <= 1'b0;
        s_chip_tdata  <= 48'(random32());
        s_chip_tlast  <= 1'(random32());
      end
    end
  end

  task automatic queue_beat(input logic last, input logic [47:0] data, input int tag);
    chip_queue.push_back({last, data});
    chip_tags.push_back(tag);
  endtask

  // Good field, or TLAST on beat tlast_beat (early below 366, late above)
  task automatic send_field(input int tlast_beat = FIELD_BEATS - 1);
    int id;
    id = next_field_id++;
    for (int b = 0; b <= tlast_beat; b++) begin
      queue_beat(b == tlast_beat, chip_beat(id, b), id * 1024 + b);
    end
  endtask

  task automatic send_late_field_without_end(input int beats);
    int id;
    id = next_field_id++;
    for (int b = 0; b < beats; b++) begin
      queue_beat(1'b0, chip_beat(id, b), id * 1024 + b);
    end
  endtask

  task automatic send_align();
    queue_beat(1'b1, 48'hA5A5_0000_5A5A, -1);
  endtask

  // ---------------------------------------------------------------
  // Chip stream rules, applied to the transfers at the port
  // ---------------------------------------------------------------

  typedef struct packed {
    int     id;
    int     mode;
    longint tlast_time;
  } expected_field_t;

  expected_field_t expected_fields [$];
  logic            chip_dropping   = 1'b1;
  int              chip_count      = 0;
  int              chip_first_tag  = 0;
  int              expected_errors = 0;
  int              seen_errors     = 0;

  task automatic chip_model_beat(input logic last, input int tag);
    expected_field_t entry;
    if (chip_dropping) begin
      if (last) begin
        chip_dropping = 1'b0;
        chip_count    = 0;
      end
    end else begin
      if (chip_count == 0) begin
        chip_first_tag = tag;
      end
      if (last && chip_count == FIELD_BEATS - 1) begin
        if (tag != chip_first_tag + FIELD_BEATS - 1 || tag < 0) begin
          fail($sformatf("testbench chip source sent a mixed field, tags %0d..%0d", chip_first_tag, tag));
        end
        entry.id         = chip_first_tag / 1024;
        entry.mode       = MUST;
        entry.tlast_time = $time;
        expected_fields.push_back(entry);
        chip_count = 0;
      end else if (last) begin
        expected_errors++;
        if (verbose) begin
          $display("%0t: early chip TLAST expected (%0d), tag %0d", $time, expected_errors, tag);
        end
        chip_count = 0;
      end else if (chip_count == FIELD_BEATS - 1) begin
        expected_errors++;
        if (verbose) begin
          $display("%0t: late chip TLAST expected (%0d), tag %0d", $time, expected_errors, tag);
        end
        chip_dropping = 1'b1;
        chip_count    = 0;
      end else begin
        chip_count++;
      end
    end
  endtask

  // ---------------------------------------------------------------
  // Response stream source
  // ---------------------------------------------------------------

  logic [32:0] resp_queue [$];
  int          resp_gap_percent = 20;
  logic        resp_force       = 1'b0;
  longint      resp_transfers   = 0;

  initial begin
    s_resp_tvalid = 1'b0;
    s_resp_tdata  = '0;
    s_resp_tlast  = 1'b0;
  end

  always @(posedge clk_core) begin
    if (s_resp_tvalid && s_resp_tready) begin
      resp_transfers++;
      resp_model_word(s_resp_tlast, s_resp_tdata);
      void'(resp_queue.pop_front());
    end
    if (!(s_resp_tvalid && !s_resp_tready)) begin
      if (resp_queue.size() > 0 && (resp_force || below(100) >= resp_gap_percent)) begin
        resp_force = 1'b0;
        s_resp_tvalid <= 1'b1;
        s_resp_tdata  <= resp_queue[0][31:0];
        s_resp_tlast  <= resp_queue[0][32];
      end else begin
        s_resp_tvalid <= 1'b0;
        s_resp_tdata  <= random32();
        s_resp_tlast  <= 1'(random32());
      end
    end
  end

  task automatic queue_word(input logic last, input logic [31:0] data);
    resp_queue.push_back({last, data});
  endtask

  function automatic logic [31:0] header(input logic [7:0] kind, input int length);
    return {kind, 12'(random32()), 12'(length)};
  endfunction

  task automatic send_null();
    queue_word(1'b1, header(8'h00, 0));
  endtask

  task automatic send_config(input logic [15:0] mask, input logic new_responses,
                             input logic [3:0] cap = 4'd0, input logic [31:0] sigma2 = 32'd0);
    logic [3:0]  field_cap_value;
    logic [5:0]  scale;
    logic [31:0] sigma2_value;
    field_cap_value = cap != '0 ? cap : 4'(1 + below(15));
    sigma2_value    = sigma2 != '0 ? sigma2 : random32();
    scale           = 6'(random32());
    queue_word(1'b0, header(8'h01, 2));
    queue_word(1'b0, sigma2_value);
    queue_word(1'b1, {2'(random32()), scale, 3'(random32()), new_responses, field_cap_value, mask});
  endtask

  task automatic send_config_words(input logic [31:0] word0, input logic [31:0] word1, input int length = 2,
                                   input int tlast_word = 2);
    queue_word(tlast_word == 0, header(8'h01, length));
    queue_word(tlast_word == 1, word0);
    queue_word(tlast_word == 2, word1);
  endtask

  int next_set_id = 1;

  // Responses for mask: TLAST on word tlast_word of the payload (-1 for the last one)
  task automatic send_responses(input logic [15:0] mask, input int tlast_word = -1, input int length_change = 0,
                                input int extra_words = 0, input int chosen_set = 0);
    int set;
    int length;
    int last_index;
    set        = chosen_set;
    if (set == 0) begin
      set = next_set_id++;
    end
    length     = 62 * popcount(mask) + length_change;
    last_index = tlast_word >= 0 ? tlast_word : 62 * popcount(mask) - 1 + extra_words;
    queue_word(1'b0, header(8'h02, length));
    for (int i = 0; i <= last_index; i++) begin
      queue_word(i == last_index, resp_value(set, i));
    end
  endtask

  task automatic send_packet(input logic [7:0] kind, input int length, input int payload);
    queue_word(payload == 0, header(kind, length));
    for (int i = 0; i < payload; i++) begin
      queue_word(i == payload - 1, random32());
    end
  endtask

  // ---------------------------------------------------------------
  // Response stream rules, applied to the transfers at the port
  // ---------------------------------------------------------------

  typedef struct packed {
    logic [31:0] sigma2;
    logic [15:0] mask;
    logic [3:0]  cap;
    logic [5:0]  scale;
    logic        new_responses;
    int          set;
  } expected_config_t;

  expected_config_t expected_configs [$];
  int               model_state       = 4;
  int               model_remaining   = 0;
  logic             model_last_valid  = 1'b0;
  logic             model_last_new    = 1'b0;
  logic             model_last_got    = 1'b0;
  logic [15:0]      model_last_mask   = '0;
  logic [31:0]      model_sigma2      = '0;
  logic             model_set_valid   = 1'b0;
  logic [15:0]      model_set_mask    = '0;
  int               model_set         = 0;
  int               model_loading     = 0;
  int               model_word_index  = 0;
  logic [31:0]      set_words [int][$];
  logic [15:0]      set_masks [int];
  int               configs_accepted  = 0;
  int               fields_started    = 0;
  logic             busy_previous     = 1'b0;

  task automatic resp_model_word(input logic last, input logic [31:0] data);
    logic             error;
    logic             wanted;
    logic             good;
    logic [7:0]       kind;
    int               length;
    expected_config_t entry;
    error  = 1'b0;
    kind   = data[31:24];
    length = int'(data[11:0]);
    case (model_state)
      0: begin
        if (kind == 8'h00) begin
          error       = length != 0 || !last;
          model_state = last ? 0 : 4;
        end else if (kind == 8'h01) begin
          error       = last || length != 2;
          model_state = last ? 0 : (length == 2 ? 1 : 4);
        end else if (kind == 8'h02) begin
          wanted = model_last_valid && model_last_new && !model_last_got
                   && length == 62 * popcount(model_last_mask);
          error  = !wanted || last;
          if (wanted) begin
            model_set_valid  = 1'b0;
            model_set_mask   = model_last_mask;
            model_loading    = next_set_id + 1000000 + int'(resp_transfers);
            model_remaining  = length - 1;
            model_word_index = 0;
            set_words[model_loading] = {};
          end
          model_state = last ? 0 : (wanted ? 3 : 4);
        end else begin
          error       = 1'b1;
          model_state = last ? 0 : 4;
        end
      end
      1: begin
        if (fields_started != configs_accepted) begin
          fail("configuration payload taken while another configuration waits");
        end
        model_sigma2 = data;
        error        = last;
        model_state  = last ? 0 : 2;
      end
      2: begin
        good  = data[19:16] != '0 && data[15:0] != '0
                && (data[20] || (model_set_valid && model_set_mask == data[15:0]));
        error = !last || !good;
        if (last && good) begin
          entry.sigma2        = model_sigma2;
          entry.mask          = data[15:0];
          entry.cap           = data[19:16];
          entry.scale         = data[29:24];
          entry.new_responses = data[20];
          entry.set           = data[20] ? -1 : model_set;
          expected_configs.push_back(entry);
          configs_accepted++;
          model_last_valid = 1'b1;
          model_last_new   = data[20];
          model_last_got   = 1'b0;
          model_last_mask  = data[15:0];
        end
        model_state = last ? 0 : 4;
      end
      3: begin
        if (model_word_index == 0 && busy_previous) begin
          fail("response payload taken while the solver is busy");
        end
        set_words[model_loading].push_back(data);
        model_word_index++;
        error = last != (model_remaining == 0);
        if (last && model_remaining == 0) begin
          model_set_valid           = 1'b1;
          model_set                 = model_loading;
          set_masks[model_loading]  = model_set_mask;
          model_last_got            = 1'b1;
          if (expected_configs.size() > 0) begin
            expected_configs[expected_configs.size() - 1].set = model_loading;
          end
        end
        model_remaining--;
        model_state = last ? 0 : (model_remaining < 0 ? 4 : 3);
      end
      default: begin
        model_state = last ? 0 : 4;
      end
    endcase
    if (error) begin
      expected_errors++;
      if (verbose) begin
        $display("%0t: response error expected (%0d), word %h last %0d", $time, expected_errors, data, last);
      end
    end
  endtask

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------

  logic restart_upstream = 1'b0;

  // Expectations that a reset changes, taken when it is asserted
  task automatic reset_models(input logic core, input logic chip);
    chip_dropping = 1'b1;
    chip_count    = 0;
    if (core) begin
      foreach (expected_fields[i]) begin
        if (expected_fields[i].mode == MAY) begin
          may_flushed++;
        end
      end
      expected_fields  = {};
      expected_configs = {};
      model_state      = 4;
      model_last_valid = 1'b0;
      model_set_valid  = 1'b0;
      configs_accepted = 0;
      fields_started   = 0;
    end else if (chip) begin
      foreach (expected_fields[i]) begin
        if ($time - expected_fields[i].tlast_time < longint'(MAY_WINDOW_PS)) begin
          expected_fields[i].mode = MAY;
        end
      end
    end
  endtask

  // After a reset the upstream either goes on or restarts with an aligning
  // beat and a null packet
  task automatic realign(input logic core);
    if (restart_upstream) begin
      while (chip_queue.size() > (s_chip_tvalid ? 1 : 0)) begin
        void'(chip_queue.pop_back());
        void'(chip_tags.pop_back());
      end
      send_align();
      if (core) begin
        while (resp_queue.size() > (s_resp_tvalid ? 1 : 0)) begin
          void'(resp_queue.pop_back());
        end
      end
    end
    if (core) begin
      send_null();
    end
    chip_force = 1'b1;
    resp_force = 1'b1;
  endtask

  task automatic pulse_reset(input logic core, input logic chip, input int core_ps = CORE_RESET_PS,
                             input int chip_ps = CHIP_RESET_PS);
    if (core && seen_errors != expected_errors) begin
      fail($sformatf("status_error events before a core reset: %0d seen, %0d expected", seen_errors, expected_errors));
    end
    if (core) begin
      rst_core_n = 1'b0;
    end
    if (chip) begin
      rst_chip_n = 1'b0;
    end
    reset_models(core, chip);
    chip_force = 1'b1;
    resp_force = 1'b1;
    fork
      begin
        if (core) begin
          #(core_ps - 1);
          rst_core_n = 1'b1;
        end
      end
      begin
        if (chip) begin
          #(chip_ps - 1);
          rst_chip_n = 1'b1;
        end
      end
    join
    if (core) begin
      expected_errors = 0;
      seen_errors     = 0;
    end
    realign(core);
  endtask

  // ---------------------------------------------------------------
  // Port checks around resets
  // ---------------------------------------------------------------

  int core_edges_since_release = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_edges_since_release = 0;
    end else if (core_edges_since_release < 10) begin
      core_edges_since_release++;
    end
  end

  // Sampled between edges, clear of the edges that the resets may meet
  always @(negedge clk_core) begin
    #1;
    if ((!rst_core_n || core_edges_since_release < 2) && s_resp_tready !== 1'b0) begin
      fail("s_resp_tready high in core reset or before the second edge after it");
    end
  end

  always @(negedge rst_core_n or negedge rst_chip_n) begin
    #1;
    if (s_chip_tready !== 1'b0) begin
      fail("s_chip_tready high just after a reset was asserted");
    end
  end

  always @(negedge clk_chip) begin
    #1;
    if ((!rst_core_n || !rst_chip_n) && s_chip_tready !== 1'b0) begin
      fail("s_chip_tready high while a reset is asserted");
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n && m_sym_tvalid !== 1'b0) begin
      fail("m_sym_tvalid high in core reset");
    end
  end

  // ---------------------------------------------------------------
  // Sequencer stand-in
  // ---------------------------------------------------------------

  typedef enum int {
    SEQ_IDLE,
    SEQ_CHIPS,
    SEQ_RESP,
    SEQ_EMIT,
    SEQ_DRAIN
  } seq_state_t;

  seq_state_t       seq_state;
  expected_config_t seq_config;
  logic             hold_start      = 1'b0;
  int               start_delay     = 0;
  int               seq_addr        = 0;
  int               seq_received    = 0;
  logic             seq_released    = 1'b0;
  logic             seq_buffer      = 1'b0;
  logic [11:0]      seq_chip_or     = '0;
  logic [15:0]      seq_resp_or     = '0;
  logic [21:0]      seq_resp_sum    = '0;
  int               seq_codes [16];
  int               seq_code_count  = 0;
  int               seq_index       = 0;
  int               seq_total       = 0;
  int               seq_serial      = 0;
  int               seq_pipe_valid [2];
  int               seq_pipe_addr [2];
  int               seq_pipe_bank [2];
  logic [47:0]      seq_words_0 [FIELD_WORDS];
  logic [47:0]      seq_words_1 [FIELD_WORDS];
  logic [31:0]      seq_resp_words [992];
  logic             last_accepted   = 1'b0;
  int               fields_done     = 0;
  int               may_solved      = 0;
  int               may_lost        = 0;
  int               may_flushed     = 0;
  logic [36:0]      expected_symbols [$];

  task automatic check_field_chips();
    int found;
    logic match;
    found = -1;
    foreach (expected_fields[e]) begin
      if (found < 0) begin
        match = 1'b1;
        for (int w = 0; w < FIELD_WORDS; w++) begin
          if (seq_words_0[w] !== chip_word(expected_fields[e].id, w, 0)
              || seq_words_1[w] !== chip_word(expected_fields[e].id, w, 1)) begin
            match = 1'b0;
          end
        end
        if (match) begin
          found = e;
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("field %0d read from buffer %0d matches no expected field", fields_done, seq_buffer));
      for (int id = next_field_id - 8; id < next_field_id; id++) begin
        int first;
        int last;
        first = -1;
        last  = -1;
        for (int w = 0; w < FIELD_WORDS; w++) begin
          if (seq_words_0[w] === chip_word(id, w, 0)) begin
            if (first < 0) begin
              first = w;
            end
            last = w;
          end
        end
        if (first >= 0) begin
          $display("  words %0d to %0d match field %0d", first, last, id);
        end
      end
      foreach (expected_fields[e]) begin
        $display("  expected field %0d, mode %0d, TLAST at %0t", expected_fields[e].id, expected_fields[e].mode,
                 expected_fields[e].tlast_time);
      end
      return;
    end
    for (int e = 0; e < found; e++) begin
      if (expected_fields[0].mode == MUST) begin
        fail($sformatf("field %0d was skipped", expected_fields[0].id));
      end else begin
        may_lost++;
      end
      void'(expected_fields.pop_front());
    end
    if (expected_fields[0].mode == MAY) begin
      may_solved++;
    end
    if (seq_chip_or !== field_or(expected_fields[0].id)) begin
      fail($sformatf("field_chip_or %h, expected %h", seq_chip_or, field_or(expected_fields[0].id)));
    end
    void'(expected_fields.pop_front());
  endtask

  task automatic check_responses();
    logic [15:0] magnitude_or;
    int          rank_total;
    int          largest;
    magnitude_or = '0;
    rank_total   = 0;
    largest      = 0;
    if (!set_words.exists(seq_config.set)) begin
      fail("field started with no response set in the testbench");
      return;
    end
    for (int i = 0; i < 62 * seq_code_count; i++) begin
      if (seq_resp_words[i] !== set_words[seq_config.set][i]) begin
        fail($sformatf("response word %0d is %h, expected %h", i, seq_resp_words[i], set_words[seq_config.set][i]));
        break;
      end
      magnitude_or = magnitude_or | (seq_resp_words[i][15:0] ^ {16{seq_resp_words[i][15]}})
                                  | (seq_resp_words[i][31:16] ^ {16{seq_resp_words[i][31]}});
      rank_total += int'(seq_resp_words[i][15:0] ^ {16{seq_resp_words[i][15]}})
                    + int'(seq_resp_words[i][31:16] ^ {16{seq_resp_words[i][31]}}) + 2;
      if (i % 62 == 61) begin
        largest    = rank_total > largest ? rank_total : largest;
        rank_total = 0;
      end
    end
    if (seq_resp_or !== magnitude_or) begin
      fail($sformatf("resp_or %h, expected %h", seq_resp_or, magnitude_or));
    end
    if (seq_resp_sum !== 22'(largest)) begin
      fail($sformatf("resp_sum %0d, expected %0d", seq_resp_sum, largest));
    end
  endtask

  function automatic int resp_address(input int index);
    int rank;
    rank = index / 62;
    return 62 * (rank / 4) + index % 62;
  endfunction

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seq_state      <= SEQ_IDLE;
      field_start    <= 1'b0;
      solver_busy    <= 1'b0;
      chips_release  <= 1'b0;
      rx_read        <= 1'b0;
      rx_buffer      <= 1'b0;
      rx_addr        <= '0;
      resp_read      <= '0;
      resp_read_addr <= '0;
      symbol_valid   <= 1'b0;
      symbol_data    <= '0;
      symbol_code    <= '0;
      symbol_last    <= 1'b0;
      seq_pipe_valid = '{0, 0};
      start_delay    = 0;
    end else begin
      field_start   <= 1'b0;
      chips_release <= 1'b0;
      rx_read       <= 1'b0;
      resp_read     <= '0;

      // Reads in flight, two cycles from request to data
      if (seq_pipe_valid[1] == 1) begin
        seq_words_0[seq_pipe_addr[1]] = rx_data_0;
        seq_words_1[seq_pipe_addr[1]] = rx_data_1;
        seq_received++;
      end
      if (seq_pipe_valid[1] == 2) begin
        seq_resp_words[seq_pipe_addr[1]] = resp_read_data[32*seq_pipe_bank[1] +: 32];
        seq_received++;
      end
      seq_pipe_valid[1] = seq_pipe_valid[0];
      seq_pipe_addr[1]  = seq_pipe_addr[0];
      seq_pipe_bank[1]  = seq_pipe_bank[0];
      seq_pipe_valid[0] = rx_read ? 1 : (resp_read != '0 ? 2 : 0);
      seq_pipe_addr[0]  = seq_addr - 1;
      seq_pipe_bank[0]  = (seq_addr - 1) / 62 % 4;

      case (seq_state)
        SEQ_IDLE: begin
          if (field_valid && !hold_start) begin
            if (start_delay > 0) begin
              start_delay--;
            end else begin
              field_start <= 1'b1;
              solver_busy <= below(2) == 0 ? 1'b1 : solver_busy;
              fields_started++;
              if (expected_configs.size() == 0) begin
                fail("field started with no configuration expected");
              end else begin
                seq_config = expected_configs.pop_front();
                if (field_sigma2 !== seq_config.sigma2 || field_mask !== seq_config.mask
                    || field_cap !== seq_config.cap || field_out_scale !== seq_config.scale) begin
                  fail($sformatf("field configuration %h %h %h %h, expected %h %h %h %h",
                                 field_sigma2, field_mask, field_cap, field_out_scale,
                                 seq_config.sigma2, seq_config.mask, seq_config.cap, seq_config.scale));
                end
              end
              seq_buffer     = field_buffer;
              seq_chip_or    = field_chip_or;
              seq_resp_or    = resp_or;
              seq_resp_sum   = resp_sum;
              seq_code_count = 0;
              for (int k = 0; k < 16; k++) begin
                if (field_mask[k]) begin
                  seq_codes[seq_code_count] = k;
                  seq_code_count++;
                end
              end
              seq_addr     = 0;
              seq_received = 0;
              seq_released = 1'b0;
              seq_state   <= SEQ_CHIPS;
            end
          end else if (!field_valid) begin
            start_delay = below(4) == 0 ? below(40) : 0;
          end
        end

        SEQ_CHIPS: begin
          solver_busy <= 1'b1;
          if (seq_addr < FIELD_WORDS && below(5) != 0) begin
            rx_read   <= 1'b1;
            rx_buffer <= seq_buffer;
            rx_addr   <= 8'(seq_addr);
            seq_addr++;
            if (seq_addr == FIELD_WORDS && below(2) == 0) begin
              chips_release <= 1'b1;
              seq_released = 1'b1;
            end
          end else if (seq_addr == FIELD_WORDS && !seq_released && below(3) == 0) begin
            chips_release <= 1'b1;
            seq_released = 1'b1;
          end
          if (seq_received == FIELD_WORDS && seq_released) begin
            check_field_chips();
            seq_addr     = 0;
            seq_received = 0;
            seq_state   <= SEQ_RESP;
          end
        end

        SEQ_RESP: begin
          if (seq_addr < 62 * seq_code_count && below(5) != 0) begin
            resp_read[seq_addr / 62 % 4]                       <= 1'b1;
            resp_read_addr[8*(seq_addr / 62 % 4) +: 8]         <= 8'(resp_address(seq_addr));
            seq_addr++;
          end
          if (seq_received == 62 * seq_code_count) begin
            check_responses();
            seq_index     = 0;
            seq_total     = 22 * seq_code_count;
            seq_serial++;
            last_accepted = 1'b0;
            seq_state    <= SEQ_EMIT;
          end
        end

        SEQ_EMIT: begin
          if (symbol_valid && symbol_ready) begin
            expected_symbols.push_back({symbol_last, symbol_code, symbol_data});
            seq_index++;
          end
          if (!symbol_valid || symbol_ready) begin
            if (seq_index < seq_total && below(4) != 0) begin
              symbol_valid <= 1'b1;
              symbol_data  <= mix(seq_serial + 5000, seq_index);
              symbol_code  <= 4'(seq_codes[seq_index / 22]);
              symbol_last  <= seq_index == seq_total - 1;
            end else begin
              symbol_valid <= 1'b0;
            end
          end
          if (seq_index == seq_total) begin
            seq_state <= SEQ_DRAIN;
          end
        end

        default: begin
          if (last_accepted) begin
            solver_busy <= 1'b0;
            fields_done++;
            seq_state   <= SEQ_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Symbol stream sink and status checks
  // ---------------------------------------------------------------

  int          stall_left     = 0;
  logic        sym_stalled    = 1'b0;
  logic [36:0] sym_stalled_as = '0;
  logic [108:0] field_snapshot;
  logic [108:0] field_now;
  logic        field_valid_previous = 1'b0;
  logic        field_start_previous = 1'b0;
  logic        after_reset          = 1'b1;
  logic        busy_delayed   = 1'b0;
  logic        long_stalls    = 1'b0;
  longint      symbols_seen   = 0;

  initial begin
    m_sym_tready = 1'b0;
  end

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      expected_symbols = {};
      sym_stalled      = 1'b0;
      stall_left       = 0;
    end else begin
      if (m_sym_tvalid && m_sym_tready) begin
        symbols_seen++;
        if (expected_symbols.size() == 0) begin
          fail("symbol with none expected");
        end else if ({m_sym_tlast, m_sym_tuser, m_sym_tdata} !== expected_symbols[0]) begin
          fail($sformatf("symbol %h, expected %h", {m_sym_tlast, m_sym_tuser, m_sym_tdata}, expected_symbols[0]));
          void'(expected_symbols.pop_front());
        end else begin
          void'(expected_symbols.pop_front());
        end
        if (m_sym_tlast) begin
          last_accepted = 1'b1;
        end
      end
      if (sym_stalled && (m_sym_tvalid !== 1'b1 || {m_sym_tlast, m_sym_tuser, m_sym_tdata} !== sym_stalled_as)) begin
        fail("m_sym changed while stalled");
      end
      sym_stalled    = m_sym_tvalid && !m_sym_tready;
      sym_stalled_as = {m_sym_tlast, m_sym_tuser, m_sym_tdata};
    end
    if (stall_left > 0) begin
      stall_left--;
      m_sym_tready <= 1'b0;
    end else if (long_stalls && below(300) == 0) begin
      stall_left = 500 + below(2000);
      m_sym_tready <= 1'b0;
    end else begin
      m_sym_tready <= below(10) < 7;
    end
  end

  always @(posedge clk_core) begin
    busy_previous = solver_busy;
    if (core_rst_n) begin
      if (status_busy !== busy_delayed) begin
        fail("status_busy does not follow busy");
      end
      if (status_error === 1'b1) begin
        seen_errors++;
        if (verbose) begin
          $display("%0t: status_error %0d", $time, seen_errors);
        end
      end
      field_now = {field_buffer, field_sigma2, field_mask, field_cap, field_out_scale, field_chip_or, resp_or, resp_sum};
      if (!field_valid_previous && field_valid || after_reset) begin
        field_snapshot = field_now;
      end else if (field_now !== field_snapshot) begin
        fail("field outputs changed while they must hold");
        field_snapshot = field_now;
      end
      if (field_valid_previous && !field_valid && !field_start_previous) begin
        fail("field_valid fell without field_start");
      end
    end
    field_valid_previous = field_valid && core_rst_n;
    field_start_previous = field_start;
    after_reset          = !core_rst_n;
    busy_delayed         = solver_busy;
  end

  // ---------------------------------------------------------------
  // Configuration supply
  // ---------------------------------------------------------------

  logic auto_config = 1'b0;

  always @(posedge clk_core) begin
    if (auto_config && resp_queue.size() == 0 && !s_resp_tvalid && model_state == 0
        && expected_configs.size() == 0) begin
      if (model_set_valid) begin
        send_config(model_set_mask, 1'b0);
      end else begin
        send_config(16'h00F0, 1'b1);
        send_responses(16'h00F0);
      end
    end
  end

  // ---------------------------------------------------------------
  // Test steps
  // ---------------------------------------------------------------

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  function automatic int must_fields();
    int total;
    total = 0;
    foreach (expected_fields[i]) begin
      if (expected_fields[i].mode == MUST) begin
        total++;
      end
    end
    return total;
  endfunction

  task automatic wait_quiet(input string step, input int limit = 400000);
    int idle;
    int cycles;
    idle   = 0;
    cycles = 0;
    while (idle < 300 && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
      if (chip_queue.size() == 0 && resp_queue.size() == 0 && !s_chip_tvalid && !s_resp_tvalid
          && seq_state == SEQ_IDLE && must_fields() == 0 && expected_symbols.size() == 0 && !status_error
          && !error_event) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
    if (cycles >= limit) begin
      fail($sformatf("%s: no quiet state: chips %0d, words %0d, sequencer %0d, fields %0d, symbols %0d",
                     step, chip_queue.size(), resp_queue.size(), seq_state, must_fields(), expected_symbols.size()));
    end
    if (seen_errors != expected_errors) begin
      fail($sformatf("%s: %0d status_error events, %0d expected", step, seen_errors, expected_errors));
      seen_errors = expected_errors;
    end
    $display("step %-28s done at %0d ns: %0d fields solved, %0d errors", step, $time / 1000, fields_done,
             expected_errors);
  endtask

  task automatic good_field(input logic [15:0] mask, input logic new_responses);
    send_config(mask, new_responses);
    if (new_responses) begin
      send_responses(mask);
    end
    send_field();
  endtask

  // Normal traffic over sparse and full masks
  task automatic step_basic();
    send_align();
    send_null();
    good_field(16'hFFFF, 1'b1);
    good_field(16'h0055, 1'b1);
    good_field(16'h1111, 1'b1);
    good_field(16'h0020, 1'b1);
    good_field(16'h7FFF, 1'b1);
    good_field(16'h7FFF, 1'b0);
    wait_quiet("basic");

    // Chips complete before their configuration and single-rank responses
    send_field();
    wait_core(3000);
    send_config(16'h0010, 1'b1);
    send_responses(16'h0010);
    wait_quiet("chips before configuration");
  endtask

  task automatic step_config_errors();
    logic [15:0] mask;
    mask = model_set_mask;

    // Rejected before any field: each leaves the waiting slot empty
    send_packet(8'h07, 3, 3);
    send_packet(8'h55, 0, 0);
    send_config_words(32'h0100_0000, {11'd0, 1'b0, 4'd3, mask}, 3, 2);
    send_config_words(32'h0100_0000, {11'd0, 1'b0, 4'd0, mask});
    send_config_words(32'h0100_0000, {11'd0, 1'b1, 4'd3, 16'd0});
    send_config_words(32'h0100_0000, {11'd0, 1'b0, 4'd3, mask}, 2, 1);
    queue_word(1'b1, header(8'h01, 2));
    send_config_words(32'h0100_0000, {11'd0, 1'b0, 4'd3, mask ^ 16'h0001});
    send_packet(8'h00, 1, 1);
    queue_word(1'b0, header(8'h00, 0));
    queue_word(1'b1, 32'h0);
    send_config_words(32'h0100_0000, {11'd0, 1'b0, 4'd3, mask}, 2, 3);
    queue_word(1'b1, 32'h0);
    send_responses(mask);
    wait_quiet("configuration errors");

    // Response packets that go wrong, then a good one
    send_config(16'h0F0F, 1'b1);
    send_responses(16'h0F0F, -1, 1);
    send_responses(16'h0F0F, 100);
    send_responses(16'h0F0F, -1, 0, 2);
    send_responses(16'h0F0F, 0);
    send_responses(16'h0F0F);
    send_field();
    wait_quiet("response errors");

    // A packet that ends early on the last tap of a rank, straight before a
    // good one of smaller amplitude
    resp_gap_percent = 0;
    send_config(16'h0300, 1'b1);
    send_responses(16'h0300, 61, 0, 0, 16);
    send_responses(16'h0300, -1, 0, 0, 10);
    send_field();
    wait_quiet("early end on a rank");
    resp_gap_percent = 20;

    // Reuse after a good set, then with another mask
    send_config(16'h0300, 1'b0);
    send_field();
    wait_quiet("reuse");
    send_config(16'h0301, 1'b0);
    send_responses(16'h0301);
    wait_quiet("reuse with another mask");
  endtask

  task automatic step_chip_errors();
    send_config(model_set_mask, 1'b0);
    send_field(100);
    send_field();
    wait_quiet("early TLAST");
    send_config(model_set_mask, 1'b0);
    send_field(380);
    send_field();
    wait_quiet("late TLAST");
    send_config(model_set_mask, 1'b0);
    send_field(0);
    send_field(365);
    send_field(367);
    send_late_field_without_end(FIELD_BEATS);
    send_align();
    send_field();
    wait_quiet("framing errors");
  endtask

  // Both streams give an error on nearly every transfer
  task automatic step_error_storm();
    int saved_chip_gap;
    int saved_resp_gap;
    saved_chip_gap   = chip_gap_percent;
    saved_resp_gap   = resp_gap_percent;
    chip_gap_percent = 0;
    resp_gap_percent = 0;
    for (int i = 0; i < 60; i++) begin
      send_field(0);
      send_packet(8'hEE, 0, 0);
      send_packet(8'h00, 0, 1);
    end
    wait_quiet("error storm");
    chip_gap_percent = saved_chip_gap;
    resp_gap_percent = saved_resp_gap;
    send_config(model_set_mask, 1'b0);
    send_field();
    wait_quiet("after error storm");
  endtask

  // Two buffers full and a third field held upstream
  task automatic step_third_field();
    longint stalls;
    hold_start = 1'b1;
    for (int i = 0; i < 4; i++) begin
      send_config(model_set_mask, 1'b0);
      send_field();
    end
    stalls = chip_stall_edges;
    wait_core(30000);
    if (chip_stall_edges - stalls < 1000) begin
      fail("the third field was not held upstream");
    end
    if (chip_queue.size() < FIELD_BEATS) begin
      fail("too many beats taken while both buffers are full");
    end
    hold_start = 1'b0;
    wait_quiet("third field held");
  endtask

  // Symbol stalls of up to 2,500 cycles, also across field boundaries
  task automatic step_symbol_stalls();
    long_stalls = 1'b1;
    for (int i = 0; i < 4; i++) begin
      send_config(16'hFFFF, 1'b1);
      send_responses(16'hFFFF);
      send_field();
    end
    wait_quiet("symbol stalls");
    long_stalls = 1'b0;
  endtask

  // Start a reset when the chip source transfers the given beat of a field
  task automatic reset_at_beat(input logic core, input logic chip, input int beat, input int offset_ps,
                               input string step);
    int id;
    auto_config = 1'b1;
    send_field();
    id = next_field_id;
    send_field();
    send_field();
    while (!(s_chip_tvalid && s_chip_tready && chip_tag_now == id * 1024 + beat)) begin
      @(posedge clk_chip);
    end
    #(offset_ps + 1);
    pulse_reset(core, chip, CORE_RESET_PS + (core && chip ? below(20000) : 0));
    send_field();
    wait_quiet(step);
  endtask

  task automatic step_resets();
    int beats [4] = '{0, 1, 200, 366};
    for (int kind = 0; kind < 3; kind++) begin
      foreach (beats[b]) begin
        restart_upstream = 1'(below(2));
        reset_at_beat(kind != 1, kind != 0, beats[b], below(2 * chip_half_ps - 2),
                      $sformatf("%s reset at beat %0d", kind == 0 ? "core" : (kind == 1 ? "chip" : "both"), beats[b]));
      end
    end

    // A response packet in progress, with the source going on
    restart_upstream = 1'b0;
    auto_config      = 1'b0;
    send_config(16'hFFFF, 1'b1);
    send_responses(16'hFFFF);
    wait_core(300 + below(300));
    pulse_reset(1'b1, 1'b0);
    send_config(16'h0003, 1'b0);
    send_config(16'h0003, 1'b1);
    send_responses(16'h0003);
    send_align();
    send_field();
    wait_quiet("core reset in a packet");

    // Resets while a field is solved: a chip reset keeps it
    restart_upstream = 1'b1;
    good_field(16'h3333, 1'b1);
    send_config(16'h3333, 1'b0);
    send_field();
    while (seq_state != SEQ_EMIT) begin
      @(posedge clk_core);
    end
    pulse_reset(1'b0, 1'b1);
    wait_quiet("chip reset while solving");
    auto_config = 1'b1;
    send_field();
    while (seq_state != SEQ_RESP) begin
      @(posedge clk_core);
    end
    pulse_reset(1'b1, 1'b0);
    send_field();
    wait_quiet("core reset while solving");
  endtask

  // Resets swept over the cycles of the crossing, around the first and the
  // last beat of a field
  task automatic step_reset_sweep();
    int beat;
    for (int i = 0; i < sweep_count; i++) begin
      beat             = i % 4 < 2 ? 366 : 0;
      restart_upstream = 1'(below(2));
      reset_at_beat(i % 3 != 1, i % 3 != 0, beat, (i * 1371) % (2 * chip_half_ps - 2),
                    $sformatf("sweep %0d", i));
    end
    restart_upstream = 1'b1;
    pulse_reset(1'b1, 1'b1);
    wait_quiet("after sweep");
  endtask

  // Random traffic: good and bad fields and packets, no resets
  task automatic step_random();
    logic [15:0] planned_mask;
    logic        planned_valid;
    planned_mask     = model_set_mask;
    planned_valid    = model_set_valid;
    auto_config      = 1'b0;
    chip_gap_percent = 10 + below(60);
    resp_gap_percent = 10 + below(60);
    for (int i = 0; i < random_count; i++) begin
      case (below(8))
        0: send_field(below(FIELD_BEATS - 1));
        1: send_field(FIELD_BEATS + below(20));
        2: send_packet(below(2) == 0 ? 8'h02 : 8'(3 + below(250)), below(4), below(4));
        3: begin
          logic [15:0] mask;
          mask = random_mask();
          send_config(mask, 1'b1);
          if (below(2) == 0) begin
            send_responses(mask, below(50));
          end
          send_responses(mask);
          send_field();
          planned_mask  = mask;
          planned_valid = 1'b1;
        end
        default: begin
          if (planned_valid && below(2) == 0) begin
            send_config(planned_mask, 1'b0);
          end else begin
            logic [15:0] mask;
            mask = random_mask();
            send_config(mask, 1'b1);
            send_responses(mask);
            planned_mask  = mask;
            planned_valid = 1'b1;
          end
          send_field();
        end
      endcase
      if (chip_queue.size() > 4 * FIELD_BEATS) begin
        wait_quiet($sformatf("random %0d", i));
      end
    end
    wait_quiet("random traffic");
    restart_upstream = 1'b1;
    pulse_reset(1'b1, 1'b0);
    wait_quiet("random traffic reset");
  endtask

  // Test mode passes the reset port straight through
  task automatic step_test_mode();
    test_mode  = 1'b1;
    #(1000);
    rst_core_n = 1'b0;
    #(100);
    if (core_rst_n !== 1'b0) begin
      fail("core_rst_n does not follow rst_core_n in test mode");
    end
    rst_core_n = 1'b1;
    #(100);
    if (core_rst_n !== 1'b1) begin
      fail("core_rst_n does not follow the release of rst_core_n in test mode");
    end
    test_mode = 1'b0;
    reset_models(1'b1, 1'b0);
    expected_errors = 0;
    seen_errors     = 0;
    pulse_reset(1'b1, 1'b1);
    send_config(16'h0001, 1'b1);
    send_responses(16'h0001);
    send_field();
    wait_quiet("after test mode");
  endtask

  // ---------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    end
    void'($value$plusargs("chip_half_ps=%d", chip_half_ps));
    void'($value$plusargs("jitter_ps=%d", jitter_ps));
    void'($value$plusargs("phase_ps=%d", phase_ps));
    void'($value$plusargs("sweep=%d", sweep_count));
    void'($value$plusargs("random=%d", random_count));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("steps=%h", steps));
    $display("seed %0d, chip half period %0d ps, jitter %0d ps, phase %0d ps", seed, chip_half_ps, jitter_ps,
             phase_ps);

    #(1000);
    rst_core_n = 1'b0;
    rst_chip_n = 1'b0;
    #(200000);
    rst_chip_n = 1'b1;
    #(17000);
    rst_core_n = 1'b1;
    wait_core(10);

    // Reuse with no set held is rejected
    send_null();
    send_config(16'h00FF, 1'b0);
    wait_quiet("reuse with no set");

    step_basic();
    if (steps[0]) begin
      step_config_errors();
    end
    if (steps[1]) begin
      step_chip_errors();
    end
    if (steps[2]) begin
      step_error_storm();
    end
    if (steps[3]) begin
      step_third_field();
    end
    if (steps[4]) begin
      step_symbol_stalls();
    end
    if (steps[5]) begin
      step_resets();
    end
    if (steps[6]) begin
      step_reset_sweep();
    end
    if (steps[7]) begin
      step_random();
    end
    if (steps[8]) begin
      step_test_mode();
    end

    $display("%0d fields solved, %0d symbols, %0d chip beats, %0d response words", fields_done, symbols_seen,
             chip_transfers, resp_transfers);
    $display("fields completed just before a chip reset: %0d solved, %0d lost, %0d left to a core reset",
             may_solved, may_lost, may_flushed);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd200_000_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
