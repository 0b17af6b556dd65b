// ---------------------------------------------------------------
// sequencer.sv: pass schedule, addresses and memory enables
// ---------------------------------------------------------------

module sequencer #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  // Field handshake
  input  logic               field_valid,
  output logic               field_start,
  input  logic               field_buffer,
  input  logic [31:0]        field_sigma2,
  input  logic [15:0]        field_mask,
  input  logic [3:0]         field_cap,
  input  logic [5:0]         field_out_scale,
  input  logic [11:0]        field_chip_or,
  input  logic [15:0]        resp_or,
  input  logic [21:0]        resp_sum,
  output logic               chips_release,
  output logic               solver_busy,
  output logic               busy,
  input  logic               symbol_done,

  // Chip and response reads
  output logic               rx_read,
  output logic               rx_buffer,
  output logic [7:0]         rx_addr,
  output logic [3:0]         resp_read,
  output logic [31:0]        resp_read_addr,
  input  logic [127:0]       resp_read_data,

  // Lane bus control
  output logic               bus_valid,
  output logic [3:0]         bus_entry,
  output logic               bus_first,
  output logic               bus_last,
  output logic               bus_advance,
  output logic               bus_adjoint,
  output logic [LANES-1:0]   bus_capture,
  output logic [LANES-1:0]   bus_present,

  // Coefficient loads
  output logic [3:0]         coef_valid,
  output logic [11:0]        coef_lane,
  output logic [7:0]         coef_quarter,
  output logic [127:0]       coef_data,

  // Vector memories, in the order x, r, p, q
  output logic [3:0]         vec_men,
  output logic [3:0]         vec_wen,
  output logic [31:0]        vec_addr,

  // Chip-product memories
  output logic [1:0]         chprod_men,
  output logic [1:0]         chprod_wen,
  output logic [15:0]        chprod_addr,
  output logic [127:0]       chprod_wmask,

  // Vector update unit
  output logic               chip_load,
  output logic               chip_from_rx,
  output logic               chip_antenna,
  output logic               chip_half,
  output logic               engine_start,
  output logic [1:0]         engine_mode,
  output logic               engine_half,
  output logic               engine_high_valid,
  output logic               engine_final,
  output logic [3:0]         engine_code,
  output logic               engine_last,
  output logic               engine_from_products,
  output logic               engine_sigma,
  output logic               prepare,
  output logic               prepare_lane_b,
  output logic [1:0]         prepare_mode,
  output logic [23:0]        vector_a,
  output logic [23:0]        operand_a,
  output logic [23:0]        vector_b,
  output logic [23:0]        operand_b,
  output logic [9:0]         output_shift,
  output logic [4:0]         tracker_clear,
  input  logic               use_vector,
  input  logic               use_product,
  input  logic [9:0]         exponent_a,
  input  logic [9:0]         exponent_b,
  input  logic [14:0]        p_max,
  input  logic               p_nonzero,
  input  logic [14:0]        x_max,
  input  logic               x_nonzero,
  input  logic [14:0]        r_max,
  input  logic               r_nonzero,
  input  logic               symbol_pop,

  // Inner-product unit
  output logic               pass_active,
  output logic               buffer_load,
  output logic [2:0]         buffer_lane,
  output logic               word_add,
  output logic [5:0]         word_lanes,
  output logic [1:0]         word_halves,
  output logic [1:0]         word_old,
  output logic               word_macro,
  output logic               sum_add,
  output logic               sum_half,
  output logic [2:0]         sum_kind,
  output logic               sum_high_valid,
  output logic               sum_final,
  output logic               sigma_load,
  output logic               delta_load,
  output logic               sum_clear,
  output logic [5:0]         round_amount,
  output logic [5:0]         sigma_amount,
  output logic [15:0]        sigma_mantissa,
  input  logic [14:0]        u_max,
  input  logic               u_nonzero,
  input  logic [14:0]        q_max,
  input  logic               q_nonzero,
  input  logic [14:0]        initial_max,
  input  logic               initial_nonzero,
  input  logic               sum_done,
  input  logic [41:0]        sum_value,

  // Step-size unit
  output logic               step_field_start,
  output logic               step_rho_valid,
  output logic [39:0]        step_rho,
  output logic [9:0]         step_rho_exponent,
  output logic               step_delta_valid,
  output logic [40:0]        step_delta,
  output logic [9:0]         step_delta_exponent,
  input  logic               step_alpha_valid,
  input  logic               step_beta_valid,
  input  logic               step_busy
);

  // ---------------------------------------------------------------
  // Lane geometry
  // ---------------------------------------------------------------

  localparam int BLOCKS = (62 + LANES - 1) / LANES;
  localparam int LEVELS = LANES > 4 ? 3 : 2;

  function automatic int far_lane(input int lane);
    int half;
    int distance;
    half = LANES / 2;
    if (lane < half) begin
      distance = half - 1 - lane;
    end else begin
      distance = lane - half;
    end
    return distance > 0 ? 1 : 0;
  endfunction

  function automatic int delivery_lane(input int position);
    int count;
    count = 0;
    for (int far = 1; far >= 0; far--) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (far_lane(lane) == far) begin
          if (count == position) begin
            return lane;
          end
          count++;
        end
      end
    end
    return 0;
  endfunction

  function automatic int word_offset();
    int lowest;
    lowest = 99;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane - 2 * far_lane(lane) < lowest) begin
        lowest = lane - 2 * far_lane(lane);
      end
    end
    return 6 + LEVELS - lowest;
  endfunction

  localparam int WORD_OFFSET = word_offset();

  function automatic int present_delay(input int lane);
    return WORD_OFFSET + lane - 5 - LEVELS - 2 * far_lane(lane);
  endfunction

  function automatic int largest_present_delay();
    int largest;
    largest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (present_delay(lane) > largest) begin
        largest = present_delay(lane);
      end
    end
    return largest;
  endfunction

  // Chip-product words of the last block, which bound the adjoint start
  function automatic int last_block_words();
    int words;
    int slot;
    words = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      slot = (BLOCKS - 1) * LANES + lane;
      if (slot < 62) begin
        if (lane == 0 || slot == 31 || (slot - (slot >= 31 ? 31 : 0)) % 2 == 0) begin
          words++;
        end
      end
    end
    return words;
  endfunction

  function automatic int adjoint_gap();
    int gap;
    gap = largest_present_delay() + 2;
    if (LANES + 1 > gap) begin
      gap = LANES + 1;
    end
    if (WORD_OFFSET + 2 * last_block_words() + 2 - LEVELS > gap) begin
      gap = WORD_OFFSET + 2 * last_block_words() + 2 - LEVELS;
    end
    if (WORD_OFFSET + LANES - 6 - LEVELS > gap) begin
      gap = WORD_OFFSET + LANES - 6 - LEVELS;
    end
    return gap;
  endfunction

  localparam int ADJOINT_GAP = adjoint_gap();

  // Pass kinds
  localparam logic [1:0] INITIAL = 2'd0;
  localparam logic [1:0] FORWARD = 2'd1;
  localparam logic [1:0] ADJOINT = 2'd2;

  // Engine modes
  localparam logic [1:0] FUSED    = 2'd0;
  localparam logic [1:0] PLAIN    = 2'd1;
  localparam logic [1:0] RESIDUAL = 2'd2;
  localparam logic [1:0] OUTPUT   = 2'd3;

  // Tracks, by their offset from the bus schedule
  localparam int CHIP    = 0;
  localparam int LEAD    = 1;
  localparam int BUS     = 2;
  localparam int PRESENT = 3;
  localparam int WORD    = 4;
  localparam int ACCUM   = 5;
  localparam int TRACKS  = 6;

  // Step-size latencies from a request to its result in the unit's register
  localparam int ALPHA_LATENCY = 22;
  localparam int BETA_LATENCY  = 7;

  // ---------------------------------------------------------------
  // Slot helpers
  // ---------------------------------------------------------------

  function automatic logic [6:0] slot_of(input logic [3:0] block, input int lane);
    return 7'(block * LANES + lane);
  endfunction

  function automatic logic slot_used(input logic [6:0] slot);
    return slot < 7'd62;
  endfunction

  function automatic logic slot_antenna(input logic [6:0] slot);
    return slot >= 7'd31;
  endfunction

  function automatic logic [4:0] slot_tap(input logic [6:0] slot);
    return slot >= 7'd31 ? 5'(slot - 7'd31) : 5'(slot);
  endfunction

  // Bit length by a binary search for the leading one
  function automatic logic [5:0] bit_length(input logic [35:0] value);
    logic [63:0] rest;
    logic [5:0]  position;
    rest = 64'(value);
    for (int level = 5; level >= 0; level--) begin
      position[level] = |(rest >> (1 << level));
      if (position[level]) begin
        rest = rest >> (1 << level);
      end
    end
    return value == '0 ? 6'd0 : position + 6'd1;
  endfunction

  // ---------------------------------------------------------------
  // Field parameters
  // ---------------------------------------------------------------

  // A magnitude bound is an 8-bit mantissa c rounded up and a shift k,
  // v <= c 2^k, formed in two register stages: the shift from the bit
  // length, then the rounded-up mantissa.
  function automatic logic [3:0] bound_shift(input logic [21:0] value);
    logic [5:0] length;
    length = bit_length(36'(value));
    return length > 6'd8 ? 4'(length - 6'd8) : 4'd0;
  endfunction

  function automatic logic [12:0] bound_of(input logic [21:0] value, input logic [3:0] shift);
    logic [21:0] kept;
    logic        sticky;
    kept   = value >> shift;
    sticky = |(value & ((22'd1 << shift) - 22'd1));
    return {9'(kept) + 9'(sticky), shift};
  endfunction

  logic [4:0]  codes;
  logic [3:0]  rank_code [16];
  logic [3:0]  half_codes;
  logic [4:0]  forward_step;
  logic [4:0]  adjoint_step;
  logic        cache_halves;
  logic [3:0]  cap;
  logic [5:0]  scale;
  logic        buffer;
  logic [21:0] sum_raw;
  logic [21:0] chip_raw;
  logic [21:0] sigma_raw;
  logic [3:0]  sum_shift;
  logic [3:0]  chip_shift;
  logic [3:0]  sigma_shift;
  logic [12:0] sum_bound;
  logic [12:0] chip_bound;
  logic [12:0] sigma_bound;
  logic [5:0]  response_bits;
  logic [2:0]  code_bits;
  logic [15:0] sigma16;
  logic [9:0]  sigma_exponent;
  logic [2:0]  bank_ranks [4];

  logic [15:0] mask;
  logic [4:0]  mask_count;
  logic [3:0]  mask_codes [16];
  logic [4:0]  mask_half;
  logic [4:0]  mask_reload;
  logic [4:0]  step_vector;
  logic [4:0]  step_forward_lanes;
  logic [4:0]  step_adjoint_lanes;
  logic        setup;

  // Rank table from prefix counts: code c has rank popcount(mask[c-1:0])
  always_comb begin
    logic [4:0] prefix [17];
    prefix[0] = '0;
    for (int code = 0; code < 16; code++) begin
      prefix[code + 1] = prefix[code] + 5'(mask[code]);
    end
    mask_count = prefix[16];
    for (int rank = 0; rank < 16; rank++) begin
      mask_codes[rank] = '0;
      for (int code = 0; code < 16; code++) begin
        if (mask[code] && prefix[code] == 5'(rank)) begin
          mask_codes[rank] = mask_codes[rank] | 4'(code);
        end
      end
    end
  end

  // Step lengths: every vector word is read and written once a step, a
  // forward step serializes its lane sums through one chip-product port,
  // and with more than 8 codes the cache reload of the last step must
  // finish before the next block uses each entry.
  assign mask_half          = (mask_count + 5'd1) >> 1;
  assign step_vector        = {mask_half[3:0], 1'b0};
  assign step_forward_lanes = 5'(2 * (LANES / 2) + 2);
  assign step_adjoint_lanes = 5'(2 * ((LANES + 1) / 2));

  always_comb begin
    logic [4:0] quarters;
    quarters    = (mask_count + 5'd3) >> 2;
    mask_reload = '0;
    if (mask_count > 5'd8) begin
      mask_reload = 5'((int'(quarters) - 1) * (LANES - 4) + LANES + 2);
      mask_reload = mask_reload + 5'(mask_reload[0]);
    end
  end

  function automatic logic [4:0] largest3(input logic [4:0] a, input logic [4:0] b, input logic [4:0] c);
    logic [4:0] value;
    value = a > b ? a : b;
    return value > c ? value : c;
  endfunction

  // The configuration is taken as it stands at field start, and the
  // values derived from the mask are registered in the next cycle.
  logic field_clock;

  clock_gate u_field_gate (
    .clk         (clk),
    .enable      (field_start || setup),
    .test_enable (test_enable),
    .gated_clock (field_clock)
  );

  always_ff @(posedge field_clock or negedge rst_n) begin
    if (!rst_n) begin
      mask           <= 16'd1;
      cap            <= 4'd1;
      scale          <= '0;
      buffer         <= 1'b0;
      sum_raw        <= '0;
      chip_raw       <= '0;
      sigma_raw      <= '0;
      response_bits  <= '0;
      sigma16        <= '0;
      sigma_exponent <= '0;
      codes          <= 5'd16;
      half_codes     <= '0;
      forward_step   <= 5'd16;
      adjoint_step   <= 5'd16;
      cache_halves   <= 1'b0;
      code_bits      <= '0;
      for (int i = 0; i < 16; i++) begin
        rank_code[i] <= '0;
      end
      for (int bank = 0; bank < 4; bank++) begin
        bank_ranks[bank] <= '0;
      end
    end else if (field_start) begin
      mask           <= field_mask;
      cap            <= field_cap;
      scale          <= field_out_scale;
      buffer         <= field_buffer;
      sum_raw        <= resp_sum;
      chip_raw       <= 22'(field_chip_or) + 22'd1;
      sigma_raw      <= 22'(field_sigma2[23:8]);
      response_bits  <= bit_length(36'(resp_or));
      sigma16        <= field_sigma2[23:8];
      sigma_exponent <= 10'(signed'(field_sigma2[31:24])) - 10'd15;
    end else begin
      codes        <= mask_count;
      half_codes   <= mask_half[3:0];
      forward_step <= largest3(step_vector, step_forward_lanes, mask_reload);
      adjoint_step <= largest3(step_vector, step_adjoint_lanes, mask_reload);
      cache_halves <= mask_count <= 5'd8;
      code_bits    <= mask_count > 5'd8 ? 3'd4 : mask_count > 5'd4 ? 3'd3 : mask_count > 5'd2 ? 3'd2 : mask_count > 5'd1 ? 3'd1 : 3'd0;
      for (int i = 0; i < 16; i++) begin
        rank_code[i] <= mask_codes[i];
      end
      for (int bank = 0; bank < 4; bank++) begin
        bank_ranks[bank] <= 3'((int'(mask_count) + 3 - bank) / 4);
      end
    end
  end

  // ---------------------------------------------------------------
  // Field state
  // ---------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    PRELOAD,
    INITIAL_PASS,
    BETA_WAIT,
    FORWARD_PASS,
    ADJOINT_PASS,
    ALPHA_WAIT,
    RESIDUAL_PASS,
    OUTPUT_WAIT,
    OUTPUT_PASS,
    DRAIN
  } state_t;

  state_t      state;
  logic [15:0] timer;
  logic        exponent_start;
  logic [3:0]  iteration;
  logic        busy_held;
  logic        start_pass;
  logic [1:0]  start_kind;
  logic        pass_parity;
  logic        residual_go;
  logic        output_go;
  logic [4:0]  prepare_line;
  logic [4:0]  prepare_line_b;
  logic [1:0]  prepare_line_mode;
  logic        state_clock;

  // Each vector's bound descriptor: {nonzero, c, k, exponent}
  logic [23:0] x_term;
  logic [23:0] r_term;
  logic [23:0] p_term;
  logic [23:0] q_term;
  logic        x_any;
  logic        r_any;
  logic        p_any;
  logic        q_any;
  logic signed [9:0] exponent_u;

  // One bound unit serves every tracker, picked by the state that latches it
  logic [15:0] bound_source;
  logic [12:0] tracker_bound;

  always_comb begin
    case (state)
      INITIAL_PASS:  bound_source = {initial_nonzero, initial_max};
      RESIDUAL_PASS: bound_source = {r_nonzero, r_max};
      FORWARD_PASS:  bound_source = {p_nonzero, p_max};
      default: begin
        if (timer >= 16'd3) begin
          bound_source = {x_nonzero, x_max};
        end else if (timer != '0 || exponent_start) begin
          bound_source = {u_nonzero, u_max};
        end else begin
          bound_source = {q_nonzero, q_max};
        end
      end
    endcase
  end

  logic [21:0] bound_held;
  logic [3:0]  bound_held_shift;
  logic        bound_held_nonzero;

  assign tracker_bound = bound_of(bound_held, bound_held_shift);

  function automatic logic [23:0] term(input logic nonzero, input logic [12:0] bound, input logic [9:0] exponent);
    return {nonzero, bound, exponent};
  endfunction

  assign field_start = state == IDLE && field_valid && !busy_held;
  assign setup       = state == SETUP;
  assign busy        = (busy_held | field_start) & !symbol_done;
  assign solver_busy = busy_held;

  // rho is a sum of squares, so it is zero exactly when the sum register is
  logic rho_zero;
  logic delta_zero;

  assign rho_zero   = sum_value == '0;
  assign delta_zero = sum_value[41] || sum_value == '0;

  // Cycles from one pass start to the next
  logic [15:0] forward_to_adjoint;
  logic [15:0] preload_wait;

  assign forward_to_adjoint = 16'(BLOCKS * 22) * 16'(forward_step) - 16'(forward_step) + 16'(codes)
                            + 16'(ADJOINT_GAP - LANES + 1);

  always_comb begin
    int wait_cycles;
    wait_cycles  = ((int'(mask_count) + 3) / 4 - 1) * (LANES - 4) - 2;
    preload_wait = wait_cycles > 3 ? 16'(wait_cycles) : 16'd3;
  end

  // ---------------------------------------------------------------
  // Shifts and exponents of the passes
  // ---------------------------------------------------------------

  logic [5:0] forward_shift;
  logic [5:0] initial_shift;
  logic [16:0] initial_bound;

  assign forward_shift = response_bits + 6'(code_bits) + 6'd2;

  // E_q follows the u tracker's bound in four register stages: the bound,
  // the bound products, their aligned sum less one, and the bit length.
  logic [3:0]         exponent_stage;
  logic [12:0]        u_bound;
  logic [16:0]        bound_u_mantissa;
  logic [16:0]        bound_sigma_mantissa;
  logic signed [11:0] bound_u_exponent;
  logic signed [11:0] bound_sigma_exponent;
  logic               bound_u_taken;
  logic               bound_sigma_taken;
  logic [35:0]        bound_total_less;
  logic signed [11:0] bound_base;
  logic               bound_any;

  function automatic logic [47:0] bound_sum(input logic first_taken, input logic [16:0] first_bound,
                                            input logic signed [11:0] first_term,
                                            input logic second_taken, input logic [16:0] second_bound,
                                            input logic signed [11:0] second_term);
    logic signed [11:0] base;
    logic signed [11:0] difference;
    logic [4:0]         distance;
    logic [35:0]        total;
    if (first_taken && second_taken) begin
      difference = first_term - second_term;
      if (difference >= 0) begin
        base     = difference > 12'sd18 ? first_term - 12'sd18 : second_term;
        distance = difference > 12'sd18 ? 5'd18 : 5'(difference);
        total    = (36'(first_bound) << distance) + 36'(second_bound);
      end else begin
        base     = -difference > 12'sd18 ? second_term - 12'sd18 : first_term;
        distance = -difference > 12'sd18 ? 5'd18 : 5'(-difference);
        total    = (36'(second_bound) << distance) + 36'(first_bound);
      end
    end else if (first_taken) begin
      base  = first_term;
      total = 36'(first_bound);
    end else begin
      base  = second_term;
      total = 36'(second_bound);
    end
    return {base, total - 36'd1};
  endfunction

  function automatic logic [5:0] clamp_amount(input logic signed [11:0] amount);
    if (amount <= 0) begin
      return '0;
    end
    return amount > 12'sd62 ? 6'd62 : 6'(amount);
  endfunction

  // Bounds of the field statistics. Their inputs change only at field
  // start, and the initial pass reads the last stage at the end of the
  // preload, four register stages after the setup cycle.
  logic bound_clock;

  clock_gate u_bound_gate (
    .clk         (clk),
    .enable      (setup || state == PRELOAD),
    .test_enable (test_enable),
    .gated_clock (bound_clock)
  );

  always_ff @(posedge bound_clock or negedge rst_n) begin
    logic [5:0]         length;
    logic signed [11:0] exponent;
    if (!rst_n) begin
      sum_shift     <= '0;
      chip_shift    <= '0;
      sigma_shift   <= '0;
      sum_bound     <= '0;
      chip_bound    <= '0;
      sigma_bound   <= '0;
      initial_bound <= '0;
      initial_shift <= '0;
    end else begin
      sum_shift   <= bound_shift(sum_raw);
      chip_shift  <= bound_shift(chip_raw);
      sigma_shift <= bound_shift(sigma_raw);
      sum_bound   <= bound_of(sum_raw, sum_shift);
      chip_bound  <= bound_of(chip_raw, chip_shift);
      sigma_bound <= bound_of(sigma_raw, sigma_shift);

      // Initial shift: the bound of the chip and response statistics
      initial_bound <= 17'(sum_bound[12:4]) * 17'(chip_bound[12:4]);
      length        = bit_length(36'(initial_bound) - 36'd1);
      exponent      = 12'(sum_bound[3:0]) + 12'(chip_bound[3:0]) + 12'(length) - 12'sd15;
      initial_shift <= exponent > 0 ? 6'(exponent) : 6'd0;
    end
  end

  // Bound of the picked tracker, loaded only when its source changes
  logic [21:0] bound_next;
  logic        held_clock;

  assign bound_next = 22'(bound_source[14:0]) + 22'd1;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      ({bound_source[15], bound_next} != {bound_held_nonzero, bound_held}),
    .test_enable (test_enable),
    .gated_clock (held_clock)
  );

  always_ff @(posedge held_clock or negedge rst_n) begin
    if (!rst_n) begin
      bound_held         <= '0;
      bound_held_shift   <= '0;
      bound_held_nonzero <= 1'b0;
    end else begin
      bound_held         <= bound_next;
      bound_held_shift   <= bound_shift(bound_next);
      bound_held_nonzero <= bound_source[15];
    end
  end

  // E_q from the u tracker: bound, products, aligned sum, bit length
  logic               exponent_clock;
  logic signed [11:0] q_exponent;

  clock_gate u_exponent_gate (
    .clk         (clk),
    .enable      (exponent_start || exponent_stage != '0),
    .test_enable (test_enable),
    .gated_clock (exponent_clock)
  );

  always_ff @(posedge exponent_clock or negedge rst_n) begin
    if (!rst_n) begin
      exponent_stage       <= '0;
      u_bound              <= '0;
      bound_u_taken        <= 1'b0;
      bound_sigma_taken    <= 1'b0;
      bound_u_mantissa     <= '0;
      bound_sigma_mantissa <= '0;
      bound_u_exponent     <= '0;
      bound_sigma_exponent <= '0;
      bound_base           <= '0;
      bound_total_less     <= '0;
      bound_any            <= 1'b0;
    end else begin
      exponent_stage <= {exponent_stage[2:0], exponent_start};

      // The u tracker takes the pass's last chip-product word as
      // exponent_start rises, and the held bound follows the tracker a
      // cycle later, so u_bound is taken a cycle after the start. The new
      // round_amount then stands in the cycle of the first rounding of the
      // adjoint pass, with no cycle to spare.
      if (exponent_stage[0]) begin
        u_bound <= tracker_bound;
      end
      if (exponent_stage[1]) begin
        bound_u_taken        <= u_nonzero;
        bound_sigma_taken    <= sigma16 != '0 && p_term[23];
        bound_u_mantissa     <= 17'(sum_bound[12:4]) * 17'(u_bound[12:4]);
        bound_sigma_mantissa <= 17'(sigma_bound[12:4]) * 17'(p_term[22:14]);
        bound_u_exponent     <= 12'(exponent_u) + 12'(sum_bound[3:0]) + 12'(u_bound[3:0]);
        bound_sigma_exponent <= 12'(signed'(sigma_exponent)) + 12'(sigma_bound[3:0])
                              + 12'(signed'(p_term[9:0])) + 12'(p_term[13:10]);
      end
      if (exponent_stage[2]) begin
        {bound_base, bound_total_less} <= bound_sum(bound_u_taken, bound_u_mantissa, bound_u_exponent,
                                                    bound_sigma_taken, bound_sigma_mantissa, bound_sigma_exponent);
        bound_any <= bound_u_taken || bound_sigma_taken;
      end
    end
  end

  always_comb begin
    logic [5:0] length;
    length     = bit_length(bound_total_less);
    q_exponent = 12'(exponent_u);
    if (bound_any && signed'(bound_base + 12'(length) - 12'sd15) > 12'(exponent_u)) begin
      q_exponent = bound_base + 12'(length) - 12'sd15;
    end
  end

  // ---------------------------------------------------------------
  // Tracks
  // ---------------------------------------------------------------

  // Each track replays the pass schedule (block, step, cycle) at its own
  // offset from the bus schedule, so that every action falls at a fixed
  // cycle of its own step and no long delay lines are needed.
  logic [TRACKS-1:0] track_active;
  logic [TRACKS-1:0] track_armed;
  logic [5:0]        track_countdown [TRACKS];
  logic [1:0]        track_kind      [TRACKS];
  logic [4:0]        track_length    [TRACKS];
  logic              track_parity    [TRACKS];
  logic [3:0]        track_block     [TRACKS];
  logic [4:0]        track_step      [TRACKS];
  logic [4:0]        track_cycle     [TRACKS];
  logic [TRACKS-1:0] track_used;
  logic [5:0]        track_delay     [TRACKS];

  always_comb begin
    int lowest;
    int offset [TRACKS];
    offset[CHIP]    = -LANES - 3;
    offset[LEAD]    = -6;
    offset[BUS]     = 0;
    offset[PRESENT] = int'(codes) - 1;
    offset[WORD]    = int'(codes) + WORD_OFFSET;
    offset[ACCUM]   = 2 + LEVELS;
    if (start_kind == FORWARD) begin
      track_used = TRACKS'((1 << LEAD) | (1 << BUS) | (1 << PRESENT) | (1 << WORD));
      lowest     = offset[LEAD];
    end else begin
      track_used = TRACKS'((1 << CHIP) | (1 << LEAD) | (1 << BUS) | (1 << ACCUM));
      lowest     = offset[CHIP];
    end
    for (int i = 0; i < TRACKS; i++) begin
      track_delay[i] = 6'(offset[i] - lowest);
    end
  end

  // A track may be armed for the next pass while it still runs this one.
  // The countdown, the cycle counter and the step and block counters each
  // have a gate of their own, since they move at very different rates.
  for (genvar i = 0; i < TRACKS; i++) begin : tracks
    logic       start;
    logic       launch;
    logic       step_end;
    logic       armed;
    logic [5:0] countdown;
    logic [1:0] armed_kind;
    logic [4:0] armed_length;
    logic       armed_parity;
    logic       active;
    logic [4:0] cycle;
    logic [4:0] step;
    logic [3:0] block;
    logic [1:0] kind;
    logic [4:0] length;
    logic       parity;
    logic       arm_clock;
    logic       run_clock;
    logic       step_clock;

    assign start    = start_pass && track_used[i];
    assign launch   = armed && countdown == '0;
    assign step_end = active && cycle == length - 5'd1;

    // Arming
    clock_gate u_arm_gate (
      .clk         (clk),
      .enable      (start || armed),
      .test_enable (test_enable),
      .gated_clock (arm_clock)
    );

    always_ff @(posedge arm_clock or negedge rst_n) begin
      if (!rst_n) begin
        armed        <= 1'b0;
        countdown    <= '0;
        armed_kind   <= '0;
        armed_length <= '0;
        armed_parity <= 1'b0;
      end else begin
        if (armed) begin
          if (countdown == '0) begin
            armed <= 1'b0;
          end else begin
            countdown <= countdown - 6'd1;
          end
        end
        if (start) begin
          armed        <= 1'b1;
          countdown    <= track_delay[i];
          armed_kind   <= start_kind;
          armed_length <= start_kind == FORWARD ? forward_step : adjoint_step;
          armed_parity <= start_kind == INITIAL ? 1'b0 : pass_parity;
        end
      end
    end

    // Cycle of the step
    clock_gate u_run_gate (
      .clk         (clk),
      .enable      (active || launch),
      .test_enable (test_enable),
      .gated_clock (run_clock)
    );

    always_ff @(posedge run_clock or negedge rst_n) begin
      if (!rst_n) begin
        active <= 1'b0;
        cycle  <= '0;
      end else begin
        if (active) begin
          if (step_end) begin
            cycle <= '0;
            if (step == 5'd21 && block == 4'(BLOCKS - 1)) begin
              active <= 1'b0;
            end
          end else begin
            cycle <= cycle + 5'd1;
          end
        end
        if (launch) begin
          active <= 1'b1;
          cycle  <= '0;
        end
      end
    end

    // Step, block and pass of the track
    clock_gate u_step_gate (
      .clk         (clk),
      .enable      (step_end || launch),
      .test_enable (test_enable),
      .gated_clock (step_clock)
    );

    always_ff @(posedge step_clock or negedge rst_n) begin
      if (!rst_n) begin
        step   <= '0;
        block  <= '0;
        kind   <= '0;
        length <= '0;
        parity <= 1'b0;
      end else begin
        if (step_end) begin
          if (step == 5'd21) begin
            step <= '0;
            if (block != 4'(BLOCKS - 1)) begin
              block <= block + 4'd1;
            end
          end else begin
            step <= step + 5'd1;
          end
        end
        if (launch) begin
          step   <= '0;
          block  <= '0;
          kind   <= armed_kind;
          length <= armed_length;
          parity <= armed_parity;
        end
      end
    end

    assign track_armed[i]     = armed;
    assign track_countdown[i] = countdown;
    assign track_active[i]    = active;
    assign track_cycle[i]     = cycle;
    assign track_step[i]      = step;
    assign track_block[i]     = block;
    assign track_kind[i]      = kind;
    assign track_length[i]    = length;
    assign track_parity[i]    = parity;
  end

  // Cache half of a block: alternates over every block of the field
  function automatic logic block_parity(input logic parity, input logic [3:0] block);
    return parity ^ block[0];
  endfunction

  // ---------------------------------------------------------------
  // Block geometry seen by each track
  // ---------------------------------------------------------------

  logic [LANES-1:0] lane_used    [TRACKS];
  logic [LANES-1:0] lane_antenna [TRACKS];
  logic [4:0]       lane_tap     [TRACKS][LANES];
  logic [2:0]       lane_word    [TRACKS][LANES];
  logic [2:0]       block_words  [TRACKS];

  always_comb begin
    for (int i = 0; i < TRACKS; i++) begin
      logic [6:0] slot;
      logic [2:0] count;
      count = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        slot                  = slot_of(track_block[i], lane);
        lane_used[i][lane]    = slot_used(slot);
        lane_antenna[i][lane] = slot_antenna(slot);
        lane_tap[i][lane]     = slot_tap(slot);
        if (lane > 0 && slot_used(slot)) begin
          if (lane_antenna[i][lane] != lane_antenna[i][lane-1] || lane_tap[i][lane-1][0]) begin
            count = count + 3'd1;
          end
        end
        lane_word[i][lane] = count;
      end
      block_words[i] = count + 3'd1;
    end
  end

  // ---------------------------------------------------------------
  // Chip track: each lane's chip, read during the step before its own
  // ---------------------------------------------------------------

  logic       chip_request;
  logic       chip_rx;
  logic       chip_macro;
  logic [7:0] chip_word;
  logic       chip_odd;
  logic [2:0] chip_lane;
  logic       chip_last;

  always_comb begin
    logic [8:0] chip;
    chip_request = 1'b0;
    chip_rx      = track_kind[CHIP] == INITIAL;
    chip_lane    = '0;
    chip_macro   = 1'b0;
    chip_word    = '0;
    chip_odd     = 1'b0;
    chip_last    = 1'b0;
    chip         = '0;
    for (int position = 0; position < LANES; position++) begin
      if (track_cycle[CHIP] == 5'(position)) begin
        chip_lane    = 3'(delivery_lane(position));
        chip_request = track_active[CHIP] && lane_used[CHIP][delivery_lane(position)];
        chip_macro   = lane_antenna[CHIP][delivery_lane(position)];
        chip         = 9'(track_step[CHIP]) * 9'd16 + 9'(lane_tap[CHIP][delivery_lane(position)]);
        chip_word    = chip[8:1];
        chip_odd     = chip[0];
      end
    end
    chip_last = track_active[CHIP] && track_block[CHIP] == 4'(BLOCKS - 1) && track_step[CHIP] == 5'd21
             && track_cycle[CHIP] == track_length[CHIP] - 5'd1;
  end

  // ---------------------------------------------------------------
  // Lead track: vector reads of the forward pass, cache reloads
  // ---------------------------------------------------------------

  logic       lead_pair;
  logic [7:0] lead_address;
  logic       lead_high_valid;
  logic       lead_fused;
  logic       need_r;
  logic       need_x;
  logic       need_p;
  logic [3:0] reload_trigger;

  assign lead_pair       = track_active[LEAD] && track_kind[LEAD] == FORWARD
                        && !track_cycle[LEAD][0] && track_cycle[LEAD][4:1] < 4'(half_codes);
  assign lead_address    = 8'(track_step[LEAD] * half_codes) + 8'(track_cycle[LEAD][4:1]);
  assign lead_high_valid = {track_cycle[LEAD][4:1], 1'b1} < codes;
  assign lead_fused      = track_block[LEAD] == '0;

  // With more than 8 codes an entry is reloaded after its last use in the
  // last step of a block; with fewer, the next block is prefetched into
  // the other half of the cache from the second step on.
  always_comb begin
    reload_trigger = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (cache_halves) begin
        reload_trigger[bank] = track_active[LEAD] && track_step[LEAD] == 5'd1 && track_cycle[LEAD] == '0;
      end else begin
        reload_trigger[bank] = track_active[LEAD] && track_step[LEAD] == 5'd21 && track_cycle[LEAD] == 5'(bank + 6);
      end
    end
  end

  // ---------------------------------------------------------------
  // Bus track: lane control
  // ---------------------------------------------------------------

  logic             bus_mac;
  logic [3:0]       bus_rank_entry;
  logic             bus_adjoint_kind;
  logic [LANES-1:0] bus_lanes_present;
  logic             fused_write;
  logic [7:0]       fused_address;

  assign bus_mac          = track_active[BUS] && track_cycle[BUS] < codes;
  assign bus_adjoint_kind = track_kind[BUS] != FORWARD;
  assign bus_rank_entry   = cache_halves ? {block_parity(track_parity[BUS], track_block[BUS]), track_cycle[BUS][2:0]} : track_cycle[BUS][3:0];

  logic forward_presenting;

  always_comb begin
    forward_presenting = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      bus_lanes_present[lane] = 1'b0;
      if (bus_mac && bus_adjoint_kind) begin
        bus_lanes_present[lane] = lane_used[BUS][lane];
      end
      if (track_active[PRESENT] && track_cycle[PRESENT] == 5'(present_delay(lane))) begin
        bus_lanes_present[lane] = lane_used[PRESENT][lane];
        forward_presenting      = 1'b1;
      end
    end
  end

  // The fused block writes p and x back in the cycle of each word's low symbol
  assign fused_write   = track_active[BUS] && track_kind[BUS] == FORWARD && track_block[BUS] == '0
                      && !track_cycle[BUS][0] && track_cycle[BUS][4:1] < 4'(half_codes);
  assign fused_address = 8'(track_step[BUS] * half_codes) + 8'(track_cycle[BUS][4:1]);

  // ---------------------------------------------------------------
  // Word track: chip-product read-modify-write of the forward pass
  // ---------------------------------------------------------------

  logic       word_request;
  logic       word_read_needed;
  logic [7:0] word_address;
  logic       word_antenna;
  logic [5:0] word_lane_map;
  logic [1:0] word_half_map;
  logic [1:0] word_old_map;
  logic       word_buffer_load;
  logic [2:0] word_buffer_lane;

  always_comb begin
    logic [2:0] index;
    logic [8:0] chip;
    logic       first_visit;
    word_request     = 1'b0;
    word_read_needed = 1'b0;
    word_address     = '0;
    word_antenna     = 1'b0;
    word_lane_map    = '0;
    word_half_map    = '0;
    word_old_map     = '0;
    chip             = '0;
    first_visit      = 1'b0;
    index            = 3'(track_cycle[WORD][4:1]);
    if (track_active[WORD] && !track_cycle[WORD][0] && index < block_words[WORD]) begin
      word_request = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_used[WORD][lane] && lane_word[WORD][lane] == index) begin
          chip                   = 9'(track_step[WORD]) * 9'd16 + 9'(lane_tap[WORD][lane]);
          first_visit            = lane_tap[WORD][lane] < 5'd16 || chip >= 9'd352;
          word_address           = chip[8:1];
          word_antenna           = lane_antenna[WORD][lane];
          word_half_map[chip[0]] = 1'b1;
          word_old_map[chip[0]]  = !first_visit;

          // Constant selects, as for the chip-product addresses
          if (chip[0]) begin
            word_lane_map[5:3] = 3'(lane);
          end else begin
            word_lane_map[2:0] = 3'(lane);
          end
          if (!first_visit) begin
            word_read_needed = 1'b1;
          end
        end
      end
    end
    word_buffer_load = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (track_active[WORD] && track_cycle[WORD] == 5'(lane) && lane_used[WORD][lane]) begin
        word_buffer_load = 1'b1;
      end
    end
    word_buffer_lane = track_cycle[WORD][2:0];
  end

  // ---------------------------------------------------------------
  // Accumulation track: product-vector read-modify-write
  // ---------------------------------------------------------------

  // Command bits: 0 request, 1 first block, 2 last block, 3 initial pass,
  // 4 high half valid, 5 last word of the pass
  logic [5:0] accum_now;
  logic [7:0] accum_address;

  always_comb begin
    logic last_block;
    last_block    = track_block[ACCUM] == 4'(BLOCKS - 1);
    accum_address = 8'(track_step[ACCUM] * half_codes) + 8'(track_cycle[ACCUM][4:1]);
    accum_now[0]  = track_active[ACCUM] && !track_cycle[ACCUM][0] && track_cycle[ACCUM][4:1] < 4'(half_codes);
    accum_now[1]  = track_block[ACCUM] == '0;
    accum_now[2]  = last_block;
    accum_now[3]  = track_kind[ACCUM] == INITIAL;
    accum_now[4]  = {track_cycle[ACCUM][4:1], 1'b1} < codes;
    accum_now[5]  = last_block && track_step[ACCUM] == 5'd21 && track_cycle[ACCUM][4:1] == 4'(half_codes - 4'd1);
  end

  // ---------------------------------------------------------------
  // Cache reload engines, one per response bank
  // ---------------------------------------------------------------

  logic       preload;
  logic [3:0] reload_active;
  logic [2:0] reload_lane    [4];
  logic [1:0] reload_rank    [4];
  logic [3:0] reload_block   [4];
  logic       reload_parity  [4];
  logic [3:0] reload_request;
  logic [7:0] reload_address [4];
  logic       reload_clock;

  clock_gate u_reload_gate (
    .clk         (clk),
    .enable      (preload || (|reload_trigger) || (|reload_active)),
    .test_enable (test_enable),
    .gated_clock (reload_clock)
  );

  always_ff @(posedge reload_clock or negedge rst_n) begin
    if (!rst_n) begin
      reload_active <= '0;
      for (int bank = 0; bank < 4; bank++) begin
        reload_lane[bank]   <= '0;
        reload_rank[bank]   <= '0;
        reload_block[bank]  <= '0;
        reload_parity[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (reload_active[bank]) begin
          if (reload_lane[bank] == 3'(LANES - 1)) begin
            reload_lane[bank] <= '0;
            reload_rank[bank] <= reload_rank[bank] + 2'd1;
            if (3'(reload_rank[bank]) + 3'd1 >= bank_ranks[bank]) begin
              reload_active[bank] <= 1'b0;
            end
          end else begin
            reload_lane[bank] <= reload_lane[bank] + 3'd1;
          end
        end
        if ((preload || reload_trigger[bank]) && bank_ranks[bank] != '0) begin
          reload_active[bank] <= 1'b1;
          reload_lane[bank]   <= '0;
          reload_rank[bank]   <= '0;
          if (preload) begin
            reload_block[bank]  <= '0;
            reload_parity[bank] <= 1'b0;
          end else begin
            reload_block[bank]  <= track_block[LEAD] == 4'(BLOCKS - 1) ? 4'd0 : track_block[LEAD] + 4'd1;
            reload_parity[bank] <= !block_parity(track_parity[LEAD], track_block[LEAD]);
          end
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [6:0] slot;
      slot                 = 7'(reload_block[bank] * LANES) + 7'(reload_lane[bank]);
      reload_request[bank] = reload_active[bank] && slot_used(slot);
      reload_address[bank] = 8'(reload_rank[bank] * 62) + 8'(slot);
    end
  end

  assign resp_read      = reload_request;
  assign resp_read_addr = {reload_address[3], reload_address[2], reload_address[1], reload_address[0]};

  // Loads reach the coefficient bus with their read data, three cycles on
  logic [23:0] reload_tag [2];
  logic [23:0] reload_tag_now;
  logic        coef_clock;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      reload_tag_now[20 + bank]          = reload_request[bank];
      reload_tag_now[8 + 3 * bank +: 3]  = reload_lane[bank];
      reload_tag_now[2 * bank +: 2]      = cache_halves ? {reload_parity[bank], reload_rank[bank][0]} : reload_rank[bank];
    end
  end

  clock_gate u_coef_gate (
    .clk         (clk),
    .enable      ((|reload_request) || (|reload_tag[0][23:20]) || (|reload_tag[1][23:20]) || (|coef_valid)),
    .test_enable (test_enable),
    .gated_clock (coef_clock)
  );

  always_ff @(posedge coef_clock or negedge rst_n) begin
    if (!rst_n) begin
      reload_tag[0] <= '0;
      reload_tag[1] <= '0;
      coef_valid    <= '0;
      coef_lane     <= '0;
      coef_quarter  <= '0;
    end else begin
      reload_tag[0] <= reload_tag_now;
      reload_tag[1] <= reload_tag[0];
      coef_valid    <= reload_tag[1][23:20];
      coef_lane     <= reload_tag[1][19:8];
      coef_quarter  <= reload_tag[1][7:0];
    end
  end

  always_ff @(posedge coef_clock) begin
    coef_data <= resp_read_data;
  end

  logic       residual_reading;
  logic       residual_phase;
  logic [7:0] residual_read_word;
  logic [3:0] residual_pair;
  logic [5:0] residual_pipe;
  logic [7:0] residual_write_word;
  logic [7:0] residual_words;
  logic       residual_read;
  logic       residual_high_valid;
  logic       residual_final;

  logic       output_issuing;
  logic [3:0] output_rank;
  logic [4:0] output_symbol;
  logic [3:0] output_credit;
  logic       output_issue;
  logic [7:0] output_address;
  logic       output_last;
  logic       counter_clock;

  // ---------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------

  // The step-size requests leave with the sums, straight from their
  // registers, because every cycle after delta counts in the turnaround.
  assign step_rho_valid      = sum_done && (state == INITIAL_PASS || state == RESIDUAL_PASS);
  assign step_rho            = sum_value[39:0];
  assign step_rho_exponent   = state == INITIAL_PASS ? 10'(2 * initial_shift) : {exponent_a[8:0], 1'b0};
  assign step_delta_valid    = sum_done && state == ADJOINT_PASS;
  assign step_delta          = sum_value[40:0];
  assign step_delta_exponent = p_term[9:0] + q_term[9:0];

  logic output_started;

  // Events of the sequence
  logic preload_done;
  logic rho_done;
  logic beta_done;
  logic forward_done;
  logic x_ready;
  logic exponent_go;
  logic delta_done;
  logic alpha_done;
  logic output_ready;
  logic output_begin;
  logic output_end;
  logic drained;
  logic state_event;
  logic pulse_active;
  logic timer_load;
  logic term_load;
  logic timer_clock;
  logic term_clock;

  assign preload_done = state == PRELOAD && timer == '0;
  assign rho_done     = (state == INITIAL_PASS || state == RESIDUAL_PASS) && sum_done;
  assign beta_done    = state == BETA_WAIT && timer == '0;
  assign forward_done = state == FORWARD_PASS && timer == '0;
  assign x_ready      = state == ADJOINT_PASS && timer == 16'd3;
  assign exponent_go  = state == ADJOINT_PASS && timer == 16'd1;
  assign delta_done   = state == ADJOINT_PASS && sum_done;
  assign alpha_done   = state == ALPHA_WAIT && timer == '0;
  assign output_ready = state == OUTPUT_WAIT && timer == '0;
  assign output_begin = state == OUTPUT_PASS && timer == '0 && !output_started;
  assign output_end   = state == OUTPUT_PASS && output_started && !output_go && !output_issuing;
  assign drained      = state == DRAIN && !busy_held;

  assign state_event  = field_start || setup || preload_done || rho_done || beta_done || forward_done || exponent_go
                     || delta_done || alpha_done || output_ready || output_begin || output_end || drained
                     || state > DRAIN;
  assign pulse_active = start_pass || preload || residual_go || output_go || step_field_start || prepare
                     || prepare_lane_b || sum_clear || tracker_clear != '0 || exponent_start
                     || prepare_line != '0 || prepare_line_b != '0;
  assign timer_load   = setup || rho_done || beta_done || forward_done || delta_done || output_ready;
  assign term_load    = setup || preload_done || rho_done || beta_done || forward_done || x_ready || delta_done
                     || exponent_stage[3];

  // State, pass starts and one-cycle commands
  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_event || pulse_active || busy != busy_held),
    .test_enable (test_enable),
    .gated_clock (state_clock)
  );

  always_ff @(posedge state_clock or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      iteration         <= '0;
      busy_held         <= 1'b0;
      start_pass        <= 1'b0;
      start_kind        <= INITIAL;
      pass_parity       <= 1'b0;
      residual_go       <= 1'b0;
      output_go         <= 1'b0;
      output_started    <= 1'b0;
      prepare_line      <= '0;
      prepare_line_b    <= '0;
      prepare_line_mode <= FUSED;
      preload           <= 1'b0;
      exponent_start    <= 1'b0;
      step_field_start  <= 1'b0;
      prepare           <= 1'b0;
      prepare_lane_b    <= 1'b0;
      prepare_mode      <= FUSED;
      sum_clear         <= 1'b0;
      tracker_clear     <= '0;
    end else begin
      busy_held        <= busy;
      start_pass       <= 1'b0;
      preload          <= 1'b0;
      residual_go      <= 1'b0;
      output_go        <= 1'b0;
      step_field_start <= 1'b0;
      prepare          <= 1'b0;
      prepare_lane_b   <= 1'b0;
      sum_clear        <= 1'b0;
      tracker_clear    <= '0;
      exponent_start   <= 1'b0;
      prepare_line     <= {prepare_line[3:0], 1'b0};
      prepare_line_b   <= {prepare_line_b[3:0], 1'b0};

      if (start_pass) begin
        pass_parity <= start_kind == INITIAL ? BLOCKS[0] : pass_parity ^ BLOCKS[0];
      end

      // Aligned-add parameters are prepared as the scalar reaches its
      // register; x' of the fused update goes a cycle ahead of p'.
      if (prepare_line[4]) begin
        prepare      <= 1'b1;
        prepare_mode <= prepare_line_mode;
      end
      if (prepare_line_b[4]) begin
        prepare        <= 1'b1;
        prepare_lane_b <= 1'b1;
        prepare_mode   <= FUSED;
      end

      case (state)
        IDLE: begin
          if (field_start) begin
            state <= SETUP;
          end
        end

        // Field parameters are settled; clear the scalars and trackers
        SETUP: begin
          state            <= PRELOAD;
          preload          <= 1'b1;
          step_field_start <= 1'b1;
          iteration        <= '0;
          tracker_clear    <= 5'b10001;
          sum_clear        <= 1'b1;
        end

        PRELOAD: begin
          if (timer == '0) begin
            state      <= INITIAL_PASS;
            start_pass <= 1'b1;
            start_kind <= INITIAL;
          end
        end

        // rho is known with its sum; beta follows in the step-size unit
        INITIAL_PASS, RESIDUAL_PASS: begin
          if (sum_done) begin
            state <= rho_zero ? OUTPUT_WAIT : BETA_WAIT;
          end
        end

        // The forward pass starts so that its first multiply meets beta
        // in the register of the step-size unit.
        BETA_WAIT: begin
          if (timer == '0) begin
            state             <= FORWARD_PASS;
            start_pass        <= 1'b1;
            start_kind        <= FORWARD;
            iteration         <= iteration + 4'd1;
            tracker_clear     <= 5'b00101;
            prepare_line      <= 5'b00100;
            prepare_line_b    <= 5'b01000;
            prepare_line_mode <= FUSED;
          end
        end

        FORWARD_PASS: begin
          if (timer == '0) begin
            state         <= ADJOINT_PASS;
            start_pass    <= 1'b1;
            start_kind    <= ADJOINT;
            sum_clear     <= 1'b1;
            tracker_clear <= 5'b01000;
          end
        end

        // The adjoint shift waits for the last chip-product word
        ADJOINT_PASS: begin
          if (timer == 16'd1) begin
            exponent_start <= 1'b1;
          end
          if (sum_done) begin
            state <= delta_zero || iteration == cap ? OUTPUT_WAIT : ALPHA_WAIT;
          end
        end

        // The residual reads start one cycle before alpha is in its register
        ALPHA_WAIT: begin
          if (timer == '0) begin
            state             <= RESIDUAL_PASS;
            residual_go       <= 1'b1;
            sum_clear         <= 1'b1;
            tracker_clear     <= 5'b00010;
            prepare_line      <= 5'b00100;
            prepare_line_mode <= RESIDUAL;
          end
        end

        OUTPUT_WAIT: begin
          if (timer == '0) begin
            state          <= OUTPUT_PASS;
            prepare        <= 1'b1;
            prepare_mode   <= OUTPUT;
            output_started <= 1'b0;
          end
        end

        OUTPUT_PASS: begin
          if (timer == '0 && !output_started) begin
            output_started <= 1'b1;
            output_go      <= 1'b1;
          end
          if (output_started && !output_go && !output_issuing) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (!busy_held) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Timer of the waits and of the forward pass
  clock_gate u_timer_gate (
    .clk         (clk),
    .enable      (timer != '0 || timer_load),
    .test_enable (test_enable),
    .gated_clock (timer_clock)
  );

  always_ff @(posedge timer_clock or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
    end else begin
      if (timer != '0) begin
        timer <= timer - 16'd1;
      end
      if (setup) begin
        timer <= preload_wait;
      end
      if (rho_done) begin
        timer <= rho_zero ? 16'd1 : 16'(BETA_LATENCY - 5);
      end
      if (beta_done) begin
        timer <= forward_to_adjoint;
      end
      if (forward_done) begin
        timer <= 16'(7 + LANES + LEVELS);
      end
      if (delta_done) begin
        timer <= delta_zero || iteration == cap ? 16'(ALPHA_LATENCY - 2) : 16'(ALPHA_LATENCY - 5);
      end
      if (output_ready) begin
        timer <= 16'd3;
      end
    end
  end

  // Bound descriptors and shifts, loaded at the events that set them
  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (term_load),
    .test_enable (test_enable),
    .gated_clock (term_clock)
  );

  always_ff @(posedge term_clock or negedge rst_n) begin
    if (!rst_n) begin
      x_term       <= '0;
      r_term       <= '0;
      p_term       <= '0;
      q_term       <= '0;
      exponent_u   <= '0;
      round_amount <= '0;
      sigma_amount <= '0;
    end else begin
      if (exponent_stage[3]) begin
        round_amount <= clamp_amount(q_exponent - 12'(exponent_u));
        sigma_amount <= clamp_amount(q_exponent - 12'(signed'(sigma_exponent)) - 12'(signed'(p_term[9:0])));
        q_term[9:0]  <= 10'(q_exponent);
      end
      if (setup) begin
        x_term <= '0;
      end
      if (preload_done) begin
        round_amount <= initial_shift;
      end
      if (rho_done) begin
        if (state == INITIAL_PASS) begin
          r_term <= term(bound_held_nonzero, tracker_bound, 10'(initial_shift));
          p_term <= term(bound_held_nonzero, tracker_bound, 10'(initial_shift));
        end else begin
          r_term <= term(bound_held_nonzero, tracker_bound, exponent_a);
        end
      end
      if (beta_done) begin
        round_amount <= forward_shift;
      end
      if (forward_done) begin
        p_term     <= term(bound_held_nonzero, tracker_bound, exponent_a);
        exponent_u <= exponent_a + 10'(forward_shift);
      end
      if (x_ready) begin
        x_term <= term(bound_held_nonzero, tracker_bound, exponent_b);
      end
      if (delta_done) begin
        q_term[23:10] <= {bound_held_nonzero, tracker_bound};
      end
    end
  end

  // ---------------------------------------------------------------
  // Residual and output counters
  // ---------------------------------------------------------------

  assign residual_words      = 8'(22 * int'(half_codes));
  assign residual_read       = residual_reading && !residual_phase;
  assign residual_high_valid = !(codes[0] && residual_pair == half_codes - 4'd1);
  assign residual_final      = residual_read_word == residual_words - 8'd1;
  assign output_issue        = output_issuing && output_credit < 4'd4;
  assign output_address      = 8'(output_symbol * half_codes) + 8'(output_rank[3:1]);
  assign output_last         = 5'(output_rank) == codes - 5'd1 && output_symbol == 5'd21;

  clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (residual_go || residual_reading || (|residual_pipe) || output_go || output_issuing
                  || output_credit != '0),
    .test_enable (test_enable),
    .gated_clock (counter_clock)
  );

  always_ff @(posedge counter_clock or negedge rst_n) begin
    if (!rst_n) begin
      residual_reading    <= 1'b0;
      residual_phase      <= 1'b0;
      residual_read_word  <= '0;
      residual_pair       <= '0;
      residual_pipe       <= '0;
      residual_write_word <= '0;
      output_issuing      <= 1'b0;
      output_rank         <= '0;
      output_symbol       <= '0;
      output_credit       <= '0;
    end else begin
      if (residual_go) begin
        residual_reading    <= 1'b1;
        residual_phase      <= 1'b0;
        residual_read_word  <= '0;
        residual_pair       <= '0;
        residual_write_word <= '0;
      end else if (residual_reading) begin
        residual_phase <= !residual_phase;
        if (residual_phase) begin
          residual_read_word <= residual_read_word + 8'd1;
          residual_pair      <= residual_pair == half_codes - 4'd1 ? 4'd0 : residual_pair + 4'd1;
          if (residual_read_word == residual_words - 8'd1) begin
            residual_reading <= 1'b0;
          end
        end
      end

      // Each word is written six cycles after its q is read
      residual_pipe <= {residual_pipe[4:0], residual_read};
      if (residual_pipe[5] && !residual_go) begin
        residual_write_word <= residual_write_word + 8'd1;
      end

      if (output_go) begin
        output_issuing <= 1'b1;
        output_rank    <= '0;
        output_symbol  <= '0;
      end else if (output_issue) begin
        if (output_symbol == 5'd21) begin
          output_symbol <= '0;
          output_rank   <= output_rank + 4'd1;
          if (5'(output_rank) + 5'd1 == codes) begin
            output_issuing <= 1'b0;
          end
        end else begin
          output_symbol <= output_symbol + 5'd1;
        end
      end
      output_credit <= output_credit + 4'(output_issue) - 4'(symbol_pop);
    end
  end

  // ---------------------------------------------------------------
  // Delay lines
  // ---------------------------------------------------------------

  logic [5:0]       accum_command [7];
  logic [7:0]       accum_command_address [7];
  logic [2:0]       word_command [3];
  logic [7:0]       word_command_address [3];
  logic [9:0]       word_command_map [3];
  logic [3:0]       chip_command [2];
  logic [LANES-1:0] capture_command [3];
  logic [2:0]       lead_command [2];
  logic [2:0]       residual_command [2];
  logic [6:0]       output_command [2];
  logic             fused_pending;
  logic [7:0]       fused_pending_address;
  logic [6:0]       accum_valid;
  logic [2:0]       word_valid;
  logic             adjoint_line_clock;
  logic             forward_line_clock;
  logic             output_line_clock;
  logic             fused_clock;

  // Request bits shift while one of them is in flight. Each line has its
  // own gate, since the passes use different lines.
  clock_gate u_adjoint_line_gate (
    .clk         (clk),
    .enable      (accum_now[0] || accum_valid != '0 || chip_request || chip_command[0][3] || chip_command[1][3]
                  || capture_command[0] != '0 || capture_command[1] != '0 || capture_command[2] != '0),
    .test_enable (test_enable),
    .gated_clock (adjoint_line_clock)
  );

  always_ff @(posedge adjoint_line_clock or negedge rst_n) begin
    if (!rst_n) begin
      accum_valid <= '0;
      for (int i = 0; i < 2; i++) begin
        chip_command[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        capture_command[i] <= '0;
      end
    end else begin
      accum_valid     <= {accum_valid[5:0], accum_now[0]};
      chip_command[0] <= {chip_request, chip_rx, chip_macro, chip_odd};
      chip_command[1] <= chip_command[0];
      for (int lane = 0; lane < LANES; lane++) begin
        capture_command[0][lane] <= chip_request && chip_lane == 3'(lane);
      end
      capture_command[1] <= capture_command[0];
      capture_command[2] <= capture_command[1];
    end
  end

  clock_gate u_forward_line_gate (
    .clk         (clk),
    .enable      (word_request || word_valid != '0 || lead_pair || lead_command[0][2] || lead_command[1][2]
                  || fused_write || fused_pending),
    .test_enable (test_enable),
    .gated_clock (forward_line_clock)
  );

  always_ff @(posedge forward_line_clock or negedge rst_n) begin
    if (!rst_n) begin
      word_valid    <= '0;
      fused_pending <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        lead_command[i] <= '0;
      end
    end else begin
      word_valid      <= {word_valid[1:0], word_request};
      lead_command[0] <= {lead_pair, lead_fused, lead_high_valid};
      lead_command[1] <= lead_command[0];
      fused_pending   <= fused_write;
    end
  end

  clock_gate u_output_line_gate (
    .clk         (clk),
    .enable      (residual_read || residual_command[0][2] || residual_command[1][2]
                  || output_issue || output_command[0][6] || output_command[1][6]),
    .test_enable (test_enable),
    .gated_clock (output_line_clock)
  );

  always_ff @(posedge output_line_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        residual_command[i] <= '0;
        output_command[i]   <= '0;
      end
    end else begin
      residual_command[0] <= {residual_read, residual_high_valid, residual_final};
      residual_command[1] <= residual_command[0];
      output_command[0]   <= {output_issue, output_rank[0], rank_code[output_rank], output_last};
      output_command[1]   <= output_command[0];
    end
  end

  // Address and qualifier bits of a stage load only with its request, as
  // every use of them is qualified by the request bit.
  logic [5:0] accum_source [7];
  logic [7:0] accum_source_address [7];
  logic [2:0] word_source [3];
  logic [7:0] word_source_address [3];
  logic [9:0] word_source_map [3];

  always_comb begin
    accum_source[0]         = accum_now;
    accum_source_address[0] = accum_address;
    for (int i = 1; i < 7; i++) begin
      accum_source[i]         = accum_command[i-1];
      accum_source_address[i] = accum_command_address[i-1];
    end
    word_source[0]         = {word_antenna, word_read_needed, word_request};
    word_source_address[0] = word_address;
    word_source_map[0]     = {word_lane_map, word_half_map, word_old_map};
    for (int i = 1; i < 3; i++) begin
      word_source[i]         = word_command[i-1];
      word_source_address[i] = word_command_address[i-1];
      word_source_map[i]     = word_command_map[i-1];
    end
  end

  for (genvar i = 0; i < 7; i++) begin : accum_stages
    logic       stage_clock;
    logic [4:0] flags;
    logic [7:0] address;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (accum_source[i][0]),
      .test_enable (test_enable),
      .gated_clock (stage_clock)
    );

    always_ff @(posedge stage_clock or negedge rst_n) begin
      if (!rst_n) begin
        flags   <= '0;
        address <= '0;
      end else begin
        flags   <= accum_source[i][5:1];
        address <= accum_source_address[i];
      end
    end

    assign accum_command[i]         = {flags, accum_valid[i]};
    assign accum_command_address[i] = address;
  end

  for (genvar i = 0; i < 3; i++) begin : word_stages
    logic       stage_clock;
    logic [1:0] flags;
    logic [7:0] address;
    logic [9:0] map;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_source[i][0]),
      .test_enable (test_enable),
      .gated_clock (stage_clock)
    );

    always_ff @(posedge stage_clock or negedge rst_n) begin
      if (!rst_n) begin
        flags   <= '0;
        address <= '0;
        map     <= '0;
      end else begin
        flags   <= word_source[i][2:1];
        address <= word_source_address[i];
        map     <= word_source_map[i];
      end
    end

    assign word_command[i]         = {flags, word_valid[i]};
    assign word_command_address[i] = address;
    assign word_command_map[i]     = map;
  end

  clock_gate u_fused_gate (
    .clk         (clk),
    .enable      (fused_write),
    .test_enable (test_enable),
    .gated_clock (fused_clock)
  );

  always_ff @(posedge fused_clock or negedge rst_n) begin
    if (!rst_n) begin
      fused_pending_address <= '0;
    end else begin
      fused_pending_address <= fused_address;
    end
  end

  // ---------------------------------------------------------------
  // Memory requests
  // ---------------------------------------------------------------

  localparam int X = 0;
  localparam int R = 1;
  localparam int P = 2;
  localparam int Q = 3;

  // Every request source of a macro is listed here; the assertions check
  // that the schedule never lets two of them meet in one cycle.
  logic [3:0] vec_read;
  logic [3:0] vec_write;
  logic [7:0] vec_address [4];
  logic [3:0] vec_requests [4];

  always_comb begin
    logic [5:0] sigma_command;
    logic [5:0] old_command;
    logic [5:0] delta_command;
    logic [5:0] write_command;
    sigma_command = accum_now;
    old_command   = accum_command[1];
    delta_command = accum_command[4];
    write_command = accum_command[6];
    vec_read      = '0;
    vec_write     = '0;
    for (int i = 0; i < 4; i++) begin
      vec_address[i]  = '0;
      vec_requests[i] = '0;
    end

    // Forward pass: p, r and x of the fused block, p elsewhere
    if (lead_pair) begin
      if (lead_fused) begin
        vec_read[R] = need_r;
        vec_read[X] = need_x;
        vec_read[P] = need_p;
      end else begin
        vec_read[P] = 1'b1;
      end
      vec_address[R] = lead_address;
      vec_address[X] = lead_address;
      vec_address[P] = lead_address;
      vec_requests[P][0] = vec_read[P];
    end
    if (fused_pending) begin
      vec_write[P]       = 1'b1;
      vec_write[X]       = 1'b1;
      vec_address[P]     = fused_pending_address;
      vec_address[X]     = fused_pending_address;
      vec_requests[P][1] = 1'b1;
      vec_requests[X][1] = 1'b1;
    end

    // Adjoint and initial passes
    if (sigma_command[0] && !sigma_command[3] && sigma_command[2] && sigma16 != '0) begin
      vec_read[P]        = 1'b1;
      vec_address[P]     = accum_address;
      vec_requests[P][2] = 1'b1;
    end
    if (old_command[0] && !old_command[1]) begin
      vec_read[old_command[3] ? R : Q]           = 1'b1;
      vec_address[old_command[3] ? R : Q]        = accum_command_address[1];
      vec_requests[old_command[3] ? R : Q][2]    = 1'b1;
    end
    if (delta_command[0] && !delta_command[3] && delta_command[2]) begin
      vec_read[P]        = 1'b1;
      vec_address[P]     = accum_command_address[4];
      vec_requests[P][3] = 1'b1;
    end
    if (write_command[0]) begin
      vec_write[write_command[3] ? R : Q]        = 1'b1;
      vec_address[write_command[3] ? R : Q]      = accum_command_address[6];
      vec_requests[write_command[3] ? R : Q][3]  = 1'b1;
      if (write_command[3] && write_command[2]) begin
        vec_write[P]       = 1'b1;
        vec_address[P]     = accum_command_address[6];
        vec_requests[P][1] = 1'b1;
      end
    end

    // Residual pass: q, then r a cycle later, then the new r
    if (residual_reading) begin
      if (!residual_phase) begin
        vec_read[Q]        = q_any;
        vec_address[Q]     = residual_read_word;
        vec_requests[Q][0] = q_any;
      end else begin
        vec_read[R]        = r_any;
        vec_address[R]     = residual_read_word;
        vec_requests[R][0] = r_any;
      end
    end
    if (residual_pipe[5]) begin
      vec_write[R]       = 1'b1;
      vec_address[R]     = residual_write_word;
      vec_requests[R][1] = 1'b1;
    end

    // Output pass
    if (output_issue) begin
      vec_read[X]        = use_vector;
      vec_read[P]        = use_product;
      vec_address[X]     = output_address;
      vec_address[P]     = output_address;
      vec_requests[X][0] = use_vector;
      vec_requests[P][0] = vec_requests[P][0] | use_product;
    end
  end

  assign need_r = r_any;
  assign need_x = x_any;
  assign need_p = p_any && iteration > 4'd1;
  assign r_any  = r_term[23];
  assign x_any  = x_term[23];
  assign p_any  = p_term[23];
  assign q_any  = q_term[23];

  // The adder tree of the inner-product unit and its rounding take
  // LEVELS + 1 cycles, so they run only in the LEVELS + 1 cycles before a
  // rounded sum is taken: a symbol sum of an initial or adjoint pass
  // (sum_add) or a lane sum of a forward pass (buffer_load). The word
  // track's lookahead is up to LEVELS cycles wider than needed.
  logic word_near;

  assign word_near   = (track_active[WORD] && (track_cycle[WORD] < 5'(LANES)
                        || 6'(track_cycle[WORD]) + 6'(LEVELS) >= 6'(track_length[WORD])))
                    || (track_armed[WORD] && track_countdown[WORD] <= 6'(LEVELS - 1));
  assign pass_active = accum_valid[5:4-LEVELS] != '0 || word_near;

  // ---------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------

  // Enables and one-cycle commands, in three groups that each load only
  // when one of their bits changes
  logic [1:0]         chprod_men_next;
  logic [1:0]         chprod_wen_next;
  logic               engine_start_next;
  logic               sum_add_next;
  logic [13:0]        memory_next;
  logic [13:0]        memory_now;
  logic [4+2*LANES:0] bus_next;
  logic [4+2*LANES:0] bus_now;
  logic [8:0]         command_next;
  logic [8:0]         command_now;
  logic               memory_clock;
  logic               bus_clock;
  logic               command_clock;

  always_comb begin
    chprod_men_next = '0;
    chprod_wen_next = '0;
    for (int macro = 0; macro < 2; macro++) begin
      if (chip_request && !chip_rx && chip_macro == 1'(macro)) begin
        chprod_men_next[macro] = 1'b1;
      end
      if (word_request && word_read_needed && word_antenna == 1'(macro)) begin
        chprod_men_next[macro] = 1'b1;
      end
      if (word_command[2][0] && word_command[2][2] == 1'(macro)) begin
        chprod_men_next[macro] = 1'b1;
        chprod_wen_next[macro] = 1'b1;
      end
    end
  end

  assign engine_start_next = lead_command[1][2] || residual_command[1][2] || output_command[1][6];
  assign sum_add_next      = accum_command[4][0] || accum_command[5][0];

  // Memory enables and received chips
  assign memory_next = {vec_read | vec_write, vec_write, chprod_men_next, chprod_wen_next,
                        chip_request && chip_rx, chip_rx && chip_last};
  assign memory_now  = {vec_men, vec_wen, chprod_men, chprod_wen, rx_read, chips_release};

  clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (memory_next != memory_now),
    .test_enable (test_enable),
    .gated_clock (memory_clock)
  );

  always_ff @(posedge memory_clock or negedge rst_n) begin
    if (!rst_n) begin
      {vec_men, vec_wen, chprod_men, chprod_wen, rx_read, chips_release} <= '0;
    end else begin
      {vec_men, vec_wen, chprod_men, chprod_wen, rx_read, chips_release} <= memory_next;
    end
  end

  // Lane bus
  assign bus_next = {bus_mac,
                     bus_mac && track_cycle[BUS] == '0,
                     bus_mac && track_cycle[BUS] == codes - 5'd1,
                     bus_mac && bus_adjoint_kind && track_cycle[BUS] == '0,
                     bus_mac && bus_adjoint_kind,
                     capture_command[2],
                     bus_lanes_present};
  assign bus_now  = {bus_valid, bus_first, bus_last, bus_advance, bus_adjoint, bus_capture, bus_present};

  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_next != bus_now),
    .test_enable (test_enable),
    .gated_clock (bus_clock)
  );

  always_ff @(posedge bus_clock or negedge rst_n) begin
    if (!rst_n) begin
      {bus_valid, bus_first, bus_last, bus_advance, bus_adjoint, bus_capture, bus_present} <= '0;
    end else begin
      {bus_valid, bus_first, bus_last, bus_advance, bus_adjoint, bus_capture, bus_present} <= bus_next;
    end
  end

  // Chip select, engine and inner-product commands, in the cycle of the read data
  assign command_next = {chip_command[1][3],
                         engine_start_next,
                         accum_command[6][0] && accum_command[6][3],
                         accum_command[1][0] && !accum_command[1][3] && accum_command[1][2] && sigma16 != '0,
                         word_buffer_load,
                         word_command[1][0],
                         sum_add_next,
                         accum_command[3][0] && !accum_command[3][3] && accum_command[3][2] && sigma16 != '0,
                         accum_command[6][0] && accum_command[6][2]};
  assign command_now  = {chip_load, engine_start, engine_from_products, engine_sigma, buffer_load, word_add, sum_add,
                         sigma_load, delta_load};

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_next != command_now),
    .test_enable (test_enable),
    .gated_clock (command_clock)
  );

  always_ff @(posedge command_clock or negedge rst_n) begin
    if (!rst_n) begin
      {chip_load, engine_start, engine_from_products, engine_sigma, buffer_load, word_add, sum_add,
       sigma_load, delta_load} <= '0;
    end else begin
      {chip_load, engine_start, engine_from_products, engine_sigma, buffer_load, word_add, sum_add,
       sigma_load, delta_load} <= command_next;
    end
  end

  // The addresses and qualifiers below keep their last value between
  // commands. The memories and units read them only with their command
  // (enable, start, add or load), so they load only with it.

  // Vector memory addresses
  for (genvar i = 0; i < 4; i++) begin : vec_address_regs
    logic       address_clock;
    logic [7:0] address;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (vec_read[i] || vec_write[i]),
      .test_enable (test_enable),
      .gated_clock (address_clock)
    );

    always_ff @(posedge address_clock or negedge rst_n) begin
      if (!rst_n) begin
        address <= '0;
      end else begin
        address <= vec_address[i];
      end
    end

    assign vec_addr[8 * i +: 8] = address;
  end

  // Chip-product addresses: chips of the adjoint pass, words of the forward
  // pass. Fields are written through constant selects per macro. A netlist
  // writes a part-select at a signal offset as a select with a negative
  // base, which Verilator wraps instead of reading as x.
  logic chprod_clock;

  clock_gate u_chprod_gate (
    .clk         (clk),
    .enable      (chprod_men_next != '0),
    .test_enable (test_enable),
    .gated_clock (chprod_clock)
  );

  always_ff @(posedge chprod_clock or negedge rst_n) begin
    if (!rst_n) begin
      chprod_addr <= '0;
    end else begin
      for (int macro = 0; macro < 2; macro++) begin
        if (chip_request && !chip_rx && chip_macro == 1'(macro)) begin
          chprod_addr[8 * macro +: 8] <= chip_word;
        end
        if (word_request && word_read_needed && word_antenna == 1'(macro)) begin
          chprod_addr[8 * macro +: 8] <= word_address;
        end
        if (word_command[2][0] && word_command[2][2] == 1'(macro)) begin
          chprod_addr[8 * macro +: 8] <= word_command_address[2];
        end
      end
    end
  end

  // Chip-product write masks
  for (genvar i = 0; i < 2; i++) begin : chprod_mask_regs
    logic        mask_clock;
    logic [63:0] write_mask;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (chprod_wen_next[i]),
      .test_enable (test_enable),
      .gated_clock (mask_clock)
    );

    always_ff @(posedge mask_clock or negedge rst_n) begin
      if (!rst_n) begin
        write_mask <= '0;
      end else begin
        write_mask <= chprod_wen_next[i] ? {{32{word_command_map[2][3]}}, {32{word_command_map[2][2]}}} : '0;
      end
    end

    assign chprod_wmask[64 * i +: 64] = write_mask;
  end

  // Received chips
  logic rx_clock;

  clock_gate u_rx_gate (
    .clk         (clk),
    .enable      (chip_request && chip_rx),
    .test_enable (test_enable),
    .gated_clock (rx_clock)
  );

  always_ff @(posedge rx_clock or negedge rst_n) begin
    if (!rst_n) begin
      rx_buffer <= 1'b0;
      rx_addr   <= '0;
    end else begin
      rx_buffer <= buffer;
      rx_addr   <= chip_word;
    end
  end

  // Rank entry of the lane bus
  logic entry_clock;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (bus_mac),
    .test_enable (test_enable),
    .gated_clock (entry_clock)
  );

  always_ff @(posedge entry_clock or negedge rst_n) begin
    if (!rst_n) begin
      bus_entry <= '0;
    end else begin
      bus_entry <= bus_rank_entry;
    end
  end

  // Engine qualifiers, loaded at a start that changes one of them
  logic [1:0] engine_mode_next;
  logic [9:0] engine_next;
  logic [9:0] engine_now;
  logic       engine_clock;

  assign engine_mode_next = lead_command[1][2] ? (lead_command[1][1] ? FUSED : PLAIN)
                          : residual_command[1][2] ? RESIDUAL : OUTPUT;
  assign engine_next      = {engine_mode_next,
                             lead_command[1][2] ? lead_command[1][0] : residual_command[1][1],
                             residual_command[1][2] && residual_command[1][0],
                             output_command[1][5:0]};
  assign engine_now       = {engine_mode, engine_high_valid, engine_final, engine_half, engine_code, engine_last};

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_start_next && engine_next != engine_now),
    .test_enable (test_enable),
    .gated_clock (engine_clock)
  );

  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      {engine_mode, engine_high_valid, engine_final, engine_half, engine_code, engine_last} <= {FUSED, 8'd0};
    end else begin
      {engine_mode, engine_high_valid, engine_final, engine_half, engine_code, engine_last} <= engine_next;
    end
  end

  // Lane buffer and chip-product word qualifiers of the forward pass
  logic forward_clock;

  clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (word_buffer_load || word_command[1][0]),
    .test_enable (test_enable),
    .gated_clock (forward_clock)
  );

  always_ff @(posedge forward_clock or negedge rst_n) begin
    if (!rst_n) begin
      buffer_lane <= '0;
      word_lanes  <= '0;
      word_halves <= '0;
      word_old    <= '0;
      word_macro  <= 1'b0;
    end else begin
      buffer_lane <= word_buffer_lane;
      word_lanes  <= word_command_map[1][9:4];
      word_halves <= word_command_map[1][3:2];
      word_old    <= word_command_map[1][1:0];
      word_macro  <= word_command[1][2];
    end
  end

  // Chip select and symbol-sum qualifiers of the adjoint and initial passes
  logic adjoint_clock;

  clock_gate u_adjoint_gate (
    .clk         (clk),
    .enable      (chip_command[1][3] || sum_add_next),
    .test_enable (test_enable),
    .gated_clock (adjoint_clock)
  );

  always_ff @(posedge adjoint_clock or negedge rst_n) begin
    if (!rst_n) begin
      chip_from_rx   <= 1'b0;
      chip_antenna   <= 1'b0;
      chip_half      <= 1'b0;
      sum_half       <= 1'b0;
      sum_kind       <= '0;
      sum_high_valid <= 1'b0;
      sum_final      <= 1'b0;
    end else begin
      chip_from_rx   <= chip_command[1][2];
      chip_antenna   <= chip_command[1][1];
      chip_half      <= chip_command[1][0];
      sum_half       <= accum_command[5][0];
      sum_kind       <= accum_command[5][0] ? accum_command[5][3:1] : accum_command[4][3:1];
      sum_high_valid <= accum_command[5][0] ? accum_command[5][4] : accum_command[4][4];
      sum_final      <= accum_command[5][5];
    end
  end

  // ---------------------------------------------------------------
  // Aligned-add descriptors for the vector update unit
  // ---------------------------------------------------------------

  always_comb begin
    vector_a  = '0;
    operand_a = '0;
    vector_b  = '0;
    operand_b = '0;
    case (prepare_mode)
      FUSED: begin
        vector_a  = r_term;
        operand_a = p_term;
        vector_b  = x_term;
        operand_b = p_term;
      end
      RESIDUAL: begin
        vector_a  = r_term;
        operand_a = q_term;
      end
      default: begin
        vector_a  = x_term;
        operand_a = p_term;
      end
    endcase
  end

  assign output_shift   = exponent_a + 10'(scale);
  assign sigma_mantissa = sigma16;

  // ---------------------------------------------------------------
  // Schedule checks
  // ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < 4; i++) begin
        assert ($countones(vec_requests[i]) <= 1)
          else $error("sequencer: two requests to vector memory %0d in one cycle", i);
      end
      assert (!(chip_request && !chip_rx && word_request && word_read_needed && chip_macro == word_antenna))
        else $error("sequencer: chip read meets a forward word read");
      assert (!(word_request && word_read_needed && word_command[2][0] && word_antenna == word_command[2][2]))
        else $error("sequencer: forward word read meets its own write");
      assert (!(chip_request && !chip_rx && word_command[2][0] && chip_macro == word_command[2][2]))
        else $error("sequencer: chip read meets a forward word write");
      assert (!(prepare && prepare_mode == RESIDUAL) || step_alpha_valid)
        else $error("sequencer: residual parameters prepared without alpha in its register");
      assert (!(prepare && prepare_mode == FUSED && !prepare_lane_b && iteration > 4'd1) || step_beta_valid)
        else $error("sequencer: fused parameters prepared without beta in its register");
      assert (!((step_rho_valid || step_delta_valid || step_field_start) && step_busy))
        else $error("sequencer: step-size request while the unit is busy");
      assert (!(bus_mac && bus_adjoint_kind && forward_presenting))
        else $error("sequencer: adjoint products meet forward presentations on the bus");
    end
  end

endmodule
