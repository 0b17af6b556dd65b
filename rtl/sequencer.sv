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

  // E_q follows the u tracker's bound in three register stages: the bound
  // products, their aligned sum less one, and the bit length.
  logic [2:0]         exponent_stage;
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
  logic [1:0]        armed_kind      [TRACKS];
  logic [4:0]        armed_length    [TRACKS];
  logic              armed_parity    [TRACKS];
  logic [3:0]        track_block     [TRACKS];
  logic [4:0]        track_step      [TRACKS];
  logic [4:0]        track_cycle     [TRACKS];
  logic [TRACKS-1:0] track_used;
  logic [5:0]        track_delay     [TRACKS];
  logic              track_clock;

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

  clock_gate u_track_gate (
    .clk         (clk),
    .enable      (start_pass || (|track_active) || (|track_armed)),
    .test_enable (test_enable),
    .gated_clock (track_clock)
  );

  // A track may be armed for the next pass while it still runs this one
  always_ff @(posedge track_clock or negedge rst_n) begin
    if (!rst_n) begin
      track_active <= '0;
      track_armed  <= '0;
      pass_parity  <= 1'b0;
      for (int i = 0; i < TRACKS; i++) begin
        track_countdown[i] <= '0;
        track_kind[i]      <= '0;
        track_length[i]    <= '0;
        track_parity[i]    <= '0;
        armed_kind[i]      <= '0;
        armed_length[i]    <= '0;
        armed_parity[i]    <= '0;
        track_block[i]     <= '0;
        track_step[i]      <= '0;
        track_cycle[i]     <= '0;
      end
    end else begin
      if (start_pass) begin
        pass_parity <= start_kind == INITIAL ? BLOCKS[0] : pass_parity ^ BLOCKS[0];
      end
      for (int i = 0; i < TRACKS; i++) begin
        if (track_active[i]) begin
          if (track_cycle[i] == track_length[i] - 5'd1) begin
            track_cycle[i] <= '0;
            if (track_step[i] == 5'd21) begin
              track_step[i] <= '0;
              if (track_block[i] == 4'(BLOCKS - 1)) begin
                track_active[i] <= 1'b0;
              end else begin
                track_block[i] <= track_block[i] + 4'd1;
              end
            end else begin
              track_step[i] <= track_step[i] + 5'd1;
            end
          end else begin
            track_cycle[i] <= track_cycle[i] + 5'd1;
          end
        end
        if (track_armed[i]) begin
          if (track_countdown[i] == '0) begin
            track_armed[i]  <= 1'b0;
            track_active[i] <= 1'b1;
            track_block[i]  <= '0;
            track_step[i]   <= '0;
            track_cycle[i]  <= '0;
            track_kind[i]   <= armed_kind[i];
            track_length[i] <= armed_length[i];
            track_parity[i] <= armed_parity[i];
          end else begin
            track_countdown[i] <= track_countdown[i] - 6'd1;
          end
        end
        if (start_pass && track_used[i]) begin
          track_armed[i]     <= 1'b1;
          track_countdown[i] <= track_delay[i];
          armed_kind[i]      <= start_kind;
          armed_length[i]    <= start_kind == FORWARD ? forward_step : adjoint_step;
          armed_parity[i]    <= start_kind == INITIAL ? 1'b0 : pass_parity;
        end
      end
    end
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

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state != IDLE || field_valid || busy_held || symbol_done || (|prepare_line) || (|prepare_line_b)),
    .test_enable (test_enable),
    .gated_clock (state_clock)
  );

  always_ff @(posedge state_clock or negedge rst_n) begin
    logic [5:0]         length;
    logic signed [11:0] exponent;
    if (!rst_n) begin
      state               <= IDLE;
      timer               <= '0;
      iteration           <= '0;
      busy_held           <= 1'b0;
      start_pass          <= 1'b0;
      start_kind          <= INITIAL;
      residual_go         <= 1'b0;
      output_go           <= 1'b0;
      output_started      <= 1'b0;
      prepare_line        <= '0;
      prepare_line_b      <= '0;
      prepare_line_mode   <= FUSED;
      x_term              <= '0;
      r_term              <= '0;
      p_term              <= '0;
      q_term              <= '0;
      exponent_u          <= '0;
      preload             <= 1'b0;
      initial_bound       <= '0;
      sum_shift           <= '0;
      chip_shift          <= '0;
      sigma_shift         <= '0;
      sum_bound           <= '0;
      chip_bound          <= '0;
      sigma_bound         <= '0;
      bound_held          <= '0;
      bound_held_shift    <= '0;
      bound_held_nonzero  <= 1'b0;
      initial_shift       <= '0;
      round_amount        <= '0;
      sigma_amount        <= '0;
      exponent_start      <= 1'b0;
      exponent_stage      <= '0;
      u_bound             <= '0;
      bound_u_taken       <= 1'b0;
      bound_sigma_taken   <= 1'b0;
      bound_u_mantissa    <= '0;
      bound_sigma_mantissa <= '0;
      bound_u_exponent    <= '0;
      bound_sigma_exponent <= '0;
      bound_base          <= '0;
      bound_total_less    <= '0;
      bound_any           <= 1'b0;
      step_field_start    <= 1'b0;
      prepare             <= 1'b0;
      prepare_lane_b      <= 1'b0;
      prepare_mode        <= FUSED;
      sum_clear           <= 1'b0;
      tracker_clear       <= '0;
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
      exponent_stage   <= {exponent_stage[1:0], exponent_start};
      prepare_line     <= {prepare_line[3:0], 1'b0};
      prepare_line_b   <= {prepare_line_b[3:0], 1'b0};
      if (timer != '0) begin
        timer <= timer - 16'd1;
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

      // Bounds of the field statistics and of the picked tracker
      sum_shift          <= bound_shift(sum_raw);
      chip_shift         <= bound_shift(chip_raw);
      sigma_shift        <= bound_shift(sigma_raw);
      sum_bound          <= bound_of(sum_raw, sum_shift);
      chip_bound         <= bound_of(chip_raw, chip_shift);
      sigma_bound        <= bound_of(sigma_raw, sigma_shift);
      bound_held         <= 22'(bound_source[14:0]) + 22'd1;
      bound_held_shift   <= bound_shift(22'(bound_source[14:0]) + 22'd1);
      bound_held_nonzero <= bound_source[15];

      // Initial shift: the bound of the chip and response statistics
      initial_bound <= 17'(sum_bound[12:4]) * 17'(chip_bound[12:4]);
      length        = bit_length(36'(initial_bound) - 36'd1);
      exponent      = 12'(sum_bound[3:0]) + 12'(chip_bound[3:0]) + 12'(length) - 12'sd15;
      initial_shift <= exponent > 0 ? 6'(exponent) : 6'd0;

      // E_q from the u tracker: bound, products, aligned sum, bit length
      if (exponent_start) begin
        u_bound <= tracker_bound;
      end
      if (exponent_stage[0]) begin
        bound_u_taken        <= u_nonzero;
        bound_sigma_taken    <= sigma16 != '0 && p_term[23];
        bound_u_mantissa     <= 17'(sum_bound[12:4]) * 17'(u_bound[12:4]);
        bound_sigma_mantissa <= 17'(sigma_bound[12:4]) * 17'(p_term[22:14]);
        bound_u_exponent     <= 12'(exponent_u) + 12'(sum_bound[3:0]) + 12'(u_bound[3:0]);
        bound_sigma_exponent <= 12'(signed'(sigma_exponent)) + 12'(sigma_bound[3:0])
                              + 12'(signed'(p_term[9:0])) + 12'(p_term[13:10]);
      end
      if (exponent_stage[1]) begin
        {bound_base, bound_total_less} <= bound_sum(bound_u_taken, bound_u_mantissa, bound_u_exponent,
                                                    bound_sigma_taken, bound_sigma_mantissa, bound_sigma_exponent);
        bound_any <= bound_u_taken || bound_sigma_taken;
      end
      if (exponent_stage[2]) begin
        length   = bit_length(bound_total_less);
        exponent = 12'(exponent_u);
        if (bound_any && bound_base + 12'(length) - 12'sd15 > 12'(exponent_u)) begin
          exponent = bound_base + 12'(length) - 12'sd15;
        end
        round_amount <= clamp_amount(exponent - 12'(exponent_u));
        sigma_amount <= clamp_amount(exponent - 12'(signed'(sigma_exponent)) - 12'(signed'(p_term[9:0])));
        q_term[9:0]  <= 10'(exponent);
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
          x_term           <= '0;
          tracker_clear    <= 5'b10001;
          sum_clear        <= 1'b1;
          timer            <= preload_wait;
        end

        PRELOAD: begin
          if (timer == '0) begin
            state        <= INITIAL_PASS;
            start_pass   <= 1'b1;
            start_kind   <= INITIAL;
            round_amount <= initial_shift;
          end
        end

        // rho is known with its sum; beta follows in the step-size unit
        INITIAL_PASS, RESIDUAL_PASS: begin
          if (sum_done) begin
            if (state == INITIAL_PASS) begin
              r_term <= term(bound_held_nonzero, tracker_bound, 10'(initial_shift));
              p_term <= term(bound_held_nonzero, tracker_bound, 10'(initial_shift));
            end else begin
              r_term <= term(bound_held_nonzero, tracker_bound, exponent_a);
            end
            if (rho_zero) begin
              state <= OUTPUT_WAIT;
              timer <= 16'd1;
            end else begin
              state <= BETA_WAIT;
              timer <= 16'(BETA_LATENCY - 5);
            end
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
            round_amount      <= forward_shift;
            tracker_clear     <= 5'b00101;
            prepare_line      <= 5'b00100;
            prepare_line_b    <= 5'b01000;
            prepare_line_mode <= FUSED;
            timer             <= forward_to_adjoint;
          end
        end

        FORWARD_PASS: begin
          if (timer == '0) begin
            state         <= ADJOINT_PASS;
            start_pass    <= 1'b1;
            start_kind    <= ADJOINT;
            p_term        <= term(bound_held_nonzero, tracker_bound, exponent_a);
            exponent_u    <= exponent_a + 10'(forward_shift);
            sum_clear     <= 1'b1;
            tracker_clear <= 5'b01000;
            timer         <= 16'(7 + LANES + LEVELS);
          end
        end

        // The adjoint shift waits for the last chip-product word
        ADJOINT_PASS: begin
          if (timer == 16'd3) begin
            x_term <= term(bound_held_nonzero, tracker_bound, exponent_b);
          end
          if (timer == 16'd1) begin
            exponent_start <= 1'b1;
          end
          if (sum_done) begin
            q_term[23:10] <= {bound_held_nonzero, tracker_bound};
            if (delta_zero || iteration == cap) begin
              state <= OUTPUT_WAIT;
              timer <= 16'(ALPHA_LATENCY - 2);
            end else begin
              state <= ALPHA_WAIT;
              timer <= 16'(ALPHA_LATENCY - 5);
            end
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
            timer          <= 16'd3;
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
  logic             line_clock;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (state != IDLE),
    .test_enable (test_enable),
    .gated_clock (line_clock)
  );

  always_ff @(posedge line_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 7; i++) begin
        accum_command[i]         <= '0;
        accum_command_address[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        word_command[i]         <= '0;
        word_command_address[i] <= '0;
        word_command_map[i]     <= '0;
      end
      for (int i = 0; i < 2; i++) begin
        chip_command[i]         <= '0;
        lead_command[i]         <= '0;
        residual_command[i]     <= '0;
        output_command[i]       <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        capture_command[i] <= '0;
      end
      fused_pending         <= 1'b0;
      fused_pending_address <= '0;
    end else begin
      accum_command[0]         <= accum_now;
      accum_command_address[0] <= accum_address;
      for (int i = 1; i < 7; i++) begin
        accum_command[i]         <= accum_command[i-1];
        accum_command_address[i] <= accum_command_address[i-1];
      end

      word_command[0]         <= {word_antenna, word_read_needed, word_request};
      word_command_address[0] <= word_address;
      word_command_map[0]     <= {word_lane_map, word_half_map, word_old_map};
      for (int i = 1; i < 3; i++) begin
        word_command[i]         <= word_command[i-1];
        word_command_address[i] <= word_command_address[i-1];
        word_command_map[i]     <= word_command_map[i-1];
      end

      chip_command[0] <= {chip_request, chip_rx, chip_macro, chip_odd};
      chip_command[1] <= chip_command[0];
      for (int lane = 0; lane < LANES; lane++) begin
        capture_command[0][lane] <= chip_request && chip_lane == 3'(lane);
      end
      capture_command[1] <= capture_command[0];
      capture_command[2] <= capture_command[1];

      lead_command[0]     <= {lead_pair, lead_fused, lead_high_valid};
      lead_command[1]     <= lead_command[0];
      residual_command[0] <= {residual_read, residual_high_valid, residual_final};
      residual_command[1] <= residual_command[0];
      output_command[0]   <= {output_issue, output_rank[0], rank_code[output_rank], output_last};
      output_command[1]   <= output_command[0];

      fused_pending         <= fused_write;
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

  // The adder tree and its rounding run while any track does, and for
  // the pipeline after the last one
  logic [4:0] pass_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_tail <= '0;
    end else if ((|track_active) || (|track_armed)) begin
      pass_tail <= '1;
    end else if (pass_tail != '0) begin
      pass_tail <= pass_tail - 5'd1;
    end
  end

  assign pass_active = (|track_active) || (|track_armed) || pass_tail != '0;

  // ---------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------

  logic out_clock;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (state != IDLE || (|vec_men) || (|chprod_men) || rx_read || bus_valid || (|bus_present)
                  || (|bus_capture) || buffer_load || word_add || sum_add || engine_start || engine_sigma || chip_load),
    .test_enable (test_enable),
    .gated_clock (out_clock)
  );

  always_ff @(posedge out_clock or negedge rst_n) begin
    if (!rst_n) begin
      vec_men              <= '0;
      vec_wen              <= '0;
      vec_addr             <= '0;
      chprod_men           <= '0;
      chprod_wen           <= '0;
      chprod_addr          <= '0;
      chprod_wmask         <= '0;
      rx_read              <= 1'b0;
      rx_buffer            <= 1'b0;
      rx_addr              <= '0;
      chips_release        <= 1'b0;
      bus_valid            <= 1'b0;
      bus_entry            <= '0;
      bus_first            <= 1'b0;
      bus_last             <= 1'b0;
      bus_advance          <= 1'b0;
      bus_adjoint          <= 1'b0;
      bus_capture          <= '0;
      bus_present          <= '0;
      chip_load            <= 1'b0;
      chip_from_rx         <= 1'b0;
      chip_antenna         <= 1'b0;
      chip_half            <= 1'b0;
      engine_start         <= 1'b0;
      engine_mode          <= FUSED;
      engine_half          <= 1'b0;
      engine_high_valid    <= 1'b0;
      engine_final         <= 1'b0;
      engine_code          <= '0;
      engine_last          <= 1'b0;
      engine_from_products <= 1'b0;
      engine_sigma         <= 1'b0;
      buffer_load          <= 1'b0;
      buffer_lane          <= '0;
      word_add             <= 1'b0;
      word_lanes           <= '0;
      word_halves          <= '0;
      word_old             <= '0;
      word_macro           <= 1'b0;
      sum_add              <= 1'b0;
      sum_half             <= 1'b0;
      sum_kind             <= '0;
      sum_high_valid       <= 1'b0;
      sum_final            <= 1'b0;
      sigma_load           <= 1'b0;
      delta_load           <= 1'b0;
    end else begin
      // Vector memories
      for (int i = 0; i < 4; i++) begin
        vec_men[i]           <= vec_read[i] || vec_write[i];
        vec_wen[i]           <= vec_write[i];
        vec_addr[8 * i +: 8] <= vec_address[i];
      end

      // Chip-product memories: chips of the adjoint pass, words of the forward pass
      chprod_men   <= '0;
      chprod_wen   <= '0;
      chprod_wmask <= '0;

      // Fields are written through constant selects per macro. A netlist
      // writes a part-select at a signal offset as a select with a negative
      // base, which Verilator wraps instead of reading as x.
      for (int macro = 0; macro < 2; macro++) begin
        if (chip_request && !chip_rx && chip_macro == 1'(macro)) begin
          chprod_men[macro]           <= 1'b1;
          chprod_addr[8 * macro +: 8] <= chip_word;
        end
        if (word_request && word_read_needed && word_antenna == 1'(macro)) begin
          chprod_men[macro]           <= 1'b1;
          chprod_addr[8 * macro +: 8] <= word_address;
        end
        if (word_command[2][0] && word_command[2][2] == 1'(macro)) begin
          chprod_men[macro]              <= 1'b1;
          chprod_wen[macro]              <= 1'b1;
          chprod_addr[8 * macro +: 8]    <= word_command_address[2];
          chprod_wmask[64 * macro +: 64] <= {{32{word_command_map[2][3]}}, {32{word_command_map[2][2]}}};
        end
      end

      // Received chips
      rx_read       <= chip_request && chip_rx;
      rx_buffer     <= buffer;
      rx_addr       <= chip_word;
      chips_release <= chip_rx && chip_last;

      // Lane bus
      bus_valid   <= bus_mac;
      bus_entry   <= bus_rank_entry;
      bus_first   <= bus_mac && track_cycle[BUS] == '0;
      bus_last    <= bus_mac && track_cycle[BUS] == codes - 5'd1;
      bus_advance <= bus_mac && bus_adjoint_kind && track_cycle[BUS] == '0;
      bus_adjoint <= bus_mac && bus_adjoint_kind;
      bus_capture <= capture_command[2];
      bus_present <= bus_lanes_present;

      // Chip select, in the cycle of the read data
      chip_load    <= chip_command[1][3];
      chip_from_rx <= chip_command[1][2];
      chip_antenna <= chip_command[1][1];
      chip_half    <= chip_command[1][0];

      // Engine, in the cycle of the read data
      engine_start         <= lead_command[1][2] || residual_command[1][2] || output_command[1][6];
      engine_mode          <= lead_command[1][2] ? (lead_command[1][1] ? FUSED : PLAIN)
                            : residual_command[1][2] ? RESIDUAL : OUTPUT;
      engine_high_valid    <= lead_command[1][2] ? lead_command[1][0] : residual_command[1][1];
      engine_final         <= residual_command[1][2] && residual_command[1][0];
      engine_half          <= output_command[1][5];
      engine_code          <= output_command[1][4:1];
      engine_last          <= output_command[1][0];
      engine_from_products <= accum_command[6][0] && accum_command[6][3];
      engine_sigma         <= accum_command[1][0] && !accum_command[1][3] && accum_command[1][2] && sigma16 != '0;

      // Inner-product unit
      buffer_load    <= word_buffer_load;
      buffer_lane    <= word_buffer_lane;
      word_add       <= word_command[1][0];
      word_lanes     <= word_command_map[1][9:4];
      word_halves    <= word_command_map[1][3:2];
      word_old       <= word_command_map[1][1:0];
      word_macro     <= word_command[1][2];
      sum_add        <= accum_command[4][0] || accum_command[5][0];
      sum_half       <= accum_command[5][0];
      sum_kind       <= accum_command[5][0] ? accum_command[5][3:1] : accum_command[4][3:1];
      sum_high_valid <= accum_command[5][0] ? accum_command[5][4] : accum_command[4][4];
      sum_final      <= accum_command[5][5];
      sigma_load     <= accum_command[3][0] && !accum_command[3][3] && accum_command[3][2] && sigma16 != '0;
      delta_load     <= accum_command[6][0] && accum_command[6][2];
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
