// Single-port 512 x 64 SRAM macro with its read register.
module sram_sp_512x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rd_q
);

  logic [63:0] dout;

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // READ REGISTER
  // Captured every cycle with no enable, so nothing sits between DOUT and the flop. DOUT holds
  // between reads, so the register keeps the last word read.
  always_ff @(posedge clk) begin
    rd_q <= dout;
  end

endmodule
