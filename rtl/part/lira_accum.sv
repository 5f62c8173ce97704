// Accumulation memories with the init sweep and the read, add and write pipeline.
module lira_accum
  import lira_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // window
  input  logic                        valid,         // with index
  input  logic [8:0]                  index,
  input  logic [PART_LANES-1:0][13:0] result,        // six cycles after index

  // drain
  input  logic                        drain_read,
  input  logic [1:0]                  drain_read_sel,
  input  logic [7:0]                  drain_read_word,
  input  logic                        drain_clear,
  input  logic [1:0]                  drain_clear_sel,
  input  logic [7:0]                  drain_clear_word,
  output logic [3:0][63:0]            capture,

  // BIST
  input  logic [3:0]                  bist_en,
  input  logic [3:0]                  bist_write,
  input  logic [3:0]                  bist_read,
  input  logic [3:0][7:0]             bist_addr,
  input  logic [3:0][63:0]            bist_wdata
);

  // Memory m holds lane pair m/2 for window cycles of parity m%2.

  // WINDOW PIPELINE
  // Read at stage 5, capture at 6, add at 7, write at 8 in the other parity.
  logic [7:1] valid_d;
  logic [8:0] index_d [1:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_d <= '0;
    end else begin
      valid_d <= {valid_d[6:1], valid};
    end
  end

  always_ff @(posedge clk) begin
    index_d[1] <= index;
    for (int n = 2; n <= 7; n++) begin
      index_d[n] <= index_d[n-1];
    end
  end

  // INIT SWEEP
  // The sweep runs until init_done is set. The kit has no flop with a set
  // pin, so a flop reset to one would hold its complement, which the
  // equivalence check cannot pair behind the partition's reset multiplexer.
  logic       init_done;
  logic       init_active;
  logic [7:0] init_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done <= 1'b0;
      init_word <= '0;
    end else if (!init_done) begin
      init_word <= init_word + 1'b1;
      if (init_word == 8'hff) begin
        init_done <= 1'b1;
      end
    end
  end

  assign init_active = !init_done;

  // SUMS
  // A sum register reads zero whenever no window write is due, so the init
  // sweep and the drain clear write it unchanged. It needs no reset, since
  // the reset clears valid_d and the sum is zero from the first clock edge of
  // the reset on. The operand signs, and whether the stored sum sits at a
  // limit, are registered beside it for the clamp, which stays off the
  // capture-to-sum path.
  logic [1:0][63:0] sum;
  logic [1:0][1:0]  stored_sign;
  logic [1:0][1:0]  stored_limit;
  logic [1:0][1:0]  result_sign;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      if (valid_d[6]) begin
        sum[q][31:0] <= capture[2*q + int'(index_d[6][0])][31:0] + 32'(signed'(result[2*q]));
        sum[q][63:32] <= capture[2*q + int'(index_d[6][0])][63:32] + 32'(signed'(result[2*q+1]));
        stored_sign[q][0] <= capture[2*q + int'(index_d[6][0])][31];
        stored_sign[q][1] <= capture[2*q + int'(index_d[6][0])][63];
        stored_limit[q][0] <= capture[2*q + int'(index_d[6][0])][30:0] == {31{!capture[2*q + int'(index_d[6][0])][31]}};
        stored_limit[q][1] <= capture[2*q + int'(index_d[6][0])][62:32] == {31{!capture[2*q + int'(index_d[6][0])][63]}};
        result_sign[q][0] <= result[2*q][13];
        result_sign[q][1] <= result[2*q+1][13];
      end else begin
        sum[q] <= '0;
        stored_sign[q] <= '0;
        stored_limit[q] <= '0;
        result_sign[q] <= '0;
      end
    end
  end

  // SATURATION
  // Both operands are in range, so the sum wrapped exactly when they share a
  // sign that the sum does not have. A stored sum at a limit is written back
  // unchanged, so that a clamped sum never drains below its limit unreported.
  logic [1:0][1:0]  overflow;
  logic [1:0][1:0]  clamp;
  logic [1:0][63:0] write_data;

  for (genvar q = 0; q < 2; q++) begin : g_clamp
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign overflow[q][h] = (stored_sign[q][h] == result_sign[q][h]) && (sum[q][32*h+31] != stored_sign[q][h]);
      assign clamp[q][h] = overflow[q][h] || stored_limit[q][h];
      assign write_data[q][32*h +: 32] = !clamp[q][h] ? sum[q][32*h +: 32] :
                                         stored_sign[q][h] ? lira_pkg::SUM_MIN : lira_pkg::SUM_MAX;
    end
  end

  // CHECKS
  // The checks start once this block has been reset. The key reaches
  // CHECK_KEY only from its reset value, so a state that no reset has cleared
  // (a random power-up state) leaves them off.
  logic [31:0] check_key;
  logic        checks_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_key <= '0;
    end else if (check_key == '0) begin
      check_key <= lira_pkg::CHECK_KEY;
    end
  end

  assign checks_on = (check_key == lira_pkg::CHECK_KEY);

  // MEMORY PINS
  logic [3:0]      sram_en;
  logic [3:0]      sram_we;
  logic [3:0][7:0] sram_addr;
  logic [3:0][63:0] sram_rdata;

  for (genvar m = 0; m < 4; m++) begin : g_pins
    logic window_read;
    logic window_write;
    logic drain_read_hit;
    logic drain_clear_hit;

    assign window_read = valid_d[4] && index_d[4][0] == 1'(m % 2);
    assign window_write = valid_d[7] && index_d[7][0] == 1'(m % 2);
    assign drain_read_hit = drain_read && drain_read_sel == 2'(m);
    assign drain_clear_hit = drain_clear && drain_clear_sel == 2'(m);

    assign sram_en[m] = init_active || drain_read_hit || drain_clear_hit || window_write || window_read;
    assign sram_we[m] = init_active || drain_clear_hit || window_write;
    assign sram_addr[m] = init_active     ? init_word :
                          drain_read_hit  ? drain_read_word :
                          drain_clear_hit ? drain_clear_word :
                          window_write    ? index_d[7][8:1] : index_d[4][8:1];

    // Even spacing of window starts keeps a read and a write off one macro
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(window_read && window_write));
  end

  lira_sram_1p_256x64 u_accum_p0_e (
    .clk        (clk),
    .en         (sram_en[0]),
    .we         (sram_we[0]),
    .addr       (sram_addr[0]),
    .wdata      (write_data[0]),
    .wmask      ({64{1'b1}}),
    .rdata      (sram_rdata[0]),
    .bist_en    (bist_en[0]),
    .bist_write (bist_write[0]),
    .bist_read  (bist_read[0]),
    .bist_addr  (bist_addr[0]),
    .bist_wdata (bist_wdata[0])
  );

  lira_sram_1p_256x64 u_accum_p0_o (
    .clk        (clk),
    .en         (sram_en[1]),
    .we         (sram_we[1]),
    .addr       (sram_addr[1]),
    .wdata      (write_data[0]),
    .wmask      ({64{1'b1}}),
    .rdata      (sram_rdata[1]),
    .bist_en    (bist_en[1]),
    .bist_write (bist_write[1]),
    .bist_read  (bist_read[1]),
    .bist_addr  (bist_addr[1]),
    .bist_wdata (bist_wdata[1])
  );

  lira_sram_1p_256x64 u_accum_p1_e (
    .clk        (clk),
    .en         (sram_en[2]),
    .we         (sram_we[2]),
    .addr       (sram_addr[2]),
    .wdata      (write_data[1]),
    .wmask      ({64{1'b1}}),
    .rdata      (sram_rdata[2]),
    .bist_en    (bist_en[2]),
    .bist_write (bist_write[2]),
    .bist_read  (bist_read[2]),
    .bist_addr  (bist_addr[2]),
    .bist_wdata (bist_wdata[2])
  );

  lira_sram_1p_256x64 u_accum_p1_o (
    .clk        (clk),
    .en         (sram_en[3]),
    .we         (sram_we[3]),
    .addr       (sram_addr[3]),
    .wdata      (write_data[1]),
    .wmask      ({64{1'b1}}),
    .rdata      (sram_rdata[3]),
    .bist_en    (bist_en[3]),
    .bist_write (bist_write[3]),
    .bist_read  (bist_read[3]),
    .bist_addr  (bist_addr[3]),
    .bist_wdata (bist_wdata[3])
  );

  // CAPTURE
  // Plain flops on the macro outputs with gated clocks, as in the coefficient store.
  logic [3:0] read_issued;
  logic [3:0] capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
    end else begin
      read_issued <= sram_en & ~sram_we;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_capture
    lira_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_issued[m] || bist_en[m]),
      .test_enable (scan_en),
      .gclk        (capture_clk[m])
    );

    logic [63:0] captured;

    always_ff @(posedge capture_clk[m]) begin
      captured <= sram_rdata[m];
    end

    assign capture[m] = captured;
  end

endmodule
