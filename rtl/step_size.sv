// ---------------------------------------------------------------
// step_size.sv: reciprocal and CG step sizes alpha and beta
// ---------------------------------------------------------------

module step_size (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        field_start,
    input  logic        rho_valid,
    input  logic [39:0] rho_sum,
    input  logic [9:0]  rho_exponent,
    input  logic        delta_valid,
    input  logic [40:0] delta_sum,
    input  logic [9:0]  delta_exponent,
    output logic [15:0] alpha_mantissa,
    output logic [9:0]  alpha_exponent,
    output logic        alpha_valid,
    output logic        delta_zero,
    output logic [15:0] beta_mantissa,
    output logic [9:0]  beta_exponent,
    output logic        beta_valid,
    output logic        rho_zero,
    output logic        busy
);

    // ---------------------------------------------------------------
    // Schedule
    // ---------------------------------------------------------------
    // Cycle 0 is the request cycle. Results are written at the end of
    // the listed cycle.
    //   both    1 leading zeros, 2 float
    //   rho     3 issue rho dg, 4 issue rho rho, 5 beta float,
    //           6 beta vector and rho^2, 7 beta_valid
    //   delta   3 issue delta rho, 5 divider load, 6-16 radix-4 steps,
    //           17 last quotient bit, 18 issue rho^2 g, 19 issue delta g,
    //           20 alpha float, 21 alpha vector and delta g, 22 alpha_valid

    localparam logic [4:0] STEP_FLOAT       = 5'd2;
    localparam logic [4:0] STEP_ISSUE_FIRST = 5'd3;
    localparam logic [4:0] STEP_ISSUE_RHO   = 5'd4;
    localparam logic [4:0] STEP_PRODUCT     = 5'd5;
    localparam logic [4:0] STEP_RHO_SQUARED = 5'd6;
    localparam logic [4:0] STEP_BETA_DONE   = 5'd6;
    localparam logic [4:0] STEP_DIVIDE_LAST = 5'd17;
    localparam logic [4:0] STEP_ISSUE_ALPHA = 5'd18;
    localparam logic [4:0] STEP_ISSUE_G     = 5'd19;
    localparam logic [4:0] STEP_ALPHA_FLOAT = 5'd20;
    localparam logic [4:0] STEP_ALPHA_DONE  = 5'd21;

    logic        gated_clock;
    logic        active;
    logic        operation_delta;
    logic [4:0]  step;
    logic        request;
    logic        finish;

    // ---------------------------------------------------------------
    // Clock gate
    // ---------------------------------------------------------------

    assign request = rho_valid | delta_valid;
    assign active  = request | busy | field_start;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (test_enable),
        .gated_clock (gated_clock)
    );

    // ---------------------------------------------------------------
    // Sequence
    // ---------------------------------------------------------------

    assign finish = operation_delta ? (step == STEP_ALPHA_DONE) : (step == STEP_BETA_DONE);

    always_ff @(posedge gated_clock or negedge rst_n) begin
        if (!rst_n) begin
            busy            <= 1'b0;
            step            <= 5'd0;
            operation_delta <= 1'b0;
        end else if (request) begin
            busy            <= 1'b1;
            step            <= 5'd1;
            operation_delta <= delta_valid;
        end else if (busy && step == 5'd0) begin
            busy            <= 1'b0;
        end else if (busy && finish) begin
            step            <= 5'd0;
        end else if (busy) begin
            step            <= step + 5'd1;
        end
    end

    // ---------------------------------------------------------------
    // Input capture and leading zeros
    // ---------------------------------------------------------------

    logic [39:0] input_value;
    logic [9:0]  input_exponent;
    logic        input_zero;
    logic [5:0]  leading_zeros;
    logic [5:0]  leading_zeros_next;

    always_ff @(posedge gated_clock or negedge rst_n) begin
        if (!rst_n) begin
            input_value    <= 40'd0;
            input_exponent <= 10'd0;
            input_zero     <= 1'b1;
        end else if (rho_valid) begin
            input_value    <= rho_sum;
            input_exponent <= rho_exponent;
            input_zero     <= (rho_sum == 40'd0);
        end else if (delta_valid) begin
            input_value    <= delta_sum[39:0];
            input_exponent <= delta_exponent;
            input_zero     <= delta_sum[40] | (delta_sum[39:0] == 40'd0);
        end
    end

    always_comb begin
        leading_zeros_next = 6'd40;
        for (int bit_index = 0; bit_index < 40; bit_index++) begin
            if (input_value[bit_index]) begin
                leading_zeros_next = 6'(39 - bit_index);
            end
        end
    end

    always_ff @(posedge gated_clock or negedge rst_n) begin
        if (!rst_n) begin
            leading_zeros <= 6'd0;
        end else if (busy && step == 5'd1) begin
            leading_zeros <= leading_zeros_next;
        end
    end

    // ---------------------------------------------------------------
    // Integer to float
    // ---------------------------------------------------------------

    logic [39:0] normalized;
    logic [23:0] float_mantissa;
    logic [9:0]  float_exponent;

    assign normalized     = input_value << leading_zeros;
    assign float_mantissa = input_zero ? 24'd0 : normalized[39:16];
    assign float_exponent = input_zero ? 10'd0 : input_exponent + 10'd39 - {4'd0, leading_zeros};

    // ---------------------------------------------------------------
    // Scalar registers
    // ---------------------------------------------------------------

    logic [23:0] rho_mantissa;
    logic [9:0]  rho_float_exponent;
    logic [23:0] delta_mantissa;
    logic [9:0]  delta_float_exponent;
    logic [23:0] rho_squared_mantissa;
    logic [9:0]  rho_squared_exponent;
    logic [23:0] delta_g_mantissa;
    logic [9:0]  delta_g_exponent;
    logic [23:0] reciprocal_mantissa;
    logic [9:0]  reciprocal_exponent;
    logic [23:0] product_mantissa;
    logic [9:0]  product_exponent;

    always_ff @(posedge gated_clock or negedge rst_n) begin
        if (!rst_n) begin
            rho_mantissa       <= 24'd0;
            rho_float_exponent <= 10'd0;
        end else if (field_start) begin
            rho_mantissa       <= 24'd0;
            rho_float_exponent <= 10'd0;
        end else if (busy && !operation_delta && step == STEP_FLOAT) begin
            rho_mantissa       <= float_mantissa;
            rho_float_exponent <= float_exponent;
        end
    end

    always_ff @(posedge gated_clock or negedge rst_n) begin
        if (!rst_n) begin
            delta_mantissa       <= 24'd0;
            delta_float_exponent <= 10'd0;
        end else if (busy && operation_delta && step == STEP_FLOAT) begin
            delta_mantissa       <= float_mantissa;
            delta_float_exponent <= float_exponent;
        end
    end

    always_ff @(posedge gated_clock or negedge rst_n) begin
        if (!rst_n) begin
            rho_squared_mantissa <= 24'd0;
            rho_squared_exponent <= 10'd0;
        end else if (field_start) begin
            rho_squared_mantissa <= 24'd0;
            rho_squared_exponent <= 10'd0;
        end else if (busy && !operation_delta && step == STEP_RHO_SQUARED) begin
            rho_squared_mantissa <= product_mantissa;
            rho_squared_exponent <= product_exponent;
        end
    end

    always_ff @(posedge gated_clock or negedge rst_n) begin
        if (!rst_n) begin
            delta_g_mantissa <= 24'd0;
            delta_g_exponent <= 10'd0;
        end else if (field_start) begin
            delta_g_mantissa <= 24'd0;
            delta_g_exponent <= 10'd0;
        end else if (busy && operation_delta && step == STEP_ALPHA_DONE) begin
            delta_g_mantissa <= product_mantissa;
            delta_g_exponent <= product_exponent;
        end
    end

    // ---------------------------------------------------------------
    // Multiplier, three stages
    // ---------------------------------------------------------------
    // Stage A forms two 12 x 24 partial products, stage B adds them and
    // keeps bits 47:23, stage C normalizes to 24 bits by truncation. A
    // zero operand gives a zero product, recognised by a clear bit 23.

    logic [23:0] operand_left;
    logic [23:0] operand_right;
    logic [9:0]  operand_left_exponent;
    logic [9:0]  operand_right_exponent;
    logic        issue;
    logic [35:0] partial_low;
    logic [35:0] partial_high;
    logic [9:0]  stage_a_exponent;
    logic        stage_a_zero;
    logic [47:0] full_sum;
    logic [24:0] product_top;
    logic [9:0]  stage_b_exponent;
    logic        stage_b_zero;

    always_comb begin
        operand_left           = rho_mantissa;
        operand_left_exponent  = rho_float_exponent;
        operand_right          = delta_g_mantissa;
        operand_right_exponent = delta_g_exponent;
        issue                  = 1'b0;
        if (busy && !operation_delta && step == STEP_ISSUE_FIRST) begin
            issue = 1'b1;
        end
        if (busy && !operation_delta && step == STEP_ISSUE_RHO) begin
            operand_right          = rho_mantissa;
            operand_right_exponent = rho_float_exponent;
            issue                  = 1'b1;
        end
        if (busy && operation_delta && step == STEP_ISSUE_FIRST) begin
            operand_left           = delta_mantissa;
            operand_left_exponent  = delta_float_exponent;
            operand_right          = rho_mantissa;
            operand_right_exponent = rho_float_exponent;
            issue                  = 1'b1;
        end
        if (busy && operation_delta && step == STEP_ISSUE_ALPHA) begin
            operand_left           = rho_squared_mantissa;
            operand_left_exponent  = rho_squared_exponent;
            operand_right          = reciprocal_mantissa;
            operand_right_exponent = reciprocal_exponent;
            issue                  = 1'b1;
        end
        if (busy && operation_delta && step == STEP_ISSUE_G) begin
            operand_left           = delta_mantissa;
            operand_left_exponent  = delta_float_exponent;
            operand_right          = reciprocal_mantissa;
            operand_right_exponent = reciprocal_exponent;
            issue                  = 1'b1;
        end
    end

    always_ff @(posedge gated_clock or negedge rst_n) begin
        if (!rst_n) begin
            partial_low      <= 36'd0;
            partial_high     <= 36'd0;
            stage_a_exponent <= 10'd0;
            stage_a_zero     <= 1'b1;
        end else if (issue) begin
            partial_low      <= operand_left[11:0] * operand_right;
            partial_high     <= operand_left[23:12] * operand_right;
            stage_a_exponent <= operand_left_exponent + operand_right_exponent;
            stage_a_zero     <= !operand_left[23] || !operand_right[23];
        end
    end

    assign full_sum = {partial_high, 12'd0} + {12'd0, partial_low};

    always_ff @(posedge gated_clock or negedge rst_n) begin
        if (!rst_n) begin
            product_top      <= 25'd0;
            stage_b_exponent <= 10'd0;
            stage_b_zero     <= 1'b1;
        end else begin
            product_top      <= full_sum[47:23];
            stage_b_exponent <= stage_a_exponent;
            stage_b_zero     <= stage_a_zero;
        end
    end

    always_comb begin
        if (stage_b_zero) begin
            product_mantissa = 24'd0;
            product_exponent = 10'd0;
        end else if (product_top[24]) begin
            product_mantissa = product_top[24:1];
            product_exponent = stage_b_exponent + 10'd1;
        end else begin
            product_mantissa = product_top[23:0];
            product_exponent = stage_b_exponent;
        end
    end

    // ---------------------------------------------------------------
    // Reciprocal, radix-4 restoring division of 2^47
    // ---------------------------------------------------------------
    // After the leading quotient bit the remainder is 2^24 - m, below m
    // for every m above 2^23. m = 2^23 has the exact reciprocal 2^24 and
    // bypasses the division.

    logic [23:0] divisor;
    logic [25:0] divisor_triple;
    logic [23:0] remainder;
    logic [21:0] quotient;
    logic [9:0]  divisor_exponent;
    logic        divisor_zero;
    logic        divisor_exact;
    logic [25:0] scaled;
    logic [26:0] less_one;
    logic [26:0] less_two;
    logic [26:0] less_three;
    logic [1:0]  digit;
    logic [23:0] remainder_next;
    logic [24:0] last_scaled;
    logic [25:0] last_difference;
    logic        last_bit;
    logic        divide_step;

    assign divide_step = busy && operation_delta && step > STEP_PRODUCT && step < STEP_DIVIDE_LAST;

    assign scaled     = {remainder, 2'b00};
    assign less_one   = {1'b0, scaled} - {3'b000, divisor};
    assign less_two   = {1'b0, scaled} - {2'b00, divisor, 1'b0};
    assign less_three = {1'b0, scaled} - {1'b0, divisor_triple};

    always_comb begin
        if (!less_three[26]) begin
            digit          = 2'd3;
            remainder_next = less_three[23:0];
        end else if (!less_two[26]) begin
            digit          = 2'd2;
            remainder_next = less_two[23:0];
        end else if (!less_one[26]) begin
            digit          = 2'd1;
            remainder_next = less_one[23:0];
        end else begin
            digit          = 2'd0;
            remainder_next = scaled[23:0];
        end
    end

    assign last_scaled     = {remainder, 1'b0};
    assign last_difference = {1'b0, last_scaled} - {2'b00, divisor};
    assign last_bit        = !last_difference[25];

    always_ff @(posedge gated_clock or negedge rst_n) begin
        if (!rst_n) begin
            divisor          <= 24'd0;
            divisor_triple   <= 26'd0;
            remainder        <= 24'd0;
            quotient         <= 22'd0;
            divisor_exponent <= 10'd0;
            divisor_zero     <= 1'b1;
            divisor_exact    <= 1'b0;
        end else if (busy && operation_delta && step == STEP_PRODUCT) begin
            divisor          <= product_mantissa;
            divisor_triple   <= {2'b00, product_mantissa} + {1'b0, product_mantissa, 1'b0};
            remainder        <= 24'd0 - product_mantissa;
            quotient         <= 22'd0;
            divisor_exponent <= product_exponent;
            divisor_zero     <= !product_mantissa[23];
            divisor_exact    <= (product_mantissa[22:0] == 23'd0);
        end else if (divide_step) begin
            remainder        <= remainder_next;
            quotient         <= {quotient[19:0], digit};
        end
    end

    always_ff @(posedge gated_clock or negedge rst_n) begin
        if (!rst_n) begin
            reciprocal_mantissa <= 24'd0;
            reciprocal_exponent <= 10'd0;
        end else if (busy && operation_delta && step == STEP_DIVIDE_LAST) begin
            if (divisor_zero) begin
                reciprocal_mantissa <= 24'd0;
                reciprocal_exponent <= 10'd0;
            end else if (divisor_exact) begin
                reciprocal_mantissa <= 24'h80_0000;
                reciprocal_exponent <= 10'd0 - divisor_exponent;
            end else begin
                reciprocal_mantissa <= {1'b1, quotient, last_bit};
                reciprocal_exponent <= 10'h3FF - divisor_exponent;
            end
        end
    end

    // ---------------------------------------------------------------
    // Step sizes in vector format
    // ---------------------------------------------------------------

    logic [15:0] alpha_float_mantissa;
    logic [9:0]  alpha_float_exponent;
    logic [15:0] beta_float_mantissa;
    logic [9:0]  beta_float_exponent;

    always_ff @(posedge gated_clock or negedge rst_n) begin
        if (!rst_n) begin
            alpha_float_mantissa <= 16'd0;
            alpha_float_exponent <= 10'd0;
        end else if (busy && operation_delta && step == STEP_ALPHA_FLOAT) begin
            alpha_float_mantissa <= product_mantissa[23:8];
            alpha_float_exponent <= product_exponent;
        end
    end

    always_ff @(posedge gated_clock or negedge rst_n) begin
        if (!rst_n) begin
            beta_float_mantissa <= 16'd0;
            beta_float_exponent <= 10'd0;
        end else if (busy && !operation_delta && step == STEP_PRODUCT) begin
            beta_float_mantissa <= product_mantissa[23:8];
            beta_float_exponent <= product_exponent;
        end
    end

    always_ff @(posedge gated_clock or negedge rst_n) begin
        if (!rst_n) begin
            alpha_mantissa <= 16'd0;
            alpha_exponent <= 10'd0;
            alpha_valid    <= 1'b0;
            delta_zero     <= 1'b0;
        end else if (field_start) begin
            alpha_mantissa <= 16'd0;
            alpha_exponent <= 10'd0;
            alpha_valid    <= 1'b0;
        end else if (busy && operation_delta && step == STEP_ALPHA_DONE) begin
            alpha_mantissa <= alpha_float_mantissa;
            alpha_exponent <= alpha_float_mantissa[15] ? alpha_float_exponent - 10'd15 : 10'd0;
            alpha_valid    <= 1'b1;
            delta_zero     <= input_zero;
        end else begin
            alpha_valid    <= 1'b0;
        end
    end

    always_ff @(posedge gated_clock or negedge rst_n) begin
        if (!rst_n) begin
            beta_mantissa <= 16'd0;
            beta_exponent <= 10'd0;
            beta_valid    <= 1'b0;
            rho_zero      <= 1'b0;
        end else if (field_start) begin
            beta_mantissa <= 16'd0;
            beta_exponent <= 10'd0;
            beta_valid    <= 1'b0;
        end else if (busy && !operation_delta && step == STEP_BETA_DONE) begin
            beta_mantissa <= beta_float_mantissa;
            beta_exponent <= beta_float_mantissa[15] ? beta_float_exponent - 10'd15 : 10'd0;
            beta_valid    <= 1'b1;
            rho_zero      <= input_zero;
        end else begin
            beta_valid    <= 1'b0;
        end
    end

    // ---------------------------------------------------------------
    // Usage checks
    // ---------------------------------------------------------------

    request_while_busy : assert property (@(posedge clk) disable iff (!rst_n) !(request && busy));
    two_requests       : assert property (@(posedge clk) disable iff (!rst_n) !(rho_valid && delta_valid));
    start_while_busy   : assert property (@(posedge clk) disable iff (!rst_n) !(field_start && busy));

endmodule
