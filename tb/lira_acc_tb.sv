`timescale 1ns / 1ps

module lira_acc_tb;

  // SCENARIO OPCODES
  localparam logic [7:0] OP_END          = 8'h00;
  localparam logic [7:0] OP_DATA         = 8'h01;
  localparam logic [7:0] OP_ZEROS        = 8'h02;
  localparam logic [7:0] OP_WRITE        = 8'h03;
  localparam logic [7:0] OP_READ         = 8'h04;
  localparam logic [7:0] OP_WAIT_READY   = 8'h05;
  localparam logic [7:0] OP_READY_MODE   = 8'h06;
  localparam logic [7:0] OP_BEAT         = 8'h08;
  localparam logic [7:0] OP_WAIT_BEATS   = 8'h09;
  localparam logic [7:0] OP_WAIT_DRAINED = 8'h0A;
  localparam logic [7:0] OP_CORE_RESET   = 8'h0B;
  localparam logic [7:0] OP_REG_RESET    = 8'h0C;
  localparam logic [7:0] OP_WRITE_NB     = 8'h0D;
  localparam logic [7:0] OP_WAIT_REG     = 8'h0E;
  localparam logic [7:0] OP_MBIST        = 8'h0F;
  localparam logic [7:0] OP_MARK         = 8'h10;
  localparam logic [7:0] OP_READ_EITHER  = 8'h11;
  localparam logic [7:0] OP_READ_NB      = 8'h12;
  localparam logic [7:0] OP_CYCLES       = 8'h13;
  localparam logic [7:0] OP_TEST_MODE    = 8'h14;
  localparam logic [7:0] OP_LAST_BEAT    = 8'h15;
  localparam logic [7:0] OP_PRELOAD      = 8'h16;
  localparam logic [7:0] OP_NONE         = 8'hFF;   // fills the script past the file's last line

  // LIMITS
  localparam int SCRIPT_DEPTH         = 1 << 20;
  localparam longint READY_TIMEOUT    = 2000;    // core cycles
  localparam longint DRAINED_TIMEOUT  = 20000;   // core cycles
  localparam longint BEAT_GAP_TIMEOUT = 20000;   // core cycles without a beat
  localparam int ACK_TIMEOUT          = 8000;    // reg_clk cycles per handshake phase
  localparam longint WINDOW_CYCLES    = 512;
  localparam int BEATS                = 4096;    // beats of a drain
  localparam int RELEASE_SLACK        = 3;       // cycles after a core reset in which evt_out may still read 0
  localparam int PRELOAD_CYCLES       = 1;       // core cycles of a preload, as the model counts them

  localparam logic [11:0] STATUS_ADDR = 12'h002;

  // DUT PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b1;
  logic [127:0] adc_data = '0;
  logic         adc_push = 1'b0;
  logic [63:0]  sum_data;
  logic         sum_valid;
  logic         sum_last;
  logic         sum_ready = 1'b0;
  logic [128:0] evt_in = '0;
  logic [128:0] evt_out;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         mbist_en = 1'b0;
  logic [20:0]  scan_in = '0;
  logic [20:0]  scan_out;
  logic         mbist_done;
  logic         mbist_fail;

  lira_acc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .adc_data   (adc_data),
    .adc_push   (adc_push),
    .sum_data   (sum_data),
    .sum_valid  (sum_valid),
    .sum_last   (sum_last),
    .sum_ready  (sum_ready),
    .evt_in     (evt_in),
    .evt_out    (evt_out),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_en   (mbist_en),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // FAILURE REPORT
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
      $finish;
    end
  endtask

  // CLOCKS
  // Inputs change on the falling edge of core_clk. Outputs are sampled on the rising edge of
  // sample_clk, a quarter period before the rising edge of core_clk, where both have settled.
  real             period_ns = 6.45;
  logic            sample_clk = 1'b0;
  longint unsigned cycle = 0;           // counts falling edges of core_clk
  realtime         core_fall_time = -1.0;

  initial begin : core_clock
    realtime half;
    realtime lead;
    void'($value$plusargs("period_ns=%f", period_ns));
    half = period_ns / 2.0;
    lead = $floor(period_ns * 250.0) / 1000.0;
    forever begin
      #(lead) sample_clk = 1'b1;
      #(half - lead) core_clk = 1'b1;
      #(lead) sample_clk = 1'b0;
      #(half - lead);
      cycle++;
      core_fall_time = $realtime;
      core_clk = 1'b0;
    end
  end

  // The phase offset keeps reg_clk edges off every core_clk and sample_clk edge at 6.45 ns.
  initial begin : register_clock
    #11.111;
    forever begin
      #25.0 reg_clk = 1'b1;
      #25.0;
      reg_clk = 1'b0;
    end
  end

  // SHARED STATE
  bit              checks_on = 1'b0;   // set once the first core reset is applied
  logic [64:0]     expected_beats[$];  // {sum_last, sum_data}
  logic [64:0]     early_beats[$];     // received before their BEAT command
  int unsigned     beats_received = 0;
  int unsigned     script_index = 0;

  logic [1:0]      ready_mode = 2'd0;
  logic [7:0]      ready_probability = 8'd0;
  logic [31:0]     ready_seed = 32'd1;
  int unsigned     ready_seed_count = 0;

  function automatic string beat_text(input logic [64:0] beat);
    return $sformatf("data %016h last %b", beat[63:0], beat[64]);
  endfunction

  int unsigned beats_compared = 0;       // since the last core reset
  int unsigned beats_checked_total = 0;

  task automatic compare_beat(input logic [64:0] received, input logic [64:0] expected);
    if (received !== expected)
      fail($sformatf("beat %0d: received %s, expected %s", beats_compared, beat_text(received), beat_text(expected)));
    beats_compared++;
    beats_checked_total++;
  endtask

  // SUM_READY DRIVER
  logic [31:0] ready_lfsr = 32'd1;
  int unsigned ready_seeds_taken = 0;
  logic        ready_steady = 1'b1;    // sum_ready of this cycle comes from READY_MODE 0

  function automatic logic [31:0] lfsr32_step(input logic [31:0] state);
    for (int i = 0; i < 8; i++)
      state = state[0] ? ((state >> 1) ^ 32'h8020_0003) : (state >> 1);
    return state;
  endfunction

  // LAST_BEAT with READY_MODE 1 holds the drain's last beat: sum_ready is low from the cycle
  // in which only that beat is left, and high again last_hold cycles later.
  bit          last_armed = 1'b0;
  bit          last_holding = 1'b0;
  int unsigned last_hold = 0;
  int unsigned hold_left = 0;
  int unsigned drain_index = 0;        // beats of the drain in progress

  always @(negedge core_clk) begin : ready_driver
    if (ready_seeds_taken != ready_seed_count) begin
      ready_seeds_taken = ready_seed_count;
      ready_lfsr = (ready_seed == 32'd0) ? 32'h1 : ready_seed;
    end
    ready_steady <= ready_mode == 2'd0;

    if (last_armed && drain_index == BEATS - 1) begin
      last_armed = 1'b0;
      last_holding = 1'b1;
      hold_left = last_hold;
    end

    if (last_holding) begin
      sum_ready <= hold_left == 0;
      if (hold_left == 0)
        last_holding = 1'b0;
      else
        hold_left--;
    end else begin
      case (ready_mode)
        2'd0: sum_ready <= 1'b1;
        2'd1: begin
          ready_lfsr = lfsr32_step(ready_lfsr);
          sum_ready <= ready_lfsr[7:0] < ready_probability;
        end
        default: sum_ready <= 1'b0;
      endcase
    end
  end

  // SUM_ MONITOR
  bit              stalled = 1'b0;
  logic [64:0]     stalled_beat = '0;
  bit              drain_steady = 1'b0; // every beat so far taken with READY_MODE 0
  longint unsigned drain_first_cycle = 0;
  bit              drain_figure_done = 1'b0;
  bit              last_expected = 1'b0;
  longint unsigned last_cycle = 0;      // cycle whose clock edge must transfer the last beat

  always @(posedge sample_clk) begin : sum_monitor
    logic [64:0] beat;
    if (checks_on) begin
      beat = {sum_last, sum_data};
      if ($isunknown(sum_valid))
        fail($sformatf("sum_valid is unknown in cycle %0d", cycle));
      if (core_rst_n !== 1'b1) begin
        if (sum_valid)
          fail($sformatf("sum_valid high during core reset in cycle %0d", cycle));
        stalled = 1'b0;
        drain_index = 0;
      end else begin
        if (last_expected && cycle > last_cycle)
          fail($sformatf("last beat not transferred in cycle %0d", last_cycle));
        if (stalled && (!sum_valid || beat !== stalled_beat))
          fail($sformatf("sum_ changed while stalled in cycle %0d: held %s, now valid %b %s",
                         cycle, beat_text(stalled_beat), sum_valid, beat_text(beat)));
        stalled = 1'b0;
        if (sum_valid) begin
          if ($isunknown(beat))
            fail($sformatf("sum_ unknown with sum_valid in cycle %0d, beat %0d: %s", cycle, beats_compared, beat_text(beat)));
          if (sum_ready) begin
            if (expected_beats.size() > 0)
              compare_beat(beat, expected_beats.pop_front());
            else
              early_beats.push_back(beat);
            beats_received++;

            // drain time with sum_ready high
            if (drain_index == 0) begin
              drain_first_cycle = cycle;
              drain_steady = ready_steady;
            end else if (!ready_steady) begin
              drain_steady = 1'b0;
            end
            drain_index++;
            if (sum_last && last_expected) begin
              if (cycle != last_cycle)
                fail($sformatf("last beat transferred in cycle %0d, expected in cycle %0d", cycle, last_cycle));
              last_expected = 1'b0;
            end
            if (sum_last) begin
              if (drain_steady && !drain_figure_done) begin
                $display("FIGURE drain_cycles %0d", cycle - drain_first_cycle + 1);
                drain_figure_done = 1'b1;
              end
              drain_index = 0;
            end
          end else begin
            stalled = 1'b1;
            stalled_beat = beat;
          end
        end
      end
    end
  end

  // EVT_ PATTERN AND CHECKER
  logic [63:0] evt_state[3] = '{64'h0123_4567_89AB_CDEF, 64'h2545_F491_4F6C_DD1D, 64'h9E37_79B9_7F4A_7C15};

  function automatic logic [63:0] xorshift64(input logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  always @(negedge core_clk) begin : evt_driver
    for (int i = 0; i < 3; i++)
      evt_state[i] = xorshift64(evt_state[i]);
    evt_in <= {evt_state[2][0], evt_state[1], evt_state[0]};
  end

  logic [128:0] evt_history[2] = '{default: '0};
  int unsigned  quiet_cycles = 0;   // cycles since core_rst_n was last seen low, this one included

  always @(posedge sample_clk) begin : evt_checker
    if (core_rst_n !== 1'b1)
      quiet_cycles = 0;
    else
      quiet_cycles = (quiet_cycles < 1000) ? quiet_cycles + 1 : quiet_cycles;
    if (checks_on) begin
      if (quiet_cycles < 3) begin
        if (evt_out !== '0)
          fail($sformatf("evt_out %h not zero in or after core reset in cycle %0d", evt_out, cycle));
      end else if (quiet_cycles <= 2 + RELEASE_SLACK) begin
        if (evt_out !== '0 && evt_out !== evt_history[1])
          fail($sformatf("evt_out %h in cycle %0d after core reset, expected %h or zero",
                         evt_out, cycle, evt_history[1]));
      end else if (evt_out !== evt_history[1]) begin
        fail($sformatf("evt_out %h in cycle %0d, expected %h", evt_out, cycle, evt_history[1]));
      end
    end
    evt_history[1] = evt_history[0];
    evt_history[0] = evt_in;
  end

  // REGISTER PORT
  // The interpreter queues requests. This thread runs the four-phase handshake on the falling
  // edge of reg_clk and also applies reg_clk resets, so that an access queued behind a reset
  // is raised in the first reg_clk cycle after the release.
  localparam logic [2:0] KIND_WRITE  = 3'd0;
  localparam logic [2:0] KIND_READ   = 3'd1;
  localparam logic [2:0] KIND_EITHER = 3'd2;
  localparam logic [2:0] KIND_POLL   = 3'd3;
  localparam logic [2:0] KIND_RESET  = 3'd4;

  typedef struct packed {
    logic [2:0]  kind;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] mask;
    logic [31:0] expect_a;
    logic [31:0] expect_b;
    logic [23:0] cycles;         // reset length
    logic [31:0] command;        // script index, for messages
  } reg_request_t;

  localparam logic [1:0] PORT_IDLE    = 2'd0;
  localparam logic [1:0] PORT_REQUEST = 2'd1;
  localparam logic [1:0] PORT_RELEASE = 2'd2;
  localparam logic [1:0] PORT_RESET   = 2'd3;

  // The port starts in the power-on reset, which the interpreter asserts.
  reg_request_t reg_queue[$];
  reg_request_t reg_current = '{kind: KIND_RESET, cycles: 24'd4, default: '0};
  logic [1:0]   port_state = PORT_RESET;
  int unsigned  port_wait = 0;
  logic [31:0]  port_rdata = '0;
  int unsigned  reg_posted = 1;
  int unsigned  reg_done = 0;        // accesses completed or dropped by a reg_clk reset, and resets applied
  int unsigned  resets_posted = 1;
  int unsigned  resets_done = 0;

  function automatic string request_text(input reg_request_t request);
    return $sformatf("command %0d, address %03h", request.command, request.addr);
  endfunction

  int unsigned reads_checked = 0;

  task automatic check_read(input reg_request_t request, input logic [31:0] rdata);
    if (request.kind inside {KIND_READ, KIND_EITHER})
      reads_checked++;
    case (request.kind)
      KIND_READ:
        if ((rdata & request.mask) !== request.expect_a)
          fail($sformatf("read %s: rdata %h, mask %h, expected %h",
                         request_text(request), rdata, request.mask, request.expect_a));
      KIND_EITHER:
        if ((rdata & request.mask) !== request.expect_a && (rdata & request.mask) !== request.expect_b)
          fail($sformatf("read %s: rdata %h, mask %h, expected %h or %h",
                         request_text(request), rdata, request.mask, request.expect_a, request.expect_b));
      default: ;
    endcase
  endtask

  always @(negedge reg_clk) begin : register_port
    if (port_state != PORT_RESET && reg_queue.size() > 0 && reg_queue[0].kind == KIND_RESET) begin
      // an access in flight is dropped with the host's own reset
      if (port_state != PORT_IDLE)
        reg_done++;
      reg_current = reg_queue.pop_front();
      reg_req <= 1'b0;
      reg_rst_n <= 1'b0;
      port_wait = 0;
      port_state = PORT_RESET;
    end else begin
      case (port_state)
        PORT_IDLE:
          if (reg_ack !== 1'b0)
            fail($sformatf("reg_ack is %b with no request at %0t", reg_ack, $realtime));
        PORT_RESET: begin
          if (reg_ack !== 1'b0)
            fail($sformatf("reg_ack is %b during a reg_clk reset at %0t", reg_ack, $realtime));
          port_wait++;
          if (port_wait >= reg_current.cycles) begin
            reg_rst_n <= 1'b1;
            port_state = PORT_IDLE;
            reg_done++;
            resets_done++;
          end
        end
        PORT_REQUEST: begin
          port_wait++;
          if (reg_ack === 1'b1) begin
            port_rdata = reg_rdata;
            reg_req <= 1'b0;
            port_wait = 0;
            port_state = PORT_RELEASE;
          end else if (port_wait > ACK_TIMEOUT) begin
            fail($sformatf("no reg_ack within %0d reg_clk cycles, %s", ACK_TIMEOUT, request_text(reg_current)));
          end
        end
        PORT_RELEASE: begin
          port_wait++;
          if (reg_ack === 1'b0) begin
            check_read(reg_current, port_rdata);
            port_state = PORT_IDLE;
            reg_done++;
          end else if (port_wait > ACK_TIMEOUT) begin
            fail($sformatf("reg_ack did not fall within %0d reg_clk cycles, %s", ACK_TIMEOUT, request_text(reg_current)));
          end
        end
      endcase
    end

    if (port_state == PORT_IDLE && reg_queue.size() > 0 && reg_queue[0].kind != KIND_RESET) begin
      reg_current = reg_queue.pop_front();
      reg_we <= reg_current.kind == KIND_WRITE;
      reg_addr <= reg_current.addr;
      reg_wdata <= reg_current.kind == KIND_WRITE ? reg_current.wdata : 32'd0;
      reg_req <= 1'b1;
      port_wait = 0;
      port_state = PORT_REQUEST;
    end
  end

  function automatic int unsigned post_request(input reg_request_t request);
    reg_queue.push_back(request);
    reg_posted++;
    if (request.kind == KIND_RESET)
      resets_posted++;
    return reg_posted;
  endfunction

  // WATCHDOG
  longint unsigned watchdog_cycles = 0;

  always @(negedge core_clk)
    if (watchdog_cycles != 0 && cycle > watchdog_cycles)
      fail($sformatf("watchdog: %0d core cycles passed at command %0d", watchdog_cycles, script_index));

  // SRAM FAULTS
  // The SRAM models enrol their instance paths. A fault names its SRAM by kind, partition and
  // macro, and exactly one enrolled path must hold both names below, in RTL and in netlists.
  localparam logic [3:0] FAULT_NONE  = 4'd0;
  localparam logic [3:0] FAULT_COEF  = 4'd1;
  localparam logic [3:0] FAULT_SUM   = 4'd2;
  localparam logic [3:0] FAULT_DELAY = 4'd3;

  function automatic bit holds(input string path, input string name);
    for (int i = 0; i + name.len() <= path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name)
        return 1'b1;
    return 1'b0;
  endfunction

  // {value, bit, address, 4'b0, macro, partition, kind}
  task automatic plant_fault(input logic [32:0] fault);
    string block;
    string macro;
    int    found;

    lira_sram_fault::target = -1;
    case (fault[3:0])
      FAULT_NONE:  return;
      FAULT_COEF:  begin
        block = $sformatf("u_part%0d", fault[7:4]);
        macro = $sformatf("u_coef%0d", fault[11:8]);
      end
      FAULT_SUM:   begin
        block = $sformatf("u_part%0d", fault[7:4]);
        macro = $sformatf("u_accum_p%0d_%s", fault[11:9], fault[8] ? "o" : "e");
      end
      FAULT_DELAY: begin
        block = "u_delay_buffer";
        macro = $sformatf("g_sram[%0d]", fault[11:8]);
      end
      default: fail($sformatf("unknown SRAM fault kind %0d, command %0d", fault[3:0], script_index));
    endcase

    found = 0;
    foreach (lira_sram_fault::paths[i])
      if (holds(lira_sram_fault::paths[i], block) && holds(lira_sram_fault::paths[i], macro)) begin
        lira_sram_fault::target = i;
        found++;
      end
    if (found != 1)
      fail($sformatf("%0d SRAM models match %s and %s of %0d enrolled, command %0d", found, block, macro,
                     lira_sram_fault::paths.size(), script_index));
    lira_sram_fault::address = fault[23:16];
    lira_sram_fault::bit_index = fault[31:24];
    lira_sram_fault::value = fault[32];
    $display("fault: bit %0d of address %0d stuck at %b in %s", fault[31:24], fault[23:16], fault[32],
             lira_sram_fault::paths[lira_sram_fault::target]);
  endtask

  // SUM PRELOAD
  // Sets one word of an accumulation SRAM while the engine is idle, so that a short run reaches
  // the sums' limits. {partition, lane pair, parity, word} selects the word.
  task automatic preload_sum(input logic [11:0] target, input logic [63:0] data);
    string block;
    string macro;
    int    found;

    block = $sformatf("u_part%0d", target[11:10]);
    macro = $sformatf("u_accum_p%0d_%s", target[9], target[8] ? "o" : "e");
    found = 0;
    foreach (lira_sram_fault::paths[i])
      if (holds(lira_sram_fault::paths[i], block) && holds(lira_sram_fault::paths[i], macro)) begin
        lira_sram_fault::preload_target = i;
        found++;
      end
    if (found != 1)
      fail($sformatf("%0d SRAM models match %s and %s for a preload, command %0d", found, block, macro,
                     script_index));

    lira_sram_fault::preload_address = target[7:0];
    lira_sram_fault::preload_data = data;
    // An idle engine never enables the macro, so the word is taken at the first edge. The
    // preload lasts exactly as long as the model's, so later commands keep their cycles.
    lira_sram_fault::preload_pending = 1'b1;
    repeat (PRELOAD_CYCLES) @(negedge core_clk);
    if (lira_sram_fault::preload_pending)
      fail($sformatf("preload of %s word %0d not taken within %0d cycles, command %0d", macro, target[7:0],
                     PRELOAD_CYCLES, script_index));
    lira_sram_fault::preload_pending = 1'b0;
    lira_sram_fault::preload_target = -1;
  endtask

  // COMMAND INTERPRETER
  logic [159:0]    script[SCRIPT_DEPTH];
  bit              mark_open = 1'b0;
  int unsigned     mark_pushes = 0;
  longint unsigned mark_first = 0;
  longint unsigned mark_last = 0;
  realtime         mark_first_time = 0.0;
  realtime         mark_last_time = 0.0;

  task automatic align_core();
    if (core_fall_time != $realtime)
      @(negedge core_clk);
  endtask

  task automatic drive_zeros();
    adc_data <= '0;
    adc_push <= 1'b0;
  endtask

  task automatic wait_request(input int unsigned ticket);
    wait (reg_done >= ticket);
  endtask

  task automatic wait_port_reset();
    wait (resets_done == resets_posted);
  endtask

  function automatic reg_request_t make_request(input logic [2:0] kind, input logic [11:0] addr);
    reg_request_t request;
    request = '0;
    request.kind = kind;
    request.addr = addr;
    request.mask = 32'hFFFF_FFFF;
    request.command = script_index;
    return request;
  endfunction

  task automatic load_script(output longint unsigned explicit_cycles);
    string test_name;
    string case_dir;
    string path;
    int    file;
    logic [7:0] opcode;
    longint unsigned arg;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=<name> given");
    case_dir = "tests/cases";
    void'($value$plusargs("case_dir=%s", case_dir));
    path = {case_dir, "/", test_name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(file);

    for (int i = 0; i < SCRIPT_DEPTH; i++)
      script[i] = {OP_NONE, 152'd0};
    $readmemh(path, script);
    if (script[SCRIPT_DEPTH - 1][159:152] != OP_NONE)
      fail($sformatf("%s holds more than %0d commands", path, SCRIPT_DEPTH - 1));

    // Each wait is bounded by its own timeout, so the watchdog only needs their sum.
    explicit_cycles = 0;
    for (int i = 0; i < SCRIPT_DEPTH; i++) begin
      opcode = script[i][159:152];
      arg = 64'(script[i][151:128]);
      if (opcode == OP_NONE || opcode == OP_END)
        break;
      case (opcode)
        OP_DATA:                                explicit_cycles += 1;
        OP_PRELOAD:                             explicit_cycles += PRELOAD_CYCLES + 1;
        OP_ZEROS, OP_CYCLES, OP_CORE_RESET:     explicit_cycles += arg + 1;
        OP_MBIST:                               explicit_cycles += arg + 64'(script[i][47:32]) + 10;
        OP_REG_RESET:                           explicit_cycles += 8 * (arg + 1);
        OP_WAIT_READY:                          explicit_cycles += 2 * READY_TIMEOUT;
        OP_WAIT_DRAINED, OP_LAST_BEAT:          explicit_cycles += DRAINED_TIMEOUT;
        OP_WAIT_BEATS:                          explicit_cycles += 4 * BEAT_GAP_TIMEOUT;
        OP_WRITE, OP_READ, OP_READ_EITHER,
        OP_WRITE_NB, OP_READ_NB, OP_WAIT_REG:   explicit_cycles += 1000;
        default: ;
      endcase
    end
    $display("running %s", path);
  endtask

  task automatic run_command(input logic [159:0] command);
    logic [7:0]      opcode;
    int unsigned     arg;
    logic [127:0]    data;
    reg_request_t    request;
    int unsigned     ticket;
    longint unsigned start;
    longint unsigned elapsed;
    longint unsigned done_edge;
    longint unsigned fail_edge;
    int unsigned     beats_before;
    int unsigned     target;

    opcode = command[159:152];
    arg = 32'(command[151:128]);
    data = command[127:0];

    // A command that is not a register access starts once a pending reg_clk reset is released.
    if (!(opcode inside {OP_WRITE, OP_READ, OP_READ_EITHER, OP_WRITE_NB, OP_READ_NB, OP_WAIT_READY,
                         OP_REG_RESET, OP_WAIT_REG}))
      wait_port_reset();

    case (opcode)
      OP_DATA: begin
        align_core();
        adc_data <= data;
        adc_push <= arg[0];
        if (arg[0] && mark_open) begin
          if (mark_pushes == 0) begin
            mark_first = cycle;
            mark_first_time = $realtime;
          end
          mark_last = cycle;
          mark_last_time = $realtime;
          mark_pushes++;
        end
        @(negedge core_clk);
      end

      OP_ZEROS: begin
        align_core();
        drive_zeros();
        repeat (arg) @(negedge core_clk);
      end

      OP_CYCLES: begin
        align_core();
        adc_push <= 1'b0;
        repeat (arg) @(negedge core_clk);
      end

      OP_WRITE, OP_WRITE_NB: begin
        request = make_request(KIND_WRITE, data[75:64]);
        request.wdata = data[31:0];
        if (opcode == OP_WRITE) begin
          align_core();
          drive_zeros();
          wait_request(post_request(request));
        end else begin
          void'(post_request(request));
        end
      end

      OP_READ, OP_READ_NB: begin
        request = make_request(KIND_READ, data[75:64]);
        request.mask = data[63:32];
        request.expect_a = data[31:0];
        if (opcode == OP_READ) begin
          align_core();
          drive_zeros();
          wait_request(post_request(request));
        end else begin
          void'(post_request(request));
        end
      end

      OP_READ_EITHER: begin
        request = make_request(KIND_EITHER, data[107:96]);
        request.mask = data[95:64];
        request.expect_a = data[31:0];
        request.expect_b = data[63:32];
        align_core();
        drive_zeros();
        wait_request(post_request(request));
      end

      OP_WAIT_READY: begin
        align_core();
        drive_zeros();
        start = cycle;
        forever begin
          wait_request(post_request(make_request(KIND_POLL, STATUS_ADDR)));
          if (port_rdata[0] === 1'b1)
            break;
          if (cycle - start > READY_TIMEOUT)
            fail($sformatf("STATUS.ready still %b after %0d core cycles, command %0d", port_rdata[0],
                           READY_TIMEOUT, script_index));
        end
      end

      OP_WAIT_REG: begin
        align_core();
        drive_zeros();
        wait_request(reg_posted);
      end

      OP_REG_RESET: begin
        request = make_request(KIND_RESET, 12'd0);
        request.cycles = (arg == 0) ? 24'd1 : command[151:128];
        void'(post_request(request));
      end

      OP_TEST_MODE: begin
        align_core();
        test_mode <= arg[0];
      end

      OP_READY_MODE: begin
        ready_mode <= arg[1:0];
        ready_probability <= data[7:0];
        ready_seed <= data[63:32];
        ready_seed_count <= ready_seed_count + 1;
      end

      OP_BEAT: begin
        if (early_beats.size() > 0)
          compare_beat(early_beats.pop_front(), {arg[0], data[63:0]});
        else
          expected_beats.push_back({arg[0], data[63:0]});
      end

      OP_WAIT_BEATS: begin
        align_core();
        drive_zeros();
        beats_before = beats_received;
        start = cycle;
        while (beats_received < arg) begin
          @(negedge core_clk);
          if (beats_received != beats_before) begin
            beats_before = beats_received;
            start = cycle;
          end else if (cycle - start > BEAT_GAP_TIMEOUT) begin
            fail($sformatf("%0d of %0d beats received, none in the last %0d cycles, command %0d",
                           beats_received, arg, BEAT_GAP_TIMEOUT, script_index));
          end
        end
      end

      OP_WAIT_DRAINED: begin
        align_core();
        drive_zeros();
        start = cycle;
        while (expected_beats.size() > 0) begin
          @(negedge core_clk);
          if (cycle - start > DRAINED_TIMEOUT)
            fail($sformatf("%0d expected beats still outstanding after %0d cycles, command %0d",
                           expected_beats.size(), DRAINED_TIMEOUT, script_index));
        end
      end

      // The next command starts arg cycles before the clock edge that transfers the last beat
      // of the drain. With READY_MODE 0 the beats come in consecutive cycles; with READY_MODE 1
      // the ready driver holds that beat. The first wait lets a READY_MODE just given apply.
      OP_LAST_BEAT: begin
        align_core();
        drive_zeros();
        @(negedge core_clk);
        case (ready_mode)
          2'd0: target = BEATS - 1 - int'(arg);
          2'd1: target = BEATS - 1;
          default: fail($sformatf("LAST_BEAT with sum_ready held low, command %0d", script_index));
        endcase
        if (arg >= BEATS - 1 || drain_index >= target)
          fail($sformatf("LAST_BEAT too late in the drain, command %0d", script_index));
        last_hold = arg;
        last_armed = ready_mode == 2'd1;
        start = cycle;
        while (drain_index != target) begin
          @(negedge core_clk);
          if (cycle - start > DRAINED_TIMEOUT)
            fail($sformatf("no drain reached beat %0d within %0d cycles, command %0d", target,
                           DRAINED_TIMEOUT, script_index));
        end
        last_cycle = cycle + arg;
        last_expected = 1'b1;
      end

      OP_CORE_RESET: begin
        align_core();
        drive_zeros();
        core_rst_n <= 1'b0;
        expected_beats.delete();
        early_beats.delete();
        last_armed = 1'b0;
        last_holding = 1'b0;
        last_expected = 1'b0;
        beats_received = 0;
        beats_compared = 0;
        repeat ((arg == 0) ? 1 : arg) @(negedge core_clk);
        core_rst_n <= 1'b1;
      end

      // Both outputs are checked in every cycle of the run: mbist_done rises exactly at the
      // stated edge, and mbist_fail at its own edge when a fault is expected.
      OP_MBIST: begin
        align_core();
        drive_zeros();
        done_edge = 64'(data[63:48]);
        fail_edge = 64'(data[79:64]);
        if (done_edge == 0 || done_edge > 64'(arg))
          fail($sformatf("BIST end %0d outside 1 to %0d, command %0d", done_edge, arg, script_index));
        plant_fault(data[112:80]);
        mbist_en <= 1'b1;
        start = cycle;
        do begin
          @(negedge core_clk);
          elapsed = cycle - start;
          if (mbist_done !== (elapsed >= done_edge))
            fail($sformatf("mbist_done %b at edge %0d of the BIST run, expected to rise at edge %0d, command %0d",
                           mbist_done, elapsed, done_edge, script_index));
          if (mbist_fail !== (data[0] && elapsed >= fail_edge))
            fail($sformatf("mbist_fail %b at edge %0d of the BIST run, expected %s, command %0d", mbist_fail,
                           elapsed, data[0] ? $sformatf("to rise at edge %0d", fail_edge) : "low", script_index));
        end while (elapsed < done_edge + 64'(data[47:32]));
        mbist_en <= 1'b0;
        lira_sram_fault::target = -1;
      end

      OP_PRELOAD: begin
        align_core();
        drive_zeros();
        preload_sum(arg[11:0], data[63:0]);
      end

      OP_MARK: begin
        if (arg[0] == 1'b0) begin
          mark_open = 1'b1;
          mark_pushes = 0;
        end else begin
          if (!mark_open || mark_pushes == 0)
            fail($sformatf("MARK end with no push in its window, command %0d", script_index));
          $display("FIGURE push_cycles %0d", (mark_last + WINDOW_CYCLES - mark_first) / 64'(mark_pushes));
          // Power window: every level busy, from the first delayed window to the last input word
          $display("FIGURE power_from_ns %0d", longint'(mark_first_time + 128.0 * period_ns));
          $display("FIGURE power_to_ns %0d", longint'(mark_last_time + 512.0 * period_ns));
          mark_open = 1'b0;
        end
      end

      default:
        fail($sformatf("unknown opcode %h at command %0d", opcode, script_index));
    endcase
  endtask

  initial begin : interpreter
    longint unsigned explicit_cycles;
    longint unsigned watchdog_margin;

    load_script(explicit_cycles);
    watchdog_margin = 100000;
    void'($value$plusargs("watchdog_margin=%d", watchdog_margin));
    watchdog_cycles = explicit_cycles + watchdog_margin;

    // Both resets fall before the first clock edge, so that flops with an asynchronous reset
    // see an edge on it even when they start from a random state.
    #1.0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    @(negedge core_clk);
    checks_on = 1'b1;
    repeat (16) @(negedge core_clk);
    wait_port_reset();
    align_core();
    core_rst_n <= 1'b1;

    for (script_index = 0; script[script_index][159:152] != OP_END; script_index++) begin
      if (script[script_index][159:152] == OP_NONE)
        fail($sformatf("scenario ends without END after %0d commands", script_index));
      run_command(script[script_index]);
    end

    // final checks
    wait_request(reg_posted);
    if (expected_beats.size() > 0)
      fail($sformatf("%0d expected beats never received", expected_beats.size()));
    if (early_beats.size() > 0)
      fail($sformatf("%0d beats received beyond the expected ones", early_beats.size()));
    $display("checked %0d beats and %0d register reads", beats_checked_total, reads_checked);
    $display("BENCH PASS");
    $finish;
  end

endmodule
