// Registers, push acceptance, spectrum sequencing and coefficient access.
module lira_settings
  import lira_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // REGISTER ACCESS
  input  logic                   acc_valid,
  input  logic                   acc_write,
  input  logic [11:0]            acc_addr,
  input  logic [31:0]            acc_wdata,
  output logic                   acc_done,
  output logic [31:0]            acc_rdata,

  // PUSH
  input  logic                   adc_push_q,
  output logic                   push_start,

  // ACTIVE SET
  output logic                   enable,
  output logic [7:0]             baseline,
  output logic [15:0]            threshold,
  output logic [3:0]             gain,
  output logic [3:0]             win_enable,
  output logic [3:0][9:0]        win_start,
  output logic [3:0][6:0]        win_width_m1,
  output logic [3:0][15:0]       reference,
  output logic                   est_load,
  output logic [23:0]            init_offset,
  output logic [15:0]            init_scale,

  // ESTIMATE PATH
  input  logic [23:0]            est_offset,
  input  logic [15:0]            est_scale,
  input  logic                   fit_done,
  input  logic [3:0]             fit_valid,
  input  logic [1:0]             fit_kind,
  input  logic                   fit_clamped,
  input  logic [3:0][19:0]       centroid,

  // COEFFICIENT BUS
  output logic                   cfg_valid,
  output logic                   cfg_write,
  output logic [7:0]             cfg_addr,
  output logic [31:0]            cfg_wdata,
  input  logic [PARTS-1:0]       cfg_rvalid_in,
  input  logic [PARTS-1:0][31:0] cfg_rdata_in,

  // DRAIN
  output logic                   drain_start,
  input  logic                   drain_done,
  input  logic                   limit_sent,

  // STATUS
  output logic                   ready,
  output logic                   busy,
  output logic                   closing,
  output logic                   draining
);

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h001;
  localparam logic [11:0] ADDR_STATUS      = 12'h002;
  localparam logic [11:0] ADDR_ERROR       = 12'h003;
  localparam logic [11:0] ADDR_PUSH_COUNT  = 12'h004;
  localparam logic [11:0] ADDR_PUSHES      = 12'h005;
  localparam logic [11:0] ADDR_DROPPED     = 12'h006;
  localparam logic [11:0] ADDR_CLAMPED     = 12'h007;
  localparam logic [11:0] ADDR_SPECTRA     = 12'h008;
  localparam logic [11:0] ADDR_BASELINE    = 12'h010;
  localparam logic [11:0] ADDR_THRESHOLD   = 12'h011;
  localparam logic [11:0] ADDR_GAIN        = 12'h012;
  localparam logic [11:0] ADDR_INIT_OFFSET = 12'h013;
  localparam logic [11:0] ADDR_INIT_SCALE  = 12'h014;
  localparam logic [11:0] ADDR_COMMIT      = 12'h015;
  localparam logic [11:0] ADDR_EST_OFFSET  = 12'h020;
  localparam logic [11:0] ADDR_EST_SCALE   = 12'h021;
  localparam logic [11:0] ADDR_FIT_STATUS  = 12'h022;
  localparam logic [8:0]  PAGE_WINDOW      = 9'h003;     // 0x018 to 0x01F
  localparam logic [9:0]  PAGE_CENTROID    = 10'h009;    // 0x024 to 0x027
  localparam logic [1:0]  PAGE_COEF        = 2'b10;      // 0x800 to 0xBFF
  localparam logic [31:0] ID_VALUE         = 32'h4C524131;

  // Read selects, one for each register or page of the map
  localparam int READ_ID          = 0;
  localparam int READ_CTRL        = 1;
  localparam int READ_STATUS      = 2;
  localparam int READ_ERROR       = 3;
  localparam int READ_PUSH_COUNT  = 4;
  localparam int READ_PUSHES      = 5;
  localparam int READ_DROPPED     = 6;
  localparam int READ_CLAMPED     = 7;
  localparam int READ_SPECTRA     = 8;
  localparam int READ_BASELINE    = 9;
  localparam int READ_THRESHOLD   = 10;
  localparam int READ_GAIN        = 11;
  localparam int READ_INIT_OFFSET = 12;
  localparam int READ_INIT_SCALE  = 13;
  localparam int READ_COMMIT      = 14;
  localparam int READ_EST_OFFSET  = 15;
  localparam int READ_EST_SCALE   = 16;
  localparam int READ_FIT_STATUS  = 17;
  localparam int READ_WINDOW      = 18;
  localparam int READ_REFERENCE   = 19;
  localparam int READ_CENTROID    = 20;
  localparam int READS            = 21;

  // The partitions leave reset with this block and finish their init sweep
  // within 260 cycles. Ready is raised five cycles short of INIT_CYCLES, which
  // covers the core reset synchronizer and the region's release register
  // ahead of this block.
  localparam int READY_CYCLES = INIT_CYCLES - 5;
  localparam int INIT_BITS    = $clog2(READY_CYCLES);
  localparam int FLUSH_BITS   = $clog2(FLUSH_CYCLES + 1);
  localparam int HOLD_BITS    = $clog2(WINDOW_CYCLES);

  logic                  coef_access;
  logic                  reg_write;
  logic                  ctrl_write;
  logic                  drain_now;
  logic                  clear_counters;
  logic                  commit_write;
  logic                  window_write;
  logic                  reference_write;
  logic [1:0]            page_index;
  logic                  coef_reject;

  logic [15:0]           push_count;
  logic [15:0]           spectrum_count;
  logic                  count_taken;     // the spectrum has taken its push count
  logic [15:0]           pushes;
  logic [31:0]           dropped;
  logic [31:0]           clamped;
  logic [31:0]           spectra;
  logic                  coef_error;
  logic                  commit_pending;
  logic                  commit_load;

  logic [7:0]            staged_baseline;
  logic [15:0]           staged_threshold;
  logic [3:0]            staged_gain;
  logic [23:0]           staged_init_offset;
  logic [15:0]           staged_init_scale;
  logic [3:0]            staged_win_enable;
  logic [3:0][9:0]       staged_win_start;
  logic [3:0][6:0]       staged_win_width_m1;
  logic [3:0][15:0]      staged_reference;

  logic [3:0]            fit_valid_q;
  logic [1:0]            fit_kind_q;
  logic                  fit_clamped_q;
  logic [3:0][19:0]      centroid_q;

  logic [INIT_BITS-1:0]  init_count;
  logic [FLUSH_BITS-1:0] flush_count;
  logic [HOLD_BITS-1:0]  hold_count;
  logic                  push_blocked;
  logic                  closing_now;
  logic                  push_dropped;
  logic [15:0]           pushes_next;
  logic                  first_push;
  logic                  last_push_same;
  logic                  last_push_new;
  logic                  counting_push;
  logic                  drop_event;
  logic                  drain_end;
  logic                  drain_launch;
  logic                  limit_seen;
  logic                  sum_saturated;

  logic                  coef_waiting;
  logic                  coef_active;
  logic [1:0]            coef_part;
  logic                  coef_answer;

  logic                  read_stage;      // the access is answered from the register map
  logic                  read_zero;       // a rejected coefficient access reads 0
  logic [READS-1:0]      read_select;
  logic [READS-1:0]      read_select_next;
  logic [1:0]            read_index;      // window, reference or centroid number
  logic [READS-1:0][31:0] read_source;
  logic [31:0]           read_value;

  // ACCESS DECODE
  assign coef_access     = acc_valid & (acc_addr[11:10] == PAGE_COEF);
  assign reg_write       = acc_valid & acc_write & (acc_addr[11:10] != PAGE_COEF);
  assign ctrl_write      = reg_write & (acc_addr == ADDR_CTRL);
  assign drain_now       = ctrl_write & acc_wdata[1];
  assign clear_counters  = ctrl_write & acc_wdata[2];
  assign commit_write    = reg_write & (acc_addr == ADDR_COMMIT) & acc_wdata[0];
  assign window_write    = reg_write & (acc_addr[11:3] == PAGE_WINDOW) & !acc_addr[0];
  assign reference_write = reg_write & (acc_addr[11:3] == PAGE_WINDOW) & acc_addr[0];
  assign page_index      = acc_addr[2:1];

  // Rejected coefficient accesses are answered at once and leave the
  // partitions untouched.
  assign coef_reject = coef_access & (enable | busy | closing);

  // HOST REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      push_count <= 16'd1;
      staged_baseline <= '0;
      staged_threshold <= '0;
      staged_gain <= '0;
      staged_init_offset <= '0;
      staged_init_scale <= '0;
      staged_win_enable <= '0;
      staged_win_start <= '0;
      staged_win_width_m1 <= '0;
      staged_reference <= '0;
    end else begin
      if (ctrl_write) begin
        enable <= acc_wdata[0];
      end

      if (reg_write && acc_addr == ADDR_PUSH_COUNT) begin
        push_count <= acc_wdata[15:0];
      end

      if (reg_write && acc_addr == ADDR_BASELINE) begin
        staged_baseline <= acc_wdata[7:0];
      end

      if (reg_write && acc_addr == ADDR_THRESHOLD) begin
        staged_threshold <= acc_wdata[15:0];
      end

      if (reg_write && acc_addr == ADDR_GAIN) begin
        staged_gain <= acc_wdata[3:0];
      end

      if (reg_write && acc_addr == ADDR_INIT_OFFSET) begin
        staged_init_offset <= acc_wdata[23:0];
      end

      if (reg_write && acc_addr == ADDR_INIT_SCALE) begin
        staged_init_scale <= acc_wdata[15:0];
      end

      if (window_write) begin
        staged_win_enable[page_index] <= acc_wdata[31];
        staged_win_width_m1[page_index] <= acc_wdata[22:16];
        staged_win_start[page_index] <= acc_wdata[9:0];
      end

      if (reference_write) begin
        staged_reference[page_index] <= acc_wdata[15:0];
      end
    end
  end

  // COMMIT AND WORKING SET
  // A commit written in the cycle of an accepted push stays pending for the
  // next push, since that push copies the staged set as it stood before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_load <= 1'b0;
      est_load <= 1'b0;
      baseline <= '0;
      threshold <= '0;
      gain <= '0;
      init_offset <= '0;
      init_scale <= '0;
      win_enable <= '0;
      win_start <= '0;
      win_width_m1 <= '0;
      reference <= '0;
    end else begin
      if (commit_write) begin
        commit_pending <= 1'b1;
        commit_load <= acc_wdata[1];
      end else if (push_start) begin
        commit_pending <= 1'b0;
        commit_load <= 1'b0;
      end

      est_load <= push_start & commit_pending & commit_load;

      if (push_start && commit_pending) begin
        baseline <= staged_baseline;
        threshold <= staged_threshold;
        gain <= staged_gain;
        init_offset <= staged_init_offset;
        init_scale <= staged_init_scale;
        win_enable <= staged_win_enable;
        win_start <= staged_win_start;
        win_width_m1 <= staged_win_width_m1;
        reference <= staged_reference;
      end
    end
  end

  // INIT SWEEP WAIT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= '0;
      ready <= 1'b0;
    end else if (!ready) begin
      init_count <= init_count + 1'b1;
      ready <= (init_count == INIT_BITS'(READY_CYCLES - 1));
    end
  end

  // DRAIN END
  // drain_done comes from the east strip, so it is registered here first. It
  // is seen a cycle after the last beat's transfer, and the converter input's
  // second stage delays each push by the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_end <= 1'b0;
    end else begin
      drain_end <= drain_done;
    end
  end

  // PUSH ACCEPTANCE
  // The last beat's transfer reopens acceptance in the cycle in which a push
  // sampled at that edge is judged, one cycle before closing falls.
  assign closing_now  = closing & !drain_end;
  assign push_start   = adc_push_q & enable & ready & !push_blocked & !closing_now;
  assign push_dropped = adc_push_q & enable & !push_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
      push_blocked <= 1'b0;
    end else if (push_start) begin
      hold_count <= HOLD_BITS'(WINDOW_CYCLES - 1);
      push_blocked <= 1'b1;
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
      push_blocked <= (hold_count != HOLD_BITS'(1));
    end
  end

  // WINDOW IN FLIGHT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= '0;
      busy <= 1'b0;
    end else if (push_start) begin
      flush_count <= FLUSH_BITS'(FLUSH_CYCLES);
      busy <= 1'b1;
    end else if (flush_count != '0) begin
      flush_count <= flush_count - 1'b1;
      busy <= (flush_count != FLUSH_BITS'(1));
    end
  end

  // SPECTRUM
  // A spectrum takes its push count from PUSH_COUNT at its first accepted
  // push. The spectrum that ends with drain_end is replaced in the same cycle,
  // so a push judged then is the first of the next spectrum.
  assign first_push     = !count_taken | drain_end;
  assign pushes_next    = pushes + 16'd1;
  assign last_push_same = (spectrum_count != 16'd0) & (pushes_next == spectrum_count);
  assign last_push_new  = (push_count == 16'd1);
  assign counting_push  = push_start & (first_push ? last_push_new : last_push_same);
  assign drain_launch   = closing & !draining & ready & !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushes <= '0;
      spectrum_count <= 16'd1;
      count_taken <= 1'b0;
      spectra <= '0;
      closing <= 1'b0;
      draining <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      if (drain_end) begin
        pushes <= {15'd0, push_start};
        count_taken <= push_start;
      end else if (push_start) begin
        pushes <= pushes_next;
        count_taken <= 1'b1;
      end

      if (push_start && first_push) begin
        spectrum_count <= push_count;
      end

      if (drain_end) begin
        spectra <= spectra + 32'd1;
      end

      if (counting_push || (drain_now && !closing_now)) begin
        closing <= 1'b1;
      end else if (drain_end) begin
        closing <= 1'b0;
      end

      if (drain_launch) begin
        draining <= 1'b1;
      end else if (drain_end) begin
        draining <= 1'b0;
      end

      drain_start <= drain_launch;
    end
  end

  // COUNTERS AND FIT RESULTS
  // A drop is counted one cycle late, which no register read can tell apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
      dropped <= '0;
      clamped <= '0;
      fit_valid_q <= '0;
      fit_kind_q <= '0;
      fit_clamped_q <= 1'b0;
      centroid_q <= '0;
    end else begin
      drop_event <= push_dropped & !clear_counters;

      if (clear_counters) begin
        dropped <= '0;
      end else if (drop_event) begin
        dropped <= dropped + 32'd1;
      end

      if (clear_counters) begin
        clamped <= '0;
      end else if (fit_done && fit_clamped) begin
        clamped <= clamped + 32'd1;
      end

      if (fit_done) begin
        fit_valid_q <= fit_valid;
        fit_kind_q <= fit_kind;
        fit_clamped_q <= fit_clamped;
        centroid_q <= centroid;
      end
    end
  end

  // SATURATED SUMS
  // limit_sent comes from the east strip, so it is registered here first, like
  // drain_done. A limit beat in the cycle of a clear sets the bit again, so no
  // saturated spectrum goes unreported.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_seen <= 1'b0;
      sum_saturated <= 1'b0;
    end else begin
      limit_seen <= limit_sent;

      if (limit_seen) begin
        sum_saturated <= 1'b1;
      end else if (clear_counters) begin
        sum_saturated <= 1'b0;
      end
    end
  end

  // COEFFICIENT ACCESS
  // An accepted access waits for the init sweep, then one cfg_valid goes to
  // all four partitions and the answer of the addressed one completes it.
  assign coef_answer = coef_active & cfg_rvalid_in[coef_part];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_waiting <= 1'b0;
      coef_active <= 1'b0;
      coef_error <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      if (coef_access && !coef_reject) begin
        coef_waiting <= 1'b1;
      end else if (ready) begin
        coef_waiting <= 1'b0;
      end

      if (coef_waiting && ready) begin
        coef_active <= 1'b1;
      end else if (coef_answer) begin
        coef_active <= 1'b0;
      end

      cfg_valid <= coef_waiting & ready;

      if (coef_reject) begin
        coef_error <= 1'b1;
      end else if (reg_write && acc_addr == ADDR_ERROR && acc_wdata[0]) begin
        coef_error <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coef_access) begin
      cfg_write <= acc_write;
      cfg_addr <= acc_addr[7:0];
      cfg_wdata <= acc_wdata;
      coef_part <= acc_addr[9:8];
    end
  end

  // READ DATA
  // A read takes two cycles: the address is decoded into one select per
  // register in the cycle of acc_valid, and the selected value is loaded in
  // the next. The bridge waits for acc_done, so only the answer moves.
  always_comb begin
    read_select_next[READ_ID]          = acc_addr == ADDR_ID;
    read_select_next[READ_CTRL]        = acc_addr == ADDR_CTRL;
    read_select_next[READ_STATUS]      = acc_addr == ADDR_STATUS;
    read_select_next[READ_ERROR]       = acc_addr == ADDR_ERROR;
    read_select_next[READ_PUSH_COUNT]  = acc_addr == ADDR_PUSH_COUNT;
    read_select_next[READ_PUSHES]      = acc_addr == ADDR_PUSHES;
    read_select_next[READ_DROPPED]     = acc_addr == ADDR_DROPPED;
    read_select_next[READ_CLAMPED]     = acc_addr == ADDR_CLAMPED;
    read_select_next[READ_SPECTRA]     = acc_addr == ADDR_SPECTRA;
    read_select_next[READ_BASELINE]    = acc_addr == ADDR_BASELINE;
    read_select_next[READ_THRESHOLD]   = acc_addr == ADDR_THRESHOLD;
    read_select_next[READ_GAIN]        = acc_addr == ADDR_GAIN;
    read_select_next[READ_INIT_OFFSET] = acc_addr == ADDR_INIT_OFFSET;
    read_select_next[READ_INIT_SCALE]  = acc_addr == ADDR_INIT_SCALE;
    read_select_next[READ_COMMIT]      = acc_addr == ADDR_COMMIT;
    read_select_next[READ_EST_OFFSET]  = acc_addr == ADDR_EST_OFFSET;
    read_select_next[READ_EST_SCALE]   = acc_addr == ADDR_EST_SCALE;
    read_select_next[READ_FIT_STATUS]  = acc_addr == ADDR_FIT_STATUS;
    read_select_next[READ_WINDOW]      = acc_addr[11:3] == PAGE_WINDOW && !acc_addr[0];
    read_select_next[READ_REFERENCE]   = acc_addr[11:3] == PAGE_WINDOW && acc_addr[0];
    read_select_next[READ_CENTROID]    = acc_addr[11:2] == PAGE_CENTROID;
  end

  always_ff @(posedge clk) begin
    read_select <= read_select_next;
    read_index <= read_select_next[READ_CENTROID] ? acc_addr[1:0] : page_index;
    read_zero <= coef_access;
  end

  always_comb begin
    read_source[READ_ID]          = ID_VALUE;
    read_source[READ_CTRL]        = {31'd0, enable};
    read_source[READ_STATUS]      = {25'd0, sum_saturated, coef_error, commit_pending, draining, closing, busy, ready};
    read_source[READ_ERROR]       = {31'd0, coef_error};
    read_source[READ_PUSH_COUNT]  = {16'd0, push_count};
    read_source[READ_PUSHES]      = {16'd0, pushes};
    read_source[READ_DROPPED]     = dropped;
    read_source[READ_CLAMPED]     = clamped;
    read_source[READ_SPECTRA]     = spectra;
    read_source[READ_BASELINE]    = {24'd0, staged_baseline};
    read_source[READ_THRESHOLD]   = {16'd0, staged_threshold};
    read_source[READ_GAIN]        = {28'd0, staged_gain};
    read_source[READ_INIT_OFFSET] = {8'd0, staged_init_offset};
    read_source[READ_INIT_SCALE]  = {16'd0, staged_init_scale};
    read_source[READ_COMMIT]      = {30'd0, commit_load, commit_pending};
    read_source[READ_EST_OFFSET]  = {8'd0, est_offset};
    read_source[READ_EST_SCALE]   = {16'd0, est_scale};
    read_source[READ_FIT_STATUS]  = {23'd0, fit_clamped_q, 2'd0, fit_kind_q, fit_valid_q};
    read_source[READ_WINDOW]      = {staged_win_enable[read_index], 8'd0, staged_win_width_m1[read_index], 6'd0,
                                     staged_win_start[read_index]};
    read_source[READ_REFERENCE]   = {16'd0, staged_reference[read_index]};
    read_source[READ_CENTROID]    = {12'd0, centroid_q[read_index]};

    read_value = '0;
    for (int i = 0; i < READS; i++) begin
      read_value = read_value | (read_source[i] & {32{read_select[i]}});
    end
  end

  // ACCESS ANSWER
  // Every access but an accepted coefficient access is answered through the
  // read stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      read_stage <= acc_valid & !(coef_access & !coef_reject);
      acc_done <= read_stage | coef_answer;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_answer) begin
      acc_rdata <= cfg_write ? 32'd0 : cfg_rdata_in[coef_part];
    end else if (read_stage) begin
      acc_rdata <= read_zero ? 32'd0 : read_value;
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

  a_one_access : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    !acc_valid || (!coef_waiting && !coef_active)
  );

  a_drain_in_spectrum : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    !drain_end || (closing && draining)
  );

endmodule
