// ---------------------------------------------------------------
// step_size_tb.sv: step-size unit against model vectors
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module step_size_tb;

    localparam int VECTOR_LIMIT  = 16384;
    localparam int RHO_LATENCY   = 7;
    localparam int DELTA_LATENCY = 22;

    logic        clk;
    logic        rst_n;
    logic        field_start;
    logic        rho_valid;
    logic [39:0] rho_sum;
    logic [9:0]  rho_exponent;
    logic        delta_valid;
    logic [40:0] delta_sum;
    logic [9:0]  delta_exponent;
    logic [15:0] alpha_mantissa;
    logic [9:0]  alpha_exponent;
    logic        alpha_valid;
    logic        delta_zero;
    logic [15:0] beta_mantissa;
    logic [9:0]  beta_exponent;
    logic        beta_valid;
    logic        rho_zero;
    logic        busy;

    logic [79:0] vectors [VECTOR_LIMIT];
    int          failures;
    int          checked;

    step_size dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (1'b0),
        .field_start    (field_start),
        .rho_valid      (rho_valid),
        .rho_sum        (rho_sum),
        .rho_exponent   (rho_exponent),
        .delta_valid    (delta_valid),
        .delta_sum      (delta_sum),
        .delta_exponent (delta_exponent),
        .alpha_mantissa (alpha_mantissa),
        .alpha_exponent (alpha_exponent),
        .alpha_valid    (alpha_valid),
        .delta_zero     (delta_zero),
        .beta_mantissa  (beta_mantissa),
        .beta_exponent  (beta_exponent),
        .beta_valid     (beta_valid),
        .rho_zero       (rho_zero),
        .busy           (busy)
    );

    initial begin
        clk = 1'b0;
        forever #3.759 clk = ~clk;
    end

    // ---------------------------------------------------------------
    // Request and answer
    // ---------------------------------------------------------------

    task automatic run_vector(input int index, input logic [79:0] vector);
        logic [1:0]  kind;
        logic [15:0] expected_mantissa;
        logic [9:0]  expected_exponent;
        logic        expected_zero;
        int          latency;
        int          cycles;

        kind              = vector[79:78];
        expected_mantissa = vector[66:51];
        expected_exponent = vector[76:67];
        expected_zero     = vector[77];
        latency           = (kind == 2'd2) ? DELTA_LATENCY : RHO_LATENCY;

        @(negedge clk);
        if (busy) begin
            $display("vector %0d: busy before the request", index);
            failures++;
        end

        // field start
        if (kind == 2'd0) begin
            field_start = 1'b1;
            @(negedge clk);
            field_start = 1'b0;
            if (alpha_mantissa != 16'd0 || beta_mantissa != 16'd0 || alpha_exponent != 10'd0
                || beta_exponent != 10'd0) begin
                $display("vector %0d: alpha or beta not cleared", index);
                failures++;
            end
            checked++;
            return;
        end

        // rho or delta request
        rho_valid      = (kind == 2'd1);
        delta_valid    = (kind == 2'd2);
        rho_sum        = vector[39:0];
        rho_exponent   = vector[50:41];
        delta_sum      = vector[40:0];
        delta_exponent = vector[50:41];
        @(negedge clk);
        rho_valid   = 1'b0;
        delta_valid = 1'b0;
        rho_sum     = 40'hx;
        delta_sum   = 41'hx;
        cycles      = 1;
        while (!(kind == 2'd1 ? beta_valid : alpha_valid) && cycles < 40) begin
            @(negedge clk);
            cycles++;
        end

        if (cycles != latency) begin
            $display("vector %0d: answer after %0d cycles, expected %0d", index, cycles, latency);
            failures++;
        end
        if (kind == 2'd1 && {beta_mantissa, beta_exponent, rho_zero}
                            !== {expected_mantissa, expected_exponent, expected_zero}) begin
            $display("vector %0d: beta %h/%0d zero %b, expected %h/%0d zero %b", index,
                     beta_mantissa, $signed(beta_exponent), rho_zero, expected_mantissa,
                     $signed(expected_exponent), expected_zero);
            failures++;
        end
        if (kind == 2'd2 && {alpha_mantissa, alpha_exponent, delta_zero}
                            !== {expected_mantissa, expected_exponent, expected_zero}) begin
            $display("vector %0d: alpha %h/%0d zero %b, expected %h/%0d zero %b", index,
                     alpha_mantissa, $signed(alpha_exponent), delta_zero, expected_mantissa,
                     $signed(expected_exponent), expected_zero);
            failures++;
        end
        checked++;
    endtask

    // ---------------------------------------------------------------
    // Main sequence
    // ---------------------------------------------------------------

    initial begin
        string path;
        int    corrupt;
        int    count;

        if (!$value$plusargs("vectors=%s", path)) begin
            path = "vectors.hex";
        end
        if (!$value$plusargs("corrupt=%d", corrupt)) begin
            corrupt = -1;
        end
        for (int index = 0; index < VECTOR_LIMIT; index++) begin
            vectors[index] = '0;
        end
        $readmemh(path, vectors);
        count = 0;
        while (count < VECTOR_LIMIT && vectors[count][79:78] != 2'd3) begin
            count++;
        end
        if (count == 0 || count == VECTOR_LIMIT) begin
            $fatal(1, "no end marker in %s", path);
        end

        // deliberately wrong expectation, to see the check fail
        if (corrupt >= 0) begin
            vectors[corrupt][51] = !vectors[corrupt][51];
        end

        failures       = 0;
        checked        = 0;
        rst_n          = 1'b0;
        field_start    = 1'b0;
        rho_valid      = 1'b0;
        delta_valid    = 1'b0;
        rho_sum        = 40'd0;
        rho_exponent   = 10'd0;
        delta_sum      = 41'd0;
        delta_exponent = 10'd0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        for (int index = 0; index < count; index++) begin
            run_vector(index, vectors[index]);
        end

        $display("step_size: %0d vectors, %0d failures", checked, failures);
        if (failures != 0) begin
            $fatal(1, "step_size: FAIL");
        end
        $display("step_size: PASS");
        $finish;
    end

    initial begin
        #50ms;
        $fatal(1, "step_size: watchdog");
    end

endmodule
