// ---------------------------------------------------------------
// config_stale_tb.sv: unit testbench of configurations left without responses
// ---------------------------------------------------------------

`timescale 1ps/1ps

module config_stale_tb;

  // ---------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------

  localparam int CORE_HALF_PS = 3759;
  localparam int CHIP_HALF_PS = 12207;
  localparam int FIELD_BEATS  = 367;
  localparam int SET_WORDS    = 124;
  localparam int QUIET_CYCLES = 3000;
  localparam int LIMIT_CYCLES = 100000;
  localparam int BUSY_CYCLES  = 400;

  int failures = 0;

  // ---------------------------------------------------------------
  // Clocks, resets and the design
  // ---------------------------------------------------------------

  logic clk_core   = 1'b0;
  logic clk_chip   = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_chip_n = 1'b0;

  logic          test_mode   = 1'b0;
  logic          test_enable = 1'b0;
  logic [47:0]   s_chip_tdata;
  logic          s_chip_tvalid;
  logic          s_chip_tready;
  logic          s_chip_tlast;
  logic [7:0]    s_chip_tuser;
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
  logic          rx_read        = 1'b0;
  logic          rx_buffer      = 1'b0;
  logic [7:0]    rx_addr        = '0;
  logic [47:0]   rx_data_0;
  logic [47:0]   rx_data_1;
  logic [3:0]    resp_read      = '0;
  logic [31:0]   resp_read_addr = '0;
  logic [127:0]  resp_read_data;
  logic [3:0]    rxbuf_men;
  logic [3:0]    rxbuf_wen;
  logic [31:0]   rxbuf_addr;
  logic [191:0]  rxbuf_wdata;
  logic [191:0]  rxbuf_rdata    = '0;
  logic [3:0]    resp_men;
  logic [3:0]    resp_wen;
  logic [31:0]   resp_addr;
  logic [127:0]  resp_wdata;
  logic [127:0]  resp_rdata     = '0;
  logic          error_event;

  always #(CORE_HALF_PS) clk_core = ~clk_core;

  initial begin
    #(1777);
    forever #(CHIP_HALF_PS) clk_chip = ~clk_chip;
  end

  // The memories are never read here, so their data inputs stay at zero
  ingress u_ingress (.*);

  task automatic fail(input string text);
    failures++;
    $display("%0t: FAIL: %s", $time, text);
  endtask

  // ---------------------------------------------------------------
  // Chip source
  // ---------------------------------------------------------------

  logic [56:0] chip_queue [$];

  initial begin
    s_chip_tvalid = 1'b0;
    s_chip_tdata  = '0;
    s_chip_tlast  = 1'b0;
    s_chip_tuser  = '0;
  end

  always @(posedge clk_chip) begin
    if (s_chip_tvalid && s_chip_tready) begin
      void'(chip_queue.pop_front());
    end
    if (!(s_chip_tvalid && !s_chip_tready)) begin
      if (chip_queue.size() > 0) begin
        s_chip_tvalid <= 1'b1;
        {s_chip_tuser, s_chip_tlast, s_chip_tdata} <= chip_queue[0];
      end else begin
        s_chip_tvalid <= 1'b0;
      end
    end
  end

  task automatic send_field(input logic [7:0] number);
    for (int b = 0; b < FIELD_BEATS; b++) begin
      chip_queue.push_back({number, 1'(b == FIELD_BEATS - 1), 48'(number * 4096 + b)});
    end
  endtask

  task automatic send_align();
    chip_queue.push_back({8'd0, 1'b1, 48'd0});
  endtask

  // ---------------------------------------------------------------
  // Response stream source, one word a cycle
  // ---------------------------------------------------------------

  logic [32:0] resp_queue [$];

  initial begin
    s_resp_tvalid = 1'b0;
    s_resp_tdata  = '0;
    s_resp_tlast  = 1'b0;
  end

  always @(posedge clk_core) begin
    if (s_resp_tvalid && s_resp_tready) begin
      void'(resp_queue.pop_front());
    end
    if (!(s_resp_tvalid && !s_resp_tready)) begin
      if (resp_queue.size() > 0) begin
        s_resp_tvalid <= 1'b1;
        {s_resp_tlast, s_resp_tdata} <= resp_queue[0];
      end else begin
        s_resp_tvalid <= 1'b0;
      end
    end
  end

  function automatic logic [31:0] header(input logic [7:0] kind, input logic [7:0] number, input int length);
    return {kind, number, 4'd0, 12'(length)};
  endfunction

  function automatic logic [31:0] sigma2_of(input logic [7:0] number);
    return {16'h5A00, 8'h3C, number};
  endfunction

  // Configuration words, TLAST on word last_at (2 for a good packet)
  task automatic send_config(input logic [7:0] number, input logic new_responses, input int last_at = 2);
    logic [31:0] words [3];
    words[0] = header(8'h01, number, 2);
    words[1] = sigma2_of(number);
    words[2] = {2'd0, 6'd17, 3'd0, new_responses, 4'd1, 16'h0003};
    for (int i = 0; i <= last_at; i++) begin
      resp_queue.push_back({1'(i == last_at), words[i]});
    end
  endtask

  // Response packet of mask 0x0003 with the given length in its header and
  // TLAST on payload word last_at
  task automatic send_responses(input int length = SET_WORDS, input int last_at = SET_WORDS - 1);
    resp_queue.push_back({1'b0, header(8'h02, 8'd0, length)});
    for (int i = 0; i <= last_at; i++) begin
      resp_queue.push_back({1'(i == last_at), 32'(i * 65537 + 3)});
    end
  endtask

  task automatic send_one_word(input logic [7:0] kind);
    resp_queue.push_back({1'b1, header(kind, 8'd0, 2)});
  endtask

  // ---------------------------------------------------------------
  // Sequencer stand-in and error count
  // ---------------------------------------------------------------

  logic [31:0] started [$];
  int          busy_left = 0;
  int          errors    = 0;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      field_start   <= 1'b0;
      chips_release <= 1'b0;
      solver_busy   <= 1'b0;
      busy_left      = 0;
    end else begin
      field_start   <= 1'b0;
      chips_release <= busy_left == BUSY_CYCLES - 20;
      if (field_valid && !solver_busy && !field_start) begin
        field_start <= 1'b1;
        solver_busy <= 1'b1;
        started.push_back(field_sigma2);
        busy_left = BUSY_CYCLES;
      end else if (busy_left > 0) begin
        busy_left--;
        solver_busy <= busy_left != 0;
      end
      if (error_event) begin
        errors++;
      end
    end
  end

  // ---------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------

  task automatic start(input string name);
    $display("case %s", name);
    rst_core_n = 1'b0;
    rst_chip_n = 1'b0;
    chip_queue = {};
    resp_queue = {};
    #(200000);
    rst_chip_n = 1'b1;
    #(20000);
    rst_core_n = 1'b1;
    repeat (10) @(posedge clk_core);
    started = {};
    errors  = 0;
    send_align();
    resp_queue.push_back({1'b1, header(8'h00, 8'd0, 0)});
  endtask

  // The streams must drain, both ready signals come back, and the fields
  // and errors are those expected
  task automatic finish(input string name, input logic [7:0] numbers [$], input int errors_expected);
    int cycles;
    int quiet;
    cycles = 0;
    quiet  = 0;
    while (quiet < QUIET_CYCLES && cycles < LIMIT_CYCLES) begin
      @(posedge clk_core);
      cycles++;
      if (chip_queue.size() == 0 && resp_queue.size() == 0 && !s_resp_tvalid && !s_chip_tvalid
          && !solver_busy && !field_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (cycles >= LIMIT_CYCLES) begin
      fail($sformatf("%s: streams stopped, %0d chip beats and %0d words left, s_chip_tready %b, s_resp_tready %b",
                     name, chip_queue.size(), resp_queue.size(), s_chip_tready, s_resp_tready));
    end
    if (s_resp_tready !== 1'b1 || s_chip_tready !== 1'b1) begin
      fail($sformatf("%s: ready low at the end, s_chip_tready %b, s_resp_tready %b", name, s_chip_tready,
                     s_resp_tready));
    end
    if (started.size() != numbers.size()) begin
      fail($sformatf("%s: %0d fields started, %0d expected", name, started.size(), numbers.size()));
    end else begin
      foreach (numbers[i]) begin
        if (started[i] !== sigma2_of(numbers[i])) begin
          fail($sformatf("%s: field %0d started with sigma^2 %h, expected that of field %0d", name, i, started[i],
                         numbers[i]));
        end
      end
    end
    if (errors != errors_expected) begin
      fail($sformatf("%s: %0d error events, %0d expected", name, errors, errors_expected));
    end
    $display("case %s: %0d fields, %0d errors, %0d cycles", name, started.size(), errors, cycles);
  endtask

  initial begin
    // Response packet too long, then field 12
    start("long");
    send_config(11, 1'b1);
    send_responses(186, 185);
    send_field(11);
    send_field(12);
    send_config(12, 1'b1);
    send_responses();
    finish("long", '{12}, 3);

    // Response packet cut short by TLAST on payload word 50
    start("short");
    send_config(11, 1'b1);
    send_responses(SET_WORDS, 50);
    send_field(11);
    send_field(12);
    send_config(12, 1'b1);
    send_responses();
    finish("short", '{12}, 3);

    // A configuration header alone gives up configuration 11, so its late
    // good packet is rejected
    start("alone");
    send_config(11, 1'b1);
    send_responses(SET_WORDS, 50);
    send_config(12, 1'b1, 0);
    send_responses();
    send_field(11);
    send_field(12);
    send_config(12, 1'b1);
    send_responses();
    finish("alone", '{12}, 5);

    // Configuration 12 cut short after its first payload word
    start("cut");
    send_config(11, 1'b1);
    send_responses(SET_WORDS, 50);
    send_config(12, 1'b1, 1);
    send_field(11);
    send_field(12);
    send_config(12, 1'b1);
    send_responses();
    finish("cut", '{12}, 4);

    // Configuration 11 sent again with its responses recovers field 11
    start("resend");
    send_config(11, 1'b1);
    send_responses(SET_WORDS, 50);
    send_config(11, 1'b1);
    send_responses();
    send_field(11);
    finish("resend", '{11}, 2);

    // Two configurations in a row without responses
    start("twice");
    send_config(11, 1'b1);
    send_config(12, 1'b1);
    send_config(13, 1'b1);
    send_responses();
    send_field(11);
    send_field(12);
    send_field(13);
    finish("twice", '{13}, 4);

    // Bad one-word packets between the dropped packet and the next header
    start("crowded");
    send_config(11, 1'b1);
    send_responses(186, 185);
    for (int i = 0; i < 4; i++) begin
      send_one_word(8'h33);
    end
    send_config(12, 1'b1);
    send_responses();
    send_field(11);
    send_field(12);
    finish("crowded", '{12}, 7);

    // A configuration that has its set is held, not given up, also when
    // the next header follows its packet straight away
    start("complete");
    send_config(11, 1'b1);
    send_responses();
    send_config(12, 1'b1);
    send_responses();
    send_config(13, 1'b0);
    send_field(11);
    send_field(12);
    send_field(13);
    finish("complete", '{11, 12, 13}, 0);

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
