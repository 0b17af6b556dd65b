// ---------------------------------------------------------------
// cgjd.sv: block conjugate-gradient joint detector, top level
// ---------------------------------------------------------------

module cgjd #(
  parameter int LANES = 4
) (
  input  logic        clk_core,
  input  logic        clk_chip,
  input  logic        rst_core_n,
  input  logic        rst_chip_n,

  input  logic [47:0] s_chip_tdata,
  input  logic        s_chip_tvalid,
  output logic        s_chip_tready,
  input  logic        s_chip_tlast,
  input  logic [7:0]  s_chip_tuser,

  input  logic [31:0] s_resp_tdata,
  input  logic        s_resp_tvalid,
  output logic        s_resp_tready,
  input  logic        s_resp_tlast,

  output logic [31:0] m_sym_tdata,
  output logic [3:0]  m_sym_tuser,
  output logic        m_sym_tvalid,
  input  logic        m_sym_tready,
  output logic        m_sym_tlast,

  output logic        status_busy,
  output logic        status_error,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Three lanes miss the subframe, and the block counters and the
  // schedule are sized for 4 to 6.
  if (LANES < 4 || LANES > 6) begin : lanes_range
    $error("LANES is %0d, and the block is built for 4 to 6 lanes", LANES);
  end

  logic test_enable;
  logic core_rst_n;

  assign test_enable = scan_en | test_mode;
  assign scan_out    = '0;

  // ---------------------------------------------------------------
  // Stream ingress and its memories
  // ---------------------------------------------------------------

  logic         field_valid;
  logic         field_start;
  logic         field_buffer;
  logic [31:0]  field_sigma2;
  logic [15:0]  field_mask;
  logic [3:0]   field_cap;
  logic [5:0]   field_out_scale;
  logic [11:0]  field_chip_or;
  logic [15:0]  resp_or;
  logic [21:0]  resp_sum;
  logic         chips_release;
  logic         solver_busy;
  logic         rx_read;
  logic         rx_buffer;
  logic [7:0]   rx_addr;
  logic [47:0]  rx_data_0;
  logic [47:0]  rx_data_1;
  logic [3:0]   resp_read;
  logic [31:0]  resp_read_addr;
  logic [127:0] resp_read_data;
  logic [3:0]   rxbuf_men;
  logic [3:0]   rxbuf_wen;
  logic [31:0]  rxbuf_addr;
  logic [191:0] rxbuf_wdata;
  logic [191:0] rxbuf_rdata;
  logic [3:0]   resp_men;
  logic [3:0]   resp_wen;
  logic [31:0]  resp_addr;
  logic [127:0] resp_wdata;
  logic [127:0] resp_rdata;
  logic         error_event;

  ingress u_ingress (
    .clk_core        (clk_core),
    .clk_chip        (clk_chip),
    .rst_core_n      (rst_core_n),
    .rst_chip_n      (rst_chip_n),
    .test_mode       (test_mode),
    .test_enable     (test_enable),
    .s_chip_tdata    (s_chip_tdata),
    .s_chip_tvalid   (s_chip_tvalid),
    .s_chip_tready   (s_chip_tready),
    .s_chip_tlast    (s_chip_tlast),
    .s_chip_tuser    (s_chip_tuser),
    .s_resp_tdata    (s_resp_tdata),
    .s_resp_tvalid   (s_resp_tvalid),
    .s_resp_tready   (s_resp_tready),
    .s_resp_tlast    (s_resp_tlast),
    .core_rst_n      (core_rst_n),
    .field_valid     (field_valid),
    .field_start     (field_start),
    .field_buffer    (field_buffer),
    .field_sigma2    (field_sigma2),
    .field_mask      (field_mask),
    .field_cap       (field_cap),
    .field_out_scale (field_out_scale),
    .field_chip_or   (field_chip_or),
    .resp_or         (resp_or),
    .resp_sum        (resp_sum),
    .chips_release   (chips_release),
    .solver_busy     (solver_busy),
    .rx_read         (rx_read),
    .rx_buffer       (rx_buffer),
    .rx_addr         (rx_addr),
    .rx_data_0       (rx_data_0),
    .rx_data_1       (rx_data_1),
    .resp_read       (resp_read),
    .resp_read_addr  (resp_read_addr),
    .resp_read_data  (resp_read_data),
    .rxbuf_men       (rxbuf_men),
    .rxbuf_wen       (rxbuf_wen),
    .rxbuf_addr      (rxbuf_addr),
    .rxbuf_wdata     (rxbuf_wdata),
    .rxbuf_rdata     (rxbuf_rdata),
    .resp_men        (resp_men),
    .resp_wen        (resp_wen),
    .resp_addr       (resp_addr),
    .resp_wdata      (resp_wdata),
    .resp_rdata      (resp_rdata),
    .error_event     (error_event)
  );

  sram_256x48 rxbuf0 (
    .clk         (clk_core),
    .test_enable (test_enable),
    .men         (rxbuf_men[0]),
    .wen         (rxbuf_wen[0]),
    .addr        (rxbuf_addr[7:0]),
    .wdata       (rxbuf_wdata[47:0]),
    .rdata       (rxbuf_rdata[47:0])
  );

  sram_256x48 rxbuf1 (
    .clk         (clk_core),
    .test_enable (test_enable),
    .men         (rxbuf_men[1]),
    .wen         (rxbuf_wen[1]),
    .addr        (rxbuf_addr[15:8]),
    .wdata       (rxbuf_wdata[95:48]),
    .rdata       (rxbuf_rdata[95:48])
  );

  sram_256x48 rxbuf2 (
    .clk         (clk_core),
    .test_enable (test_enable),
    .men         (rxbuf_men[2]),
    .wen         (rxbuf_wen[2]),
    .addr        (rxbuf_addr[23:16]),
    .wdata       (rxbuf_wdata[143:96]),
    .rdata       (rxbuf_rdata[143:96])
  );

  sram_256x48 rxbuf3 (
    .clk         (clk_core),
    .test_enable (test_enable),
    .men         (rxbuf_men[3]),
    .wen         (rxbuf_wen[3]),
    .addr        (rxbuf_addr[31:24]),
    .wdata       (rxbuf_wdata[191:144]),
    .rdata       (rxbuf_rdata[191:144])
  );

  sram_256x32 resp0 (
    .clk         (clk_core),
    .test_enable (test_enable),
    .men         (resp_men[0]),
    .wen         (resp_wen[0]),
    .addr        (resp_addr[7:0]),
    .wdata       (resp_wdata[31:0]),
    .rdata       (resp_rdata[31:0])
  );

  sram_256x32 resp1 (
    .clk         (clk_core),
    .test_enable (test_enable),
    .men         (resp_men[1]),
    .wen         (resp_wen[1]),
    .addr        (resp_addr[15:8]),
    .wdata       (resp_wdata[63:32]),
    .rdata       (resp_rdata[63:32])
  );

  sram_256x32 resp2 (
    .clk         (clk_core),
    .test_enable (test_enable),
    .men         (resp_men[2]),
    .wen         (resp_wen[2]),
    .addr        (resp_addr[23:16]),
    .wdata       (resp_wdata[95:64]),
    .rdata       (resp_rdata[95:64])
  );

  sram_256x32 resp3 (
    .clk         (clk_core),
    .test_enable (test_enable),
    .men         (resp_men[3]),
    .wen         (resp_wen[3]),
    .addr        (resp_addr[31:24]),
    .wdata       (resp_wdata[127:96]),
    .rdata       (resp_rdata[127:96])
  );

  // ---------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------

  logic               busy;
  logic               symbol_done;
  logic               control_valid;
  logic [3:0]         control_entry;
  logic               control_first;
  logic               control_last;
  logic               control_advance;
  logic               control_adjoint;
  logic [LANES-1:0]   control_capture;
  logic [LANES-1:0]   control_present;
  logic [3:0]         coef_valid;
  logic [11:0]        coef_lane;
  logic [7:0]         coef_quarter;
  logic [127:0]       coef_data;
  logic [3:0]         vec_men;
  logic [3:0]         vec_wen;
  logic [31:0]        vec_addr;
  logic [1:0]         chprod_men;
  logic [1:0]         chprod_wen;
  logic [15:0]        chprod_addr;
  logic [127:0]       chprod_wmask;
  logic               chip_load;
  logic               chip_from_rx;
  logic               chip_antenna;
  logic               chip_half;
  logic               engine_start;
  logic [1:0]         engine_mode;
  logic               engine_half;
  logic               engine_high_valid;
  logic               engine_final;
  logic [3:0]         engine_code;
  logic               engine_last;
  logic               engine_from_products;
  logic               engine_sigma;
  logic [63:0]        sigma_low;
  logic [63:0]        sigma_high;
  logic               prepare;
  logic               prepare_lane_b;
  logic [1:0]         prepare_mode;
  logic [23:0]        vector_a;
  logic [23:0]        operand_a;
  logic [23:0]        vector_b;
  logic [23:0]        operand_b;
  logic [9:0]         output_shift;
  logic [4:0]         tracker_clear;
  logic               use_vector;
  logic               use_product;
  logic [9:0]         exponent_a;
  logic [9:0]         exponent_b;
  logic [14:0]        p_max;
  logic               p_nonzero;
  logic [14:0]        x_max;
  logic               x_nonzero;
  logic [14:0]        r_max;
  logic               r_nonzero;
  logic               symbol_pop;
  logic               pass_active;
  logic               buffer_load;
  logic [2:0]         buffer_lane;
  logic               word_add;
  logic [5:0]         word_lanes;
  logic [1:0]         word_halves;
  logic [1:0]         word_old;
  logic               word_macro;
  logic               sum_add;
  logic               sum_half;
  logic [2:0]         sum_kind;
  logic               sum_high_valid;
  logic               sum_final;
  logic               sigma_load;
  logic               delta_load;
  logic               sum_clear;
  logic [5:0]         round_amount;
  logic [5:0]         sigma_amount;
  logic [15:0]        sigma_mantissa;
  logic [14:0]        u_max;
  logic               u_nonzero;
  logic [14:0]        q_max;
  logic               q_nonzero;
  logic [14:0]        initial_max;
  logic               initial_nonzero;
  logic               sum_done;
  logic [41:0]        sum_value;
  logic               step_field_start;
  logic               step_rho_valid;
  logic               step_delta_valid;
  logic [39:0]        step_rho;
  logic [9:0]         step_rho_exponent;
  logic [40:0]        step_delta;
  logic [9:0]         step_delta_exponent;
  logic [15:0]        alpha_mantissa;
  logic [9:0]         alpha_exponent;
  logic [15:0]        beta_mantissa;
  logic [9:0]         beta_exponent;
  logic               step_alpha_valid;
  logic               step_beta_valid;
  logic               step_delta_zero;
  logic               step_rho_zero;
  logic               step_busy;

  assign symbol_done = m_sym_tvalid & m_sym_tready & m_sym_tlast;

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .test_enable          (test_enable),
    .field_valid          (field_valid),
    .field_start          (field_start),
    .field_buffer         (field_buffer),
    .field_sigma2         (field_sigma2),
    .field_mask           (field_mask),
    .field_cap            (field_cap),
    .field_out_scale      (field_out_scale),
    .field_chip_or        (field_chip_or),
    .resp_or              (resp_or),
    .resp_sum             (resp_sum),
    .chips_release        (chips_release),
    .solver_busy          (solver_busy),
    .busy                 (busy),
    .symbol_done          (symbol_done),
    .rx_read              (rx_read),
    .rx_buffer            (rx_buffer),
    .rx_addr              (rx_addr),
    .resp_read            (resp_read),
    .resp_read_addr       (resp_read_addr),
    .resp_read_data       (resp_read_data),
    .bus_valid            (control_valid),
    .bus_entry            (control_entry),
    .bus_first            (control_first),
    .bus_last             (control_last),
    .bus_advance          (control_advance),
    .bus_adjoint          (control_adjoint),
    .bus_capture          (control_capture),
    .bus_present          (control_present),
    .coef_valid           (coef_valid),
    .coef_lane            (coef_lane),
    .coef_quarter         (coef_quarter),
    .coef_data            (coef_data),
    .vec_men              (vec_men),
    .vec_wen              (vec_wen),
    .vec_addr             (vec_addr),
    .chprod_men           (chprod_men),
    .chprod_wen           (chprod_wen),
    .chprod_addr          (chprod_addr),
    .chprod_wmask         (chprod_wmask),
    .chip_load            (chip_load),
    .chip_from_rx         (chip_from_rx),
    .chip_antenna         (chip_antenna),
    .chip_half            (chip_half),
    .engine_start         (engine_start),
    .engine_mode          (engine_mode),
    .engine_half          (engine_half),
    .engine_high_valid    (engine_high_valid),
    .engine_final         (engine_final),
    .engine_code          (engine_code),
    .engine_last          (engine_last),
    .engine_from_products (engine_from_products),
    .engine_sigma         (engine_sigma),
    .prepare              (prepare),
    .prepare_lane_b       (prepare_lane_b),
    .prepare_mode         (prepare_mode),
    .vector_a             (vector_a),
    .operand_a            (operand_a),
    .vector_b             (vector_b),
    .operand_b            (operand_b),
    .output_shift         (output_shift),
    .tracker_clear        (tracker_clear),
    .use_vector           (use_vector),
    .use_product          (use_product),
    .exponent_a           (exponent_a),
    .exponent_b           (exponent_b),
    .p_max                (p_max),
    .p_nonzero            (p_nonzero),
    .x_max                (x_max),
    .x_nonzero            (x_nonzero),
    .r_max                (r_max),
    .r_nonzero            (r_nonzero),
    .symbol_pop           (symbol_pop),
    .pass_active          (pass_active),
    .buffer_load          (buffer_load),
    .buffer_lane          (buffer_lane),
    .word_add             (word_add),
    .word_lanes           (word_lanes),
    .word_halves          (word_halves),
    .word_old             (word_old),
    .word_macro           (word_macro),
    .sum_add              (sum_add),
    .sum_half             (sum_half),
    .sum_kind             (sum_kind),
    .sum_high_valid       (sum_high_valid),
    .sum_final            (sum_final),
    .sigma_load           (sigma_load),
    .delta_load           (delta_load),
    .sum_clear            (sum_clear),
    .round_amount         (round_amount),
    .sigma_amount         (sigma_amount),
    .sigma_mantissa       (sigma_mantissa),
    .u_max                (u_max),
    .u_nonzero            (u_nonzero),
    .q_max                (q_max),
    .q_nonzero            (q_nonzero),
    .initial_max          (initial_max),
    .initial_nonzero      (initial_nonzero),
    .sum_done             (sum_done),
    .sum_value            (sum_value),
    .step_field_start     (step_field_start),
    .step_rho_valid       (step_rho_valid),
    .step_rho             (step_rho),
    .step_rho_exponent    (step_rho_exponent),
    .step_delta_valid     (step_delta_valid),
    .step_delta           (step_delta),
    .step_delta_exponent  (step_delta_exponent),
    .step_alpha_valid     (step_alpha_valid),
    .step_beta_valid      (step_beta_valid),
    .step_busy            (step_busy)
  );

  // ---------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------

  logic [49:0]         bus_operand;
  logic                bus_valid;
  logic [3:0]          bus_entry;
  logic                bus_first;
  logic                bus_last;
  logic                bus_advance;
  logic                bus_adjoint;
  logic [LANES-1:0]    bus_capture;
  logic [LANES-1:0]    bus_present;
  logic [80*LANES-1:0] lane_result;

  // Lanes farther than one lane from the centre take one bus stage
  function automatic int lane_stages(input int lane);
    int half;
    half = LANES / 2;
    if (lane < half) begin
      return half - 1 - lane > 0 ? 1 : 0;
    end
    return lane - half > 0 ? 1 : 0;
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : lanes
    lane #(
      .LANE   (l),
      .STAGES (lane_stages(l))
    ) u_lane (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .test_enable  (test_enable),
      .bus_operand  (bus_operand),
      .bus_valid    (bus_valid),
      .bus_entry    (bus_entry),
      .bus_first    (bus_first),
      .bus_last     (bus_last),
      .bus_advance  (bus_advance),
      .bus_capture  (bus_capture[l]),
      .bus_present  (bus_present[l]),
      .bus_adjoint  (bus_adjoint),
      .coef_valid   (coef_valid),
      .coef_lane    (coef_lane),
      .coef_quarter (coef_quarter),
      .coef_data    (coef_data),
      .result       (lane_result[80 * l +: 80])
    );
  end

  // ---------------------------------------------------------------
  // Vector and chip-product memories
  // ---------------------------------------------------------------

  logic [63:0] vec_x_rdata;
  logic [63:0] vec_r_rdata;
  logic [63:0] vec_p_rdata;
  logic [63:0] vec_q_rdata;
  logic [63:0] vec_x_wdata;
  logic [63:0] vec_r_wdata;
  logic [63:0] vec_p_wdata;
  logic [63:0] product_wdata;
  logic [63:0] chprod0_rdata;
  logic [63:0] chprod1_rdata;
  logic [63:0] chprod_wdata;

  sram_256x64 vec_x (
    .clk         (clk_core),
    .test_enable (test_enable),
    .men         (vec_men[0]),
    .wen         (vec_wen[0]),
    .addr        (vec_addr[7:0]),
    .wdata       (vec_x_wdata),
    .wmask       ({64{1'b1}}),
    .rdata       (vec_x_rdata)
  );

  sram_256x64 vec_r (
    .clk         (clk_core),
    .test_enable (test_enable),
    .men         (vec_men[1]),
    .wen         (vec_wen[1]),
    .addr        (vec_addr[15:8]),
    .wdata       (vec_r_wdata),
    .wmask       ({64{1'b1}}),
    .rdata       (vec_r_rdata)
  );

  sram_256x64 vec_p (
    .clk         (clk_core),
    .test_enable (test_enable),
    .men         (vec_men[2]),
    .wen         (vec_wen[2]),
    .addr        (vec_addr[23:16]),
    .wdata       (vec_p_wdata),
    .wmask       ({64{1'b1}}),
    .rdata       (vec_p_rdata)
  );

  sram_256x64 vec_q (
    .clk         (clk_core),
    .test_enable (test_enable),
    .men         (vec_men[3]),
    .wen         (vec_wen[3]),
    .addr        (vec_addr[31:24]),
    .wdata       (product_wdata),
    .wmask       ({64{1'b1}}),
    .rdata       (vec_q_rdata)
  );

  sram_256x64 chprod0 (
    .clk         (clk_core),
    .test_enable (test_enable),
    .men         (chprod_men[0]),
    .wen         (chprod_wen[0]),
    .addr        (chprod_addr[7:0]),
    .wdata       (chprod_wdata),
    .wmask       (chprod_wmask[63:0]),
    .rdata       (chprod0_rdata)
  );

  sram_256x64 chprod1 (
    .clk         (clk_core),
    .test_enable (test_enable),
    .men         (chprod_men[1]),
    .wen         (chprod_wen[1]),
    .addr        (chprod_addr[15:8]),
    .wdata       (chprod_wdata),
    .wmask       (chprod_wmask[127:64]),
    .rdata       (chprod1_rdata)
  );

  // ---------------------------------------------------------------
  // Inner-product, step-size and vector update units
  // ---------------------------------------------------------------

  logic        residual_valid;
  logic [31:0] residual_symbol;
  logic        residual_final;
  logic        symbol_valid;
  logic        symbol_ready;
  logic [31:0] symbol_data;
  logic [3:0]  symbol_code;
  logic        symbol_last;

  inner_product #(
    .LANES (LANES)
  ) u_inner_product (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (test_enable),
    .pass_active     (pass_active),
    .lane_result     (lane_result),
    .round_amount    (round_amount),
    .buffer_load     (buffer_load),
    .buffer_lane     (buffer_lane),
    .word_add        (word_add),
    .word_lanes      (word_lanes),
    .word_halves     (word_halves),
    .word_old        (word_old),
    .word_macro      (word_macro),
    .chprod0_rdata   (chprod0_rdata),
    .chprod1_rdata   (chprod1_rdata),
    .chprod_wdata    (chprod_wdata),
    .sum_add         (sum_add),
    .sum_half        (sum_half),
    .sum_kind        (sum_kind),
    .sum_high_valid  (sum_high_valid),
    .sum_final       (sum_final),
    .sigma_load      (sigma_load),
    .delta_load      (delta_load),
    .sigma_amount    (sigma_amount),
    .sigma_mantissa  (sigma_mantissa),
    .sigma_low       (sigma_low),
    .sigma_high      (sigma_high),
    .vec_q_rdata     (vec_q_rdata),
    .vec_r_rdata     (vec_r_rdata),
    .vec_p_rdata     (vec_p_rdata),
    .product_wdata   (product_wdata),
    .residual_valid  (residual_valid),
    .residual_symbol (residual_symbol),
    .residual_final  (residual_final),
    .sum_clear       (sum_clear),
    .sum_done        (sum_done),
    .sum_value       (sum_value),
    .tracker_clear   (tracker_clear),
    .u_max           (u_max),
    .u_nonzero       (u_nonzero),
    .q_max           (q_max),
    .q_nonzero       (q_nonzero),
    .initial_max     (initial_max),
    .initial_nonzero (initial_nonzero)
  );

  step_size u_step_size (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_enable    (test_enable),
    .field_start    (step_field_start),
    .rho_valid      (step_rho_valid),
    .rho_sum        (step_rho),
    .rho_exponent   (step_rho_exponent),
    .delta_valid    (step_delta_valid),
    .delta_sum      (step_delta),
    .delta_exponent (step_delta_exponent),
    .alpha_mantissa (alpha_mantissa),
    .alpha_exponent (alpha_exponent),
    .alpha_valid    (step_alpha_valid),
    .delta_zero     (step_delta_zero),
    .beta_mantissa  (beta_mantissa),
    .beta_exponent  (beta_exponent),
    .beta_valid     (step_beta_valid),
    .rho_zero       (step_rho_zero),
    .busy           (step_busy)
  );

  vector_update #(
    .LANES (LANES)
  ) u_vector_update (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .test_enable          (test_enable),
    .control_valid        (control_valid),
    .control_entry        (control_entry),
    .control_first        (control_first),
    .control_last         (control_last),
    .control_advance      (control_advance),
    .control_adjoint      (control_adjoint),
    .control_capture      (control_capture),
    .control_present      (control_present),
    .bus_operand          (bus_operand),
    .bus_valid            (bus_valid),
    .bus_entry            (bus_entry),
    .bus_first            (bus_first),
    .bus_last             (bus_last),
    .bus_advance          (bus_advance),
    .bus_adjoint          (bus_adjoint),
    .bus_capture          (bus_capture),
    .bus_present          (bus_present),
    .chip_load            (chip_load),
    .chip_from_rx         (chip_from_rx),
    .chip_antenna         (chip_antenna),
    .chip_half            (chip_half),
    .chprod0_rdata        (chprod0_rdata),
    .chprod1_rdata        (chprod1_rdata),
    .rx_data_0            (rx_data_0),
    .rx_data_1            (rx_data_1),
    .engine_start         (engine_start),
    .engine_mode          (engine_mode),
    .engine_half          (engine_half),
    .engine_high_valid    (engine_high_valid),
    .engine_final         (engine_final),
    .engine_code          (engine_code),
    .engine_last          (engine_last),
    .engine_from_products (engine_from_products),
    .engine_sigma         (engine_sigma),
    .sigma_mantissa       (sigma_mantissa),
    .sigma_low            (sigma_low),
    .sigma_high           (sigma_high),
    .vec_x_rdata          (vec_x_rdata),
    .vec_r_rdata          (vec_r_rdata),
    .vec_p_rdata          (vec_p_rdata),
    .vec_q_rdata          (vec_q_rdata),
    .product_wdata        (product_wdata),
    .vec_x_wdata          (vec_x_wdata),
    .vec_r_wdata          (vec_r_wdata),
    .vec_p_wdata          (vec_p_wdata),
    .alpha_mantissa       (alpha_mantissa),
    .alpha_exponent       (alpha_exponent),
    .beta_mantissa        (beta_mantissa),
    .beta_exponent        (beta_exponent),
    .prepare              (prepare),
    .prepare_lane_b       (prepare_lane_b),
    .prepare_mode         (prepare_mode),
    .vector_a             (vector_a),
    .operand_a            (operand_a),
    .vector_b             (vector_b),
    .operand_b            (operand_b),
    .exponent_a           (exponent_a),
    .exponent_b           (exponent_b),
    .use_vector           (use_vector),
    .use_product          (use_product),
    .output_shift         (output_shift),
    .tracker_clear        (tracker_clear),
    .p_max                (p_max),
    .p_nonzero            (p_nonzero),
    .x_max                (x_max),
    .x_nonzero            (x_nonzero),
    .r_max                (r_max),
    .r_nonzero            (r_nonzero),
    .residual_valid       (residual_valid),
    .residual_symbol      (residual_symbol),
    .residual_final       (residual_final),
    .symbol_valid         (symbol_valid),
    .symbol_ready         (symbol_ready),
    .symbol_data          (symbol_data),
    .symbol_code          (symbol_code),
    .symbol_last          (symbol_last),
    .symbol_pop           (symbol_pop)
  );

  // ---------------------------------------------------------------
  // Stream egress
  // ---------------------------------------------------------------

  egress u_egress (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .test_enable  (test_enable),
    .symbol_valid (symbol_valid),
    .symbol_ready (symbol_ready),
    .symbol_data  (symbol_data),
    .symbol_code  (symbol_code),
    .symbol_last  (symbol_last),
    .busy         (busy),
    .error_event  (error_event),
    .m_sym_tdata  (m_sym_tdata),
    .m_sym_tuser  (m_sym_tuser),
    .m_sym_tvalid (m_sym_tvalid),
    .m_sym_tready (m_sym_tready),
    .m_sym_tlast  (m_sym_tlast),
    .status_busy  (status_busy),
    .status_error (status_error)
  );

endmodule
