// ---------------------------------------------------------------
// sram_256x32.sv: 256x32 single-port SRAM with read register
// ---------------------------------------------------------------

module sram_256x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        read_pending;
  logic        data_clock;
  logic [31:0] macro_data;

  // Read data register
  always_ff @(posedge clk) begin
    read_pending <= men & ~wen;
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    rdata <= macro_data;
  end

  // Macro, BIST port tied off
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (men & wen),
    .A_REN       (men & ~wen),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  ({32{1'b0}}),
    .A_BIST_BM   ({32{1'b0}})
  );

endmodule
