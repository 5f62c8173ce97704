// Output FIFO and the sum_ stream registers.
module lira_sum_out (
  input  logic        clk,
  input  logic        rst_n,

  // DRAIN SIDE
  input  logic        slot_take,
  output logic        slot_free,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  output logic        last_sent,
  output logic        limit_sent,

  // SUM STREAM
  output logic        sum_valid,
  output logic [63:0] sum_data,
  output logic        sum_last,
  input  logic        sum_ready,

  input  logic        scan_en
);

  // Slots, output register included. A slot returns ten cycles after it was
  // taken (request register, port register, four partition cycles, receiver
  // register, FIFO, transfer and the registered release), so ten keep the
  // stream running at one beat a cycle. A stage added to that loop needs a
  // slot more.
  localparam int DEPTH      = 10;
  localparam int STORE      = DEPTH - 1;
  localparam int STORE_BITS = $clog2(STORE);
  localparam int SLOT_BITS  = $clog2(DEPTH + 1);

  logic [64:0]           store [STORE];
  logic [STORE_BITS-1:0] head;
  logic [STORE_BITS-1:0] tail;
  logic [STORE_BITS:0]   held;              // beats in the store, the one taken last included
  logic                  taken;             // the output register took a beat at the last edge
  logic [SLOT_BITS-1:0]  free_count;
  logic                  beat_sent;
  logic [STORE_BITS-1:0] read_index;
  logic [64:0]           stored_beat;
  logic                  stored_ready;
  logic                  next_valid;
  logic [64:0]           next_beat;
  logic                  out_load;
  logic                  out_clock;
  logic                  at_limit;

  // SLOT COUNT
  assign slot_free = (free_count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= SLOT_BITS'(DEPTH);
    end else begin
      free_count <= free_count - SLOT_BITS'(slot_take) + SLOT_BITS'(beat_sent);
    end
  end

  // STORE
  // Every beat is written, and one that finds the store empty is also taken
  // into the output register in the same cycle.
  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE; i++) begin
      if (beat_valid && tail == STORE_BITS'(i)) begin
        store[i] <= {beat_last, beat_data};
      end
    end
  end

  // NEXT BEAT
  // The beat that the output register took at the last edge leaves the store
  // only at this one, so the next beat stands that many entries behind the
  // head. It is chosen from registers alone.
  assign read_index = (taken && head == STORE_BITS'(STORE - 1)) ? '0 : head + STORE_BITS'(taken);

  always_comb begin
    stored_beat = '0;
    for (int i = 0; i < STORE; i++) begin
      if (read_index == STORE_BITS'(i)) begin
        stored_beat = store[i];
      end
    end
  end

  assign stored_ready = held > (STORE_BITS + 1)'(taken);
  assign next_valid   = stored_ready | beat_valid;
  assign next_beat    = stored_ready ? stored_beat : {beat_last, beat_data};

  // OUTPUT REGISTER
  // sum_ready arrives late in the cycle. It enables a clock gate for the beat
  // register and meets one gate before each of the registers below, and all
  // store bookkeeping follows the registered copy of the load.
  assign out_load = (!sum_valid | sum_ready) & next_valid;

  lira_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gclk        (out_clock)
  );

  always_ff @(posedge out_clock or negedge rst_n) begin
    if (!rst_n) begin
      sum_data <= '0;
      sum_last <= 1'b0;
    end else begin
      sum_data <= next_beat[63:0];
      sum_last <= next_beat[64];
    end
  end

  // LIMIT BEATS
  // Judged on the output register, so only a transferred beat counts.
  assign at_limit = sum_data[31:0] == lira_pkg::SUM_MAX || sum_data[31:0] == lira_pkg::SUM_MIN ||
                    sum_data[63:32] == lira_pkg::SUM_MAX || sum_data[63:32] == lira_pkg::SUM_MIN;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      taken <= 1'b0;
      beat_sent <= 1'b0;
      last_sent <= 1'b0;
      limit_sent <= 1'b0;
    end else begin
      sum_valid <= (sum_valid & !sum_ready) | next_valid;
      taken <= out_load;
      beat_sent <= sum_valid & sum_ready;
      last_sent <= sum_valid & sum_ready & sum_last;
      limit_sent <= sum_valid & sum_ready & at_limit;
    end
  end

  // STORE POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      held <= '0;
    end else begin
      if (beat_valid) begin
        tail <= (tail == STORE_BITS'(STORE - 1)) ? '0 : tail + 1'b1;
      end

      if (taken) begin
        head <= (head == STORE_BITS'(STORE - 1)) ? '0 : head + 1'b1;
      end

      held <= held + (STORE_BITS + 1)'(beat_valid) - (STORE_BITS + 1)'(taken);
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

  // Every beat held here owns a slot, so the store never overflows.
  a_slot_owned : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    held - (STORE_BITS + 1)'(taken) + (STORE_BITS + 1)'(sum_valid) + (STORE_BITS + 1)'(free_count)
      <= (STORE_BITS + 1)'(DEPTH)
  );

  a_taken_held : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    !taken || held != '0
  );

  a_no_overflow : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    !beat_valid || held < (STORE_BITS + 1)'(STORE) + (STORE_BITS + 1)'(taken)
  );

  a_slot_range : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    free_count <= SLOT_BITS'(DEPTH)
  );

endmodule
