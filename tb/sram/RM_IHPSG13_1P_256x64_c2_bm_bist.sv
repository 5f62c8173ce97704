// Testbench model of the 256x64 single-port SRAM: the PDK's behavioural core, a stuck-at bit and preloads.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  int          number;
  wire  [63:0] core_dout;

  initial number = lira_sram_fault::enrol($sformatf("%m"));

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // PRELOAD
  // The word is written into the core at a clock edge without an access, so
  // that it never meets one of the design's own.
  always @(posedge A_CLK)
    if (lira_sram_fault::preload_pending && lira_sram_fault::preload_target == number && !A_MEN && !A_BIST_EN) begin
      u_core.memory[lira_sram_fault::preload_address] = lira_sram_fault::preload_data;
      lira_sram_fault::preload_pending = 1'b0;
    end

  lira_sram_fault_port #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (64)
  ) u_read (
    .clk        (A_BIST_EN ? A_BIST_CLK : A_CLK),
    .read       (A_BIST_EN ? A_BIST_MEN && A_BIST_REN : A_MEN && A_REN),
    .addr       (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .number     (number),
    .core_rdata (core_dout),
    .rdata      (A_DOUT)
  );

endmodule
