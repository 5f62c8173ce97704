// Lira-ACC top level: front end, estimate path, control and four partitions.
module lira_acc
  import lira_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    reg_clk,
  input  logic                    reg_rst_n,

  // CONVERTER
  input  logic [LANES*8-1:0]      adc_data,
  input  logic                    adc_push,

  // SUM STREAM
  output logic [63:0]             sum_data,
  output logic                    sum_valid,
  output logic                    sum_last,
  input  logic                    sum_ready,

  // EVENT BUS
  input  logic [128:0]            evt_in,
  output logic [128:0]            evt_out,

  // REGISTER PORT
  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [11:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  // TEST
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic                    mbist_en,
  input  logic [SCAN_WIDTH-1:0]   scan_in,
  output logic [SCAN_WIDTH-1:0]   scan_out,
  output logic                    mbist_done,
  output logic                    mbist_fail
);

  // RESETS AND TEST CONTROL
  // The resets also disable the checks.
  // verilator lint_off SYNCASYNCNET
  logic                                reg_rst_sync_n;
  logic                                estimate_rst_n;
  logic                                front_rst_n;
  logic                                control_rst_n;
  logic                                east_rst_n;
  logic                                evt_north_rst_n;
  logic                                evt_south_rst_n;
  logic [PARTS-1:0]                    part_rst_n;
  // verilator lint_on SYNCASYNCNET
  logic                                mbist_en_q;
  logic [PARTS-1:0][PART_CHAINS-1:0]   part_scan_in;
  logic [PARTS-1:0][PART_CHAINS-1:0]   part_scan_out;

  lira_test_ctrl u_test_ctrl (
    .core_clk        (core_clk),
    .reg_clk         (reg_clk),
    .core_rst_n      (core_rst_n),
    .reg_rst_n       (reg_rst_n),
    .test_mode       (test_mode),
    .mbist_en        (mbist_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .reg_rst_sync_n  (reg_rst_sync_n),
    .estimate_rst_n  (estimate_rst_n),
    .front_rst_n     (front_rst_n),
    .control_rst_n   (control_rst_n),
    .east_rst_n      (east_rst_n),
    .evt_north_rst_n (evt_north_rst_n),
    .evt_south_rst_n (evt_south_rst_n),
    .part_rst_n      (part_rst_n),
    .mbist_en_q      (mbist_en_q),
    .part_scan_in    (part_scan_in),
    .part_scan_out   (part_scan_out)
  );

  // CONVERTER INPUT
  logic [LANES*8-1:0] adc_word;
  logic               adc_push_q;

  lira_adc_in u_adc_in (
    .clk        (core_clk),
    .rst_n      (front_rst_n),
    .adc_data   (adc_data),
    .adc_push   (adc_push),
    .adc_word   (adc_word),
    .adc_push_q (adc_push_q)
  );

  // REGISTER BRIDGE AND SETTINGS
  logic                    acc_valid;
  logic                    acc_write;
  logic [11:0]             acc_addr;
  logic [31:0]             acc_wdata;
  logic                    acc_done;
  logic [31:0]             acc_rdata;

  logic                    push_start;
  logic [7:0]              baseline;
  logic [15:0]             threshold;
  logic [3:0]              gain;
  logic [3:0]              win_enable;
  logic [3:0][9:0]         win_start;
  logic [3:0][6:0]         win_width_m1;
  logic [3:0][15:0]        reference;
  logic                    est_load;
  logic [23:0]             init_offset;
  logic [15:0]             init_scale;

  logic [23:0]             est_offset;
  logic [15:0]             est_scale;
  logic                    fit_done;
  logic [3:0]              fit_valid;
  logic [1:0]              fit_kind;
  logic                    fit_clamped;
  logic [3:0][19:0]        centroid;

  logic                    cfg_valid;
  logic                    cfg_write;
  logic [7:0]              cfg_addr;
  logic [31:0]             cfg_wdata;
  logic [PARTS-1:0]        cfg_rvalid_in;
  logic [PARTS-1:0][31:0]  cfg_rdata_in;

  logic                    drain_start;
  logic                    drain_done;
  logic                    limit_sent;
  logic                    ready;
  logic                    busy;

  lira_reg_bridge u_reg_bridge (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_sync_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_clk       (core_clk),
    .core_rst_n     (control_rst_n),
    .core_rst_raw_n (core_rst_n),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .test_mode      (test_mode)
  );

  // enable, closing and draining are read through the register map alone
  // verilator lint_off PINCONNECTEMPTY
  lira_settings u_settings (
    .clk           (core_clk),
    .rst_n         (control_rst_n),
    .acc_valid     (acc_valid),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_done      (acc_done),
    .acc_rdata     (acc_rdata),
    .adc_push_q    (adc_push_q),
    .push_start    (push_start),
    .enable        (),
    .baseline      (baseline),
    .threshold     (threshold),
    .gain          (gain),
    .win_enable    (win_enable),
    .win_start     (win_start),
    .win_width_m1  (win_width_m1),
    .reference     (reference),
    .est_load      (est_load),
    .init_offset   (init_offset),
    .init_scale    (init_scale),
    .est_offset    (est_offset),
    .est_scale     (est_scale),
    .fit_done      (fit_done),
    .fit_valid     (fit_valid),
    .fit_kind      (fit_kind),
    .fit_clamped   (fit_clamped),
    .centroid      (centroid),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid_in (cfg_rvalid_in),
    .cfg_rdata_in  (cfg_rdata_in),
    .drain_start   (drain_start),
    .drain_done    (drain_done),
    .limit_sent    (limit_sent),
    .ready         (ready),
    .busy          (busy),
    .closing       (),
    .draining      ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // ESTIMATE PATH
  lira_estimate u_estimate (
    .clk          (core_clk),
    .rst_n        (estimate_rst_n),
    .push_start   (push_start),
    .adc_word     (adc_word),
    .baseline     (baseline),
    .threshold    (threshold),
    .gain         (gain),
    .win_enable   (win_enable),
    .win_start    (win_start),
    .win_width_m1 (win_width_m1),
    .reference    (reference),
    .est_load     (est_load),
    .init_offset  (init_offset),
    .init_scale   (init_scale),
    .est_offset   (est_offset),
    .est_scale    (est_scale),
    .fit_done     (fit_done),
    .fit_valid    (fit_valid),
    .fit_kind     (fit_kind),
    .fit_clamped  (fit_clamped),
    .centroid     (centroid)
  );

  // DELAY BUFFER AND RESAMPLE FRONT
  logic [LANES*8-1:0]                  rd_word;
  logic                                win_load;
  logic                                win_odd;
  logic [7:0]                          shift;
  logic [5:0]                          phase;
  logic                                bist_en;
  logic                                bist_write;
  logic                                bist_read;
  logic [7:0]                          bist_addr;
  logic [LANES*8-1:0]                  bist_wdata;
  logic [PARTS-1:0][SMP_BYTES*8-1:0]   smp_data;
  logic [PARTS-1:0][5:0]               smp_phase;
  logic [PARTS-1:0]                    smp_valid;
  logic [PARTS-1:0][8:0]               smp_index;

  lira_delay_buffer u_delay_buffer (
    .clk        (core_clk),
    .rst_n      (front_rst_n),
    .adc_word   (adc_word),
    .push_start (push_start),
    .rd_word    (rd_word),
    .win_load   (win_load),
    .win_odd    (win_odd),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  lira_phase_acc u_phase_acc (
    .clk        (core_clk),
    .rst_n      (front_rst_n),
    .win_load   (win_load),
    .est_offset (est_offset),
    .est_scale  (est_scale),
    .shift      (shift),
    .phase      (phase)
  );

  lira_resample_front u_resample_front (
    .clk       (core_clk),
    .rst_n     (front_rst_n),
    .rd_word   (rd_word),
    .win_load  (win_load),
    .win_odd   (win_odd),
    .shift     (shift),
    .phase     (phase),
    .smp_data  (smp_data),
    .smp_phase (smp_phase),
    .smp_valid (smp_valid),
    .smp_index (smp_index)
  );

  // DRAIN AND SUM STREAM
  logic [PARTS-1:0]        drn_req;
  logic [9:0]              drn_addr;
  logic [PARTS-1:0]        drn_rvalid_in;
  logic [PARTS-1:0][63:0]  drn_rdata_in;
  logic                    slot_free;
  logic                    slot_take;
  logic                    beat_valid;
  logic [63:0]             beat_data;
  logic                    beat_last;
  logic                    last_sent;

  lira_drain_ctrl u_drain_ctrl (
    .clk           (core_clk),
    .rst_n         (east_rst_n),
    .drain_start   (drain_start),
    .drain_done    (drain_done),
    .drn_req       (drn_req),
    .drn_addr      (drn_addr),
    .drn_rvalid_in (drn_rvalid_in),
    .drn_rdata_in  (drn_rdata_in),
    .slot_free     (slot_free),
    .slot_take     (slot_take),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .last_sent     (last_sent)
  );

  lira_sum_out u_sum_out (
    .clk        (core_clk),
    .rst_n      (east_rst_n),
    .slot_take  (slot_take),
    .slot_free  (slot_free),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_last  (beat_last),
    .last_sent  (last_sent),
    .limit_sent (limit_sent),
    .sum_valid  (sum_valid),
    .sum_data   (sum_data),
    .sum_last   (sum_last),
    .sum_ready  (sum_ready),
    .scan_en    (scan_en)
  );

  // EVENT BUS
  lira_evt_pipe #(
    .WIDTH (129)
  ) u_evt_pipe (
    .clk         (core_clk),
    .north_rst_n (evt_north_rst_n),
    .south_rst_n (evt_south_rst_n),
    .evt_in      (evt_in),
    .evt_out     (evt_out)
  );

  // PARTITION PORT REGISTERS
  // One bank per partition, placed at its west or east pins, with the reset of
  // the front end or of the east strip. The sample ports are driven by the
  // resample front's bank registers, which are their port registers.
  logic [PARTS-1:0]                    part_cfg_valid;
  logic [PARTS-1:0]                    part_cfg_write;
  logic [PARTS-1:0][7:0]               part_cfg_addr;
  logic [PARTS-1:0][31:0]              part_cfg_wdata;
  logic [PARTS-1:0]                    part_drn_req;
  logic [PARTS-1:0][9:0]               part_drn_addr;
  logic [PARTS-1:0]                    part_mbist_en;

  for (genvar p = 0; p < PARTS; p++) begin : g_port
    always_ff @(posedge core_clk or negedge front_rst_n) begin
      if (!front_rst_n) begin
        part_cfg_valid[p] <= 1'b0;
        part_cfg_write[p] <= 1'b0;
        part_mbist_en[p] <= 1'b0;
      end else begin
        part_cfg_valid[p] <= cfg_valid;
        part_cfg_write[p] <= cfg_write;
        part_mbist_en[p] <= mbist_en_q;
      end
    end

    always_ff @(posedge core_clk or negedge east_rst_n) begin
      if (!east_rst_n) begin
        part_drn_req[p] <= 1'b0;
      end else begin
        part_drn_req[p] <= drn_req[p];
      end
    end

    always_ff @(posedge core_clk) begin
      part_cfg_addr[p] <= cfg_addr;
      part_cfg_wdata[p] <= cfg_wdata;
      part_drn_addr[p] <= drn_addr;
    end
  end

  // PARTITIONS
  logic [PARTS-1:0]                    part_cfg_rvalid;
  logic [PARTS-1:0][31:0]              part_cfg_rdata;
  logic [PARTS-1:0]                    part_drn_rvalid;
  logic [PARTS-1:0][63:0]              part_drn_rdata;
  logic [PARTS-1:0]                    part_mbist_done;
  logic [PARTS-1:0]                    part_mbist_fail;

  lira_part u_part0 (
    .core_clk   (core_clk),
    .core_rst_n (part_rst_n[0]),
    .smp_data   (smp_data[0]),
    .smp_phase  (smp_phase[0]),
    .smp_valid  (smp_valid[0]),
    .smp_index  (smp_index[0]),
    .cfg_valid  (part_cfg_valid[0]),
    .cfg_write  (part_cfg_write[0]),
    .cfg_addr   (part_cfg_addr[0]),
    .cfg_wdata  (part_cfg_wdata[0]),
    .cfg_rvalid (part_cfg_rvalid[0]),
    .cfg_rdata  (part_cfg_rdata[0]),
    .drn_req    (part_drn_req[0]),
    .drn_addr   (part_drn_addr[0]),
    .drn_rvalid (part_drn_rvalid[0]),
    .drn_rdata  (part_drn_rdata[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .mbist_en   (part_mbist_en[0]),
    .scan_in    (part_scan_in[0]),
    .scan_out   (part_scan_out[0]),
    .mbist_done (part_mbist_done[0]),
    .mbist_fail (part_mbist_fail[0])
  );

  lira_part u_part1 (
    .core_clk   (core_clk),
    .core_rst_n (part_rst_n[1]),
    .smp_data   (smp_data[1]),
    .smp_phase  (smp_phase[1]),
    .smp_valid  (smp_valid[1]),
    .smp_index  (smp_index[1]),
    .cfg_valid  (part_cfg_valid[1]),
    .cfg_write  (part_cfg_write[1]),
    .cfg_addr   (part_cfg_addr[1]),
    .cfg_wdata  (part_cfg_wdata[1]),
    .cfg_rvalid (part_cfg_rvalid[1]),
    .cfg_rdata  (part_cfg_rdata[1]),
    .drn_req    (part_drn_req[1]),
    .drn_addr   (part_drn_addr[1]),
    .drn_rvalid (part_drn_rvalid[1]),
    .drn_rdata  (part_drn_rdata[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .mbist_en   (part_mbist_en[1]),
    .scan_in    (part_scan_in[1]),
    .scan_out   (part_scan_out[1]),
    .mbist_done (part_mbist_done[1]),
    .mbist_fail (part_mbist_fail[1])
  );

  lira_part u_part2 (
    .core_clk   (core_clk),
    .core_rst_n (part_rst_n[2]),
    .smp_data   (smp_data[2]),
    .smp_phase  (smp_phase[2]),
    .smp_valid  (smp_valid[2]),
    .smp_index  (smp_index[2]),
    .cfg_valid  (part_cfg_valid[2]),
    .cfg_write  (part_cfg_write[2]),
    .cfg_addr   (part_cfg_addr[2]),
    .cfg_wdata  (part_cfg_wdata[2]),
    .cfg_rvalid (part_cfg_rvalid[2]),
    .cfg_rdata  (part_cfg_rdata[2]),
    .drn_req    (part_drn_req[2]),
    .drn_addr   (part_drn_addr[2]),
    .drn_rvalid (part_drn_rvalid[2]),
    .drn_rdata  (part_drn_rdata[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .mbist_en   (part_mbist_en[2]),
    .scan_in    (part_scan_in[2]),
    .scan_out   (part_scan_out[2]),
    .mbist_done (part_mbist_done[2]),
    .mbist_fail (part_mbist_fail[2])
  );

  lira_part u_part3 (
    .core_clk   (core_clk),
    .core_rst_n (part_rst_n[3]),
    .smp_data   (smp_data[3]),
    .smp_phase  (smp_phase[3]),
    .smp_valid  (smp_valid[3]),
    .smp_index  (smp_index[3]),
    .cfg_valid  (part_cfg_valid[3]),
    .cfg_write  (part_cfg_write[3]),
    .cfg_addr   (part_cfg_addr[3]),
    .cfg_wdata  (part_cfg_wdata[3]),
    .cfg_rvalid (part_cfg_rvalid[3]),
    .cfg_rdata  (part_cfg_rdata[3]),
    .drn_req    (part_drn_req[3]),
    .drn_addr   (part_drn_addr[3]),
    .drn_rvalid (part_drn_rvalid[3]),
    .drn_rdata  (part_drn_rdata[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .mbist_en   (part_mbist_en[3]),
    .scan_in    (part_scan_in[3]),
    .scan_out   (part_scan_out[3]),
    .mbist_done (part_mbist_done[3]),
    .mbist_fail (part_mbist_fail[3])
  );

  // RECEIVER REGISTERS
  logic [PARTS-1:0] mbist_done_in;
  logic [PARTS-1:0] mbist_fail_in;

  for (genvar p = 0; p < PARTS; p++) begin : g_receive
    always_ff @(posedge core_clk or negedge front_rst_n) begin
      if (!front_rst_n) begin
        cfg_rvalid_in[p] <= 1'b0;
        mbist_done_in[p] <= 1'b0;
        mbist_fail_in[p] <= 1'b0;
      end else begin
        cfg_rvalid_in[p] <= part_cfg_rvalid[p];
        mbist_done_in[p] <= part_mbist_done[p];
        mbist_fail_in[p] <= part_mbist_fail[p];
      end
    end

    always_ff @(posedge core_clk or negedge east_rst_n) begin
      if (!east_rst_n) begin
        drn_rvalid_in[p] <= 1'b0;
      end else begin
        drn_rvalid_in[p] <= part_drn_rvalid[p];
      end
    end

    always_ff @(posedge core_clk) begin
      cfg_rdata_in[p] <= part_cfg_rdata[p];
      drn_rdata_in[p] <= part_drn_rdata[p];
    end
  end

  // MEMORY BIST
  lira_mbist u_mbist (
    .clk        (core_clk),
    .rst_n      (front_rst_n),
    .mbist_en   (mbist_en_q),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_rdata (rd_word),
    .part_done  (mbist_done_in),
    .part_fail  (mbist_fail_in),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // CHECKS
  // The checks start once this block has been reset. The key reaches
  // CHECK_KEY only from its reset value, so a state that no reset has cleared
  // (a random power-up state) leaves them off.
  logic [31:0] check_key;
  logic        checks_on;

  always_ff @(posedge core_clk or negedge front_rst_n) begin
    if (!front_rst_n) begin
      check_key <= '0;
    end else if (check_key == '0) begin
      check_key <= lira_pkg::CHECK_KEY;
    end
  end

  assign checks_on = (check_key == lira_pkg::CHECK_KEY);

  // A window runs without a gap from index 0 to its last index. Its index 0
  // reaches the partition pins at most FIRST_BOUND cycles after its push, so
  // the last index arrives within FLUSH_CYCLES - 17 cycles and the partition
  // flush ends while busy still covers the push. Busy in the antecedent drops
  // a push whose window a core reset has cancelled.
  localparam int FIRST_BOUND = FLUSH_CYCLES - 17 - (WINDOW_CYCLES - 1);

  for (genvar p = 0; p < PARTS; p++) begin : g_check
    a_window_gapless : assert property (
      @(posedge core_clk) disable iff (!front_rst_n || !checks_on)
      $past(smp_valid[p]) && $past(smp_index[p]) != 9'(WINDOW_CYCLES - 1)
        |-> smp_valid[p] && smp_index[p] == $past(smp_index[p]) + 9'd1
    );

    // verilator lint_off TICKCOUNT
    a_window_in_time : assert property (
      @(posedge core_clk) disable iff (!front_rst_n || !checks_on)
      $past(push_start, FIRST_BOUND) && busy |-> smp_valid[p] && smp_index[p] < 9'(FIRST_BOUND)
    );
    // verilator lint_on TICKCOUNT

    a_window_busy : assert property (
      @(posedge core_clk) disable iff (!front_rst_n || !checks_on)
      smp_valid[p] |-> busy && ready
    );

    // Each partition answers exactly L_CFG and L_DRN cycles after its port registers
    a_cfg_latency : assert property (
      @(posedge core_clk) disable iff (!front_rst_n || !checks_on)
      part_cfg_rvalid[p] == $past(part_cfg_valid[p], L_CFG)
    );

    a_drain_latency : assert property (
      @(posedge core_clk) disable iff (!front_rst_n || !checks_on)
      part_drn_rvalid[p] == $past(part_drn_req[p], L_DRN)
    );
  end

endmodule
