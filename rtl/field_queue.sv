// ---------------------------------------------------------------
// field_queue.sv: chip buffer states and field hand-over
// ---------------------------------------------------------------

module field_queue (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        commit,
  input  logic [11:0] commit_chip_or,
  input  logic [7:0]  commit_number,
  output logic        buffer_free,
  output logic        write_buffer,
  input  logic        config_valid,
  input  logic        config_ready,
  input  logic        config_stale,
  input  logic [7:0]  config_number,
  input  logic [31:0] config_sigma2,
  input  logic [15:0] config_mask,
  input  logic [3:0]  config_cap,
  input  logic [5:0]  config_out_scale,
  input  logic [15:0] loaded_resp_or,
  input  logic [21:0] loaded_resp_sum,
  input  logic        discard_room,
  output logic        config_discard,
  output logic        pair_error,
  input  logic        field_start,
  input  logic        chips_release,
  output logic        field_valid,
  output logic        field_buffer,
  output logic [31:0] field_sigma2,
  output logic [15:0] field_mask,
  output logic [3:0]  field_cap,
  output logic [5:0]  field_out_scale,
  output logic [11:0] field_chip_or,
  output logic [15:0] resp_or,
  output logic [21:0] resp_sum
);

  logic [1:0]  filled;
  logic [1:0]  active;
  logic        read_buffer;
  logic        active_buffer;
  logic        release_delayed;
  logic        ready;
  logic        field_valid_next;
  logic        load_outputs;
  logic [11:0] chip_or [2];
  logic [7:0]  number [2];
  logic        compared;
  logic        numbers_equal;
  logic        mismatch;
  logic [7:0]  number_ahead;
  logic        field_discard;
  logic        control_clock;
  logic        output_clock;

  // A buffer is free when it holds no complete field and is not being read
  assign buffer_free      = ~filled[write_buffer] & ~active[write_buffer];
  assign compared         = filled[read_buffer] & config_valid & config_ready;
  assign numbers_equal    = number[read_buffer] == config_number;
  assign ready            = compared & numbers_equal;

  // Field numbers that differ: the older partner goes. The configuration
  // is the older when the field is 1 to 127 numbers ahead of it. A stale
  // configuration goes without a comparison.
  assign number_ahead     = number[read_buffer] - config_number;
  assign mismatch         = compared & ~numbers_equal;
  assign config_discard   = discard_room & (config_stale | (mismatch & ~number_ahead[7]));
  assign field_discard    = discard_room & mismatch & number_ahead[7];
  assign pair_error       = config_discard | field_discard;
  assign field_valid_next = ready & ~field_start;
  assign load_outputs     = field_valid_next & ~field_valid;

  // ---------------------------------------------------------------
  // Buffer states
  // ---------------------------------------------------------------

  clock_gate u_control_gate (
    .clk         (clk_core),
    .enable      (commit | field_start | field_discard | chips_release | release_delayed | (field_valid_next ^ field_valid)),
    .test_enable (test_enable),
    .gated_clock (control_clock)
  );

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      filled          <= '0;
      active          <= '0;
      write_buffer    <= 1'b0;
      read_buffer     <= 1'b0;
      active_buffer   <= 1'b0;
      release_delayed <= 1'b0;
      field_valid     <= 1'b0;
    end else begin
      field_valid     <= field_valid_next;
      release_delayed <= chips_release;
      if (commit) begin
        filled[write_buffer] <= 1'b1;
        write_buffer         <= ~write_buffer;
      end
      if (field_start) begin
        filled[read_buffer] <= 1'b0;
        active[read_buffer] <= 1'b1;
        active_buffer       <= read_buffer;
        read_buffer         <= ~read_buffer;
      end
      if (field_discard) begin
        filled[read_buffer] <= 1'b0;
        read_buffer         <= ~read_buffer;
      end
      if (release_delayed) begin
        active[active_buffer] <= 1'b0;
      end
    end
  end

  // Field magnitude OR and field number of each buffer
  for (genvar b = 0; b < 2; b++) begin : buffers
    logic        or_clock;
    logic [11:0] stored;
    logic [7:0]  stored_number;

    clock_gate u_or_gate (
      .clk         (clk_core),
      .enable      (commit & (write_buffer == 1'(b))),
      .test_enable (test_enable),
      .gated_clock (or_clock)
    );

    always_ff @(posedge or_clock) begin
      stored        <= commit_chip_or;
      stored_number <= commit_number;
    end

    assign chip_or[b] = stored;
    assign number[b]  = stored_number;
  end

  // ---------------------------------------------------------------
  // Field outputs, loaded as field_valid rises
  // ---------------------------------------------------------------

  clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (load_outputs),
    .test_enable (test_enable),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    field_buffer    <= read_buffer;
    field_sigma2    <= config_sigma2;
    field_mask      <= config_mask;
    field_cap       <= config_cap;
    field_out_scale <= config_out_scale;
    field_chip_or   <= chip_or[read_buffer];
    resp_or         <= loaded_resp_or;
    resp_sum        <= loaded_resp_sum;
  end

  always_ff @(posedge clk_core) begin
    if (rst_n) begin
      assert (!field_start || field_valid);
      assert (!release_delayed || active[active_buffer]);
      assert (!commit || buffer_free);
      assert (!(field_discard && field_start));
    end
  end

endmodule
