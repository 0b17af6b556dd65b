// ---------------------------------------------------------------
// ingress.sv: chip, response and configuration stream ingress
// ---------------------------------------------------------------

module ingress (
  input  logic         clk_core,
  input  logic         clk_chip,
  input  logic         rst_core_n,
  input  logic         rst_chip_n,
  input  logic         test_mode,
  input  logic         test_enable,
  input  logic [47:0]  s_chip_tdata,
  input  logic         s_chip_tvalid,
  output logic         s_chip_tready,
  input  logic         s_chip_tlast,
  input  logic [7:0]   s_chip_tuser,
  input  logic [31:0]  s_resp_tdata,
  input  logic         s_resp_tvalid,
  output logic         s_resp_tready,
  input  logic         s_resp_tlast,
  output logic         core_rst_n,
  output logic         field_valid,
  input  logic         field_start,
  output logic         field_buffer,
  output logic [31:0]  field_sigma2,
  output logic [15:0]  field_mask,
  output logic [3:0]   field_cap,
  output logic [5:0]   field_out_scale,
  output logic [11:0]  field_chip_or,
  output logic [15:0]  resp_or,
  output logic [21:0]  resp_sum,
  input  logic         chips_release,
  input  logic         solver_busy,
  input  logic         rx_read,
  input  logic         rx_buffer,
  input  logic [7:0]   rx_addr,
  output logic [47:0]  rx_data_0,
  output logic [47:0]  rx_data_1,
  input  logic [3:0]   resp_read,
  input  logic [31:0]  resp_read_addr,
  output logic [127:0] resp_read_data,
  output logic [3:0]   rxbuf_men,
  output logic [3:0]   rxbuf_wen,
  output logic [31:0]  rxbuf_addr,
  output logic [191:0] rxbuf_wdata,
  input  logic [191:0] rxbuf_rdata,
  output logic [3:0]   resp_men,
  output logic [3:0]   resp_wen,
  output logic [31:0]  resp_addr,
  output logic [127:0] resp_wdata,
  input  logic [127:0] resp_rdata,
  output logic         error_event
);

  // Resets
  logic        chip_own_rst_n;
  logic        chip_far_rst_n;
  logic        core_far_rst_n;
  logic        chip_side_rst_n;
  logic        core_side_rst_n;
  logic        ready_clear_n;

  // Chip path
  logic        beat_valid;
  logic        beat_ready;
  logic [47:0] beat_data;
  logic        beat_last;
  logic [7:0]  beat_user;
  logic        buffer_free;
  logic        write_buffer;
  logic        commit;
  logic [11:0] commit_chip_or;
  logic [7:0]  commit_number;
  logic        chip_error;
  logic        store_valid;
  logic        store_buffer;
  logic [7:0]  store_addr;
  logic [47:0] store_data_0;
  logic [47:0] store_data_1;

  // Configuration path
  logic        config_valid;
  logic        config_ready;
  logic        config_stale;
  logic [7:0]  config_number;
  logic        config_discard;
  logic        pair_error;
  logic        discard_room;
  logic [31:0] config_sigma2;
  logic [15:0] config_mask;
  logic [3:0]  config_cap;
  logic [5:0]  config_out_scale;
  logic [15:0] loaded_resp_or;
  logic [21:0] loaded_resp_sum;
  logic [3:0]  bank_write;
  logic [7:0]  bank_addr;
  logic [31:0] bank_data;
  logic        resp_error;

  // Error events and chip reads
  logic [1:0]  pending;
  logic [2:0]  event_total;
  logic        error_room;
  logic        error_clock;
  logic        read_delayed;
  logic        read_buffer_delayed;
  logic        read_select;
  logic        read_clock;

  // ---------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------

  reset_sync u_core_reset (
    .clk       (clk_core),
    .clear_n   (rst_core_n),
    .d         (1'b1),
    .bypass_n  (rst_core_n),
    .test_mode (test_mode),
    .out_n     (core_rst_n)
  );

  reset_sync u_chip_reset (
    .clk       (clk_chip),
    .clear_n   (rst_chip_n),
    .d         (1'b1),
    .bypass_n  (rst_chip_n),
    .test_mode (test_mode),
    .out_n     (chip_own_rst_n)
  );

  // Each side takes the other reset through both of its edges, so that no
  // flop is cleared between the edges of its own clock
  reset_sync u_chip_far_reset (
    .clk       (clk_core),
    .clear_n   (core_rst_n),
    .d         (rst_chip_n),
    .bypass_n  (rst_chip_n),
    .test_mode (test_mode),
    .out_n     (chip_far_rst_n)
  );

  reset_sync u_core_far_reset (
    .clk       (clk_chip),
    .clear_n   (chip_own_rst_n),
    .d         (rst_core_n),
    .bypass_n  (rst_core_n),
    .test_mode (test_mode),
    .out_n     (core_far_rst_n)
  );

  assign core_side_rst_n = core_rst_n & chip_far_rst_n;
  assign chip_side_rst_n = chip_own_rst_n & core_far_rst_n;
  assign ready_clear_n   = rst_chip_n & rst_core_n;

  // ---------------------------------------------------------------
  // Chip stream
  // ---------------------------------------------------------------

  chip_fifo u_chip_fifo (
    .clk_chip      (clk_chip),
    .clk_core      (clk_core),
    .chip_rst_n    (chip_side_rst_n),
    .core_rst_n    (core_side_rst_n),
    .ready_clear_n (ready_clear_n),
    .test_enable   (test_enable),
    .s_chip_tdata  (s_chip_tdata),
    .s_chip_tvalid (s_chip_tvalid),
    .s_chip_tready (s_chip_tready),
    .s_chip_tlast  (s_chip_tlast),
    .s_chip_tuser  (s_chip_tuser),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_user     (beat_user)
  );

  chip_packer u_chip_packer (
    .clk_core       (clk_core),
    .rst_n          (core_side_rst_n),
    .test_enable    (test_enable),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_user      (beat_user),
    .buffer_free    (buffer_free),
    .write_buffer   (write_buffer),
    .error_room     (error_room),
    .commit         (commit),
    .commit_chip_or (commit_chip_or),
    .commit_number  (commit_number),
    .chip_error     (chip_error),
    .store_valid    (store_valid),
    .store_buffer   (store_buffer),
    .store_addr     (store_addr),
    .store_data_0   (store_data_0),
    .store_data_1   (store_data_1)
  );

  // ---------------------------------------------------------------
  // Responses and configuration
  // ---------------------------------------------------------------

  resp_parser u_resp_parser (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .test_enable      (test_enable),
    .s_resp_tdata     (s_resp_tdata),
    .s_resp_tvalid    (s_resp_tvalid),
    .s_resp_tready    (s_resp_tready),
    .s_resp_tlast     (s_resp_tlast),
    .solver_busy      (solver_busy),
    .field_start      (field_start),
    .config_discard   (config_discard),
    .config_valid     (config_valid),
    .config_ready     (config_ready),
    .config_stale     (config_stale),
    .config_number    (config_number),
    .config_sigma2    (config_sigma2),
    .config_mask      (config_mask),
    .config_cap       (config_cap),
    .config_out_scale (config_out_scale),
    .loaded_resp_or   (loaded_resp_or),
    .loaded_resp_sum  (loaded_resp_sum),
    .bank_write       (bank_write),
    .bank_addr        (bank_addr),
    .bank_data        (bank_data),
    .resp_error       (resp_error)
  );

  // ---------------------------------------------------------------
  // Field queue
  // ---------------------------------------------------------------

  field_queue u_field_queue (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .test_enable      (test_enable),
    .commit           (commit),
    .commit_chip_or   (commit_chip_or),
    .commit_number    (commit_number),
    .buffer_free      (buffer_free),
    .write_buffer     (write_buffer),
    .config_valid     (config_valid),
    .config_ready     (config_ready),
    .config_stale     (config_stale),
    .config_number    (config_number),
    .config_sigma2    (config_sigma2),
    .config_mask      (config_mask),
    .config_cap       (config_cap),
    .config_out_scale (config_out_scale),
    .loaded_resp_or   (loaded_resp_or),
    .loaded_resp_sum  (loaded_resp_sum),
    .discard_room     (discard_room),
    .config_discard   (config_discard),
    .pair_error       (pair_error),
    .field_start      (field_start),
    .chips_release    (chips_release),
    .field_valid      (field_valid),
    .field_buffer     (field_buffer),
    .field_sigma2     (field_sigma2),
    .field_mask       (field_mask),
    .field_cap        (field_cap),
    .field_out_scale  (field_out_scale),
    .field_chip_or    (field_chip_or),
    .resp_or          (resp_or),
    .resp_sum         (resp_sum)
  );

  // ---------------------------------------------------------------
  // Error events
  // ---------------------------------------------------------------

  // Events of one cycle leave one a cycle. Two may wait at most, because
  // the packer takes no beat while two wait, s_resp gives one a cycle and
  // a discard waits until none is pending.
  assign event_total  = {1'b0, pending} + {2'd0, chip_error} + {2'd0, resp_error} + {2'd0, pair_error};
  assign error_room   = ~pending[1];
  assign discard_room = pending == '0;

  clock_gate u_error_gate (
    .clk         (clk_core),
    .enable      (chip_error | resp_error | pair_error | (pending != '0) | error_event),
    .test_enable (test_enable),
    .gated_clock (error_clock)
  );

  always_ff @(posedge error_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending     <= '0;
      error_event <= 1'b0;
    end else begin
      error_event <= event_total != '0;
      pending     <= 2'(event_total - {2'd0, event_total != '0});
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst_n) begin
      assert (event_total <= 3'd3);
    end
  end

  // ---------------------------------------------------------------
  // Chip buffers
  // ---------------------------------------------------------------

  // Instance i holds antenna i mod 2 of buffer i div 2. A write wins over a
  // read of the same macro, which the sequencing never asks for.
  for (genvar i = 0; i < 4; i++) begin : rxbuf_ports
    logic write_here;
    logic read_here;

    assign write_here              = store_valid & (store_buffer == 1'(i / 2));
    assign read_here               = rx_read & (rx_buffer == 1'(i / 2));
    assign rxbuf_men[i]            = write_here | read_here;
    assign rxbuf_wen[i]            = write_here;
    assign rxbuf_addr[8*i +: 8]    = write_here ? store_addr : rx_addr;
    assign rxbuf_wdata[48*i +: 48] = (i % 2 == 0) ? store_data_0 : store_data_1;

    always_ff @(posedge clk_core) begin
      if (core_rst_n) begin
        assert (!(write_here && read_here));
      end
    end
  end

  // Read data follow the buffer of the last read
  clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (rx_read | read_delayed),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_delayed        <= 1'b0;
      read_buffer_delayed <= 1'b0;
      read_select         <= 1'b0;
    end else begin
      read_delayed        <= rx_read;
      read_buffer_delayed <= rx_buffer;
      if (read_delayed) begin
        read_select <= read_buffer_delayed;
      end
    end
  end

  assign rx_data_0 = read_select ? rxbuf_rdata[2*48 +: 48] : rxbuf_rdata[0 +: 48];
  assign rx_data_1 = read_select ? rxbuf_rdata[3*48 +: 48] : rxbuf_rdata[48 +: 48];

  // ---------------------------------------------------------------
  // Response banks
  // ---------------------------------------------------------------

  for (genvar b = 0; b < 4; b++) begin : resp_ports
    assign resp_men[b]            = bank_write[b] | resp_read[b];
    assign resp_wen[b]            = bank_write[b];
    assign resp_addr[8*b +: 8]    = bank_write[b] ? bank_addr : resp_read_addr[8*b +: 8];
    assign resp_wdata[32*b +: 32] = bank_data;

    always_ff @(posedge clk_core) begin
      if (core_rst_n) begin
        assert (!(bank_write[b] && resp_read[b]));
      end
    end
  end

  assign resp_read_data = resp_rdata;

endmodule
