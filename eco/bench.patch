--- a/tb/lira_acc_tb.sv
+++ b/tb/lira_acc_tb.sv
@@ -25,6 +25,8 @@
   localparam logic [7:0] OP_TEST_MODE    = 8'h14;
   localparam logic [7:0] OP_LAST_BEAT    = 8'h15;
   localparam logic [7:0] OP_PRELOAD      = 8'h16;
+  localparam logic [7:0] OP_WRITE_PHASE  = 8'h17;
+  localparam logic [7:0] OP_READ_LINKED  = 8'h18;
   localparam logic [7:0] OP_NONE         = 8'hFF;   // fills the script past the file's last line
 
   // LIMITS
@@ -37,6 +39,7 @@
   localparam int BEATS                = 4096;    // beats of a drain
   localparam int RELEASE_SLACK        = 3;       // cycles after a core reset in which evt_out may still read 0
   localparam int PRELOAD_CYCLES       = 1;       // core cycles of a preload, as the model counts them
+  localparam realtime PHASE_TOLERANCE = 0.001;   // ns
 
   localparam logic [11:0] STATUS_ADDR = 12'h002;
 
@@ -132,12 +135,15 @@
     end
   end
 
+  realtime reg_fall_time = 0.0;
+
   // The phase offset keeps reg_clk edges off every core_clk and sample_clk edge at 6.45 ns.
   initial begin : register_clock
     #11.111;
     forever begin
       #25.0 reg_clk = 1'b1;
       #25.0;
+      reg_fall_time = $realtime;
       reg_clk = 1'b0;
     end
   end
@@ -333,6 +339,8 @@
   localparam logic [2:0] KIND_EITHER = 3'd2;
   localparam logic [2:0] KIND_POLL   = 3'd3;
   localparam logic [2:0] KIND_RESET  = 3'd4;
+  localparam logic [2:0] KIND_CHOOSE = 3'd5;   // one of two values, recorded
+  localparam logic [2:0] KIND_SAME   = 3'd6;   // the same one of two as the last recorded
 
   typedef struct packed {
     logic [2:0]  kind;
@@ -366,9 +374,11 @@
   endfunction
 
   int unsigned reads_checked = 0;
+  int          linked_choice = -1;
 
   task automatic check_read(input reg_request_t request, input logic [31:0] rdata);
-    if (request.kind inside {KIND_READ, KIND_EITHER})
+    int choice;
+    if (request.kind inside {KIND_READ, KIND_EITHER, KIND_CHOOSE, KIND_SAME})
       reads_checked++;
     case (request.kind)
       KIND_READ:
@@ -379,6 +389,20 @@
         if ((rdata & request.mask) !== request.expect_a && (rdata & request.mask) !== request.expect_b)
           fail($sformatf("read %s: rdata %h, mask %h, expected %h or %h",
                          request_text(request), rdata, request.mask, request.expect_a, request.expect_b));
+      KIND_CHOOSE, KIND_SAME: begin
+        if ((rdata & request.mask) === request.expect_a)
+          choice = 0;
+        else if ((rdata & request.mask) === request.expect_b)
+          choice = 1;
+        else
+          fail($sformatf("read %s: rdata %h, mask %h, expected %h or %h",
+                         request_text(request), rdata, request.mask, request.expect_a, request.expect_b));
+        if (request.kind == KIND_CHOOSE)
+          linked_choice = choice;
+        else if (choice != linked_choice)
+          fail($sformatf("read %s: rdata %h, mask %h, gives value %0d of two, the linked read value %0d",
+                         request_text(request), rdata, request.mask, choice, linked_choice));
+      end
       default: ;
     endcase
   endtask
@@ -625,14 +649,18 @@
         OP_WAIT_DRAINED, OP_LAST_BEAT:          explicit_cycles += DRAINED_TIMEOUT;
         OP_WAIT_BEATS:                          explicit_cycles += 4 * BEAT_GAP_TIMEOUT;
         OP_WRITE, OP_READ, OP_READ_EITHER,
-        OP_WRITE_NB, OP_READ_NB, OP_WAIT_REG:   explicit_cycles += 1000;
+        OP_WRITE_NB, OP_READ_NB, OP_WAIT_REG,
+        OP_WRITE_PHASE, OP_READ_LINKED:         explicit_cycles += 1000;
         default: ;
       endcase
     end
     $display("running %s", path);
   endtask
 
+  realtime write_phase = -1.0;
+
   task automatic run_command(input logic [159:0] command);
+    realtime         phase;
     logic [7:0]      opcode;
     int unsigned     arg;
     logic [127:0]    data;
@@ -651,7 +679,7 @@
 
     // A command that is not a register access starts once a pending reg_clk reset is released.
     if (!(opcode inside {OP_WRITE, OP_READ, OP_READ_EITHER, OP_WRITE_NB, OP_READ_NB, OP_WAIT_READY,
-                         OP_REG_RESET, OP_WAIT_REG}))
+                         OP_REG_RESET, OP_WAIT_REG, OP_WRITE_PHASE, OP_READ_LINKED}))
       wait_port_reset();
 
     case (opcode)
@@ -708,6 +736,31 @@
         end
       end
 
+      // A write posted at the reg_clk phase of the recorded one, with the bridge idle, reaches
+      // the core at the same edge after its start, which the linked reads rely on. The scenario
+      // spaces such writes by whole periods of both clocks, and one posted at another phase
+      // fails the run.
+      OP_WRITE_PHASE: begin
+        align_core();
+        phase = $realtime - reg_fall_time;
+        if (!arg[0])
+          write_phase = phase;
+        else if (phase - write_phase > PHASE_TOLERANCE || write_phase - phase > PHASE_TOLERANCE)
+          fail($sformatf("write posted %.3f ns after a reg_clk falling edge, the recorded one %.3f ns, command %0d",
+                         phase, write_phase, script_index));
+        request = make_request(KIND_WRITE, data[75:64]);
+        request.wdata = data[31:0];
+        void'(post_request(request));
+      end
+
+      OP_READ_LINKED: begin
+        request = make_request(arg[0] ? KIND_SAME : KIND_CHOOSE, data[107:96]);
+        request.mask = data[95:64];
+        request.expect_a = data[31:0];
+        request.expect_b = data[63:32];
+        void'(post_request(request));
+      end
+
       OP_READ_EITHER: begin
         request = make_request(KIND_EITHER, data[107:96]);
         request.mask = data[95:64];
