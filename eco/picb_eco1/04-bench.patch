--- a/tb/README.rst
+++ b/tb/README.rst
@@ -105,6 +105,9 @@
                                                          overlapping in both orders and one inside the other.
 ``+test=random +seed=1``    random                       Random gaps, stalls and register activity, with window
 ``+test=random +seed=2``                                 holds at random times.
+``+test=dropped``           random, once (picb ECO 1)    65,540 dropped records with no samples, ``DROPPED`` read
+                                                         at 0xFFFE, at 0xFFFF and past it, the case on the
+                                                         saturated count, then ``rst_n`` (see below).
 =========================== ============================ =========================================================
 
 Six replica lanes (pic6)
@@ -156,6 +159,30 @@
 byte of a saturated sample held the value that a wrapped, unsaturated sum would give (0x7f instead
 of 0x80).
 
+DROPPED saturation (picb ECO 1)
+-------------------------------
+
+In picb ECO 1 ``DROPPED`` stops at 0xFFFF instead of wrapping. Every ``DROPPED`` read of the bench
+expects the count capped at 0xFFFF, the end-of-case checks of the other runs included. No case drops
+more than 19 records, so those runs see no difference.
+
+``+test=dropped`` configures the unit for ``random`` and then sends nothing but dropped records, back to
+back and with no samples. They cycle through kind 3, strong indices REPLICA_LANES and 15, and weak
+indices 12 and 15. Each has a length of 0 and a code beat of all ones, so a record that was kept would
+set ``RANGE``. ``DROPPED`` must read 0xFFFE after 65,534 records, 0xFFFF after one more, and still
+0xFFFF after five more and after a write to it. ``STATUS`` must show ``KIND`` alone. The ``random``
+case then runs once on the saturated count and is checked as in the other runs, with its own 19
+dropped records leaving ``DROPPED`` at 0xFFFF. Last, ``rst_n`` is asserted for 120 ns. ``DROPPED``
+must read 0 in the first cycle after it, and 3 after three more dropped records. The specification
+gives no time from a record's header to its count, so the bench waits 20 ``clk`` cycles after the
+last beat of each batch before it reads.
+
+The unit took the records at one beat a cycle, 196,610 cycles for the first 65,534, and the run
+simulates 2.08 ms against the 6 ms limit. In ``signoff run signoff/picb_eco1.toml --only design,bench``
+it took 0.89 s of the simulator's own wall time, the longest of the thirteen runs, which took 5.0 s
+together (``rtl_simulation_s``). On picb's RTL, the unpatched ``rtl/``, the run fails at the read five
+records past the limit, which returns 0x0004 because the count has wrapped.
+
 Design review coverage
 ----------------------
 
@@ -224,6 +251,8 @@
   so saturation at eight lanes is not simulated.
 * The six-lane cases exist for six lanes only. A build with five, seven or eight lanes has only its
   ``lanes`` case.
+* ``+test=dropped`` runs at four lanes only, and reads ``DROPPED`` only between batches of records,
+  never while they stream.
 
 Surviving mutants
 -----------------
--- a/tb/pic_tb.sv
+++ b/tb/pic_tb.sv
@@ -39,6 +39,8 @@
   localparam int MAX_BLOCKS = 64;
   localparam int BLOCK_INTERVAL_LIMIT = 4300;
   localparam int WORKLOAD_REPEATS = 2;
+  localparam int DROPPED_LIMIT = 16'hFFFF;
+  localparam int DROPPED_SETTLE_CYCLES = 20;
 
   localparam real CFG_PERIOD_NS = 20.0;
   localparam real RESET_MIN_NS = 120.0;
@@ -595,6 +597,11 @@
   logic [3:0] status_expected;
   int block_base;
 
+  // DROPPED saturates rather than wrapping
+  function automatic logic [31:0] dropped_expected();
+    return dropped_since_reset < DROPPED_LIMIT ? 32'(dropped_since_reset) : 32'(DROPPED_LIMIT);
+  endfunction
+
   task automatic assert_compute_reset();
     rst_n = 1'b0;
     reset_epoch++;
@@ -789,7 +796,7 @@
     wait_blocks(block_base + segment_blocks);
     dropped_since_reset += case_dropped * segment_blocks / case_blocks;
     status_expected = status_expected | case_status;
-    reg_expect(ADDR_DROPPED, 32'h0000_FFFF, dropped_since_reset, "DROPPED");
+    reg_expect(ADDR_DROPPED, 32'h0000_FFFF, dropped_expected(), "DROPPED");
     reg_expect(ADDR_STATUS, 32'h0000_000F, {28'h0, status_expected}, "STATUS");
     reg_expect(ADDR_WINDOW_BLOCK, 32'h0001_FFFF, 32'h0001_0000 | (block_base + segment_blocks - 1),
                "WINDOW_BLOCK");
@@ -1145,7 +1152,7 @@
     if (value[15:0] != 16'(block_base))
       fail($sformatf("BLOCKS changed by a write: read %0d", value[15:0]));
     reg_write(ADDR_DROPPED, 32'h0);
-    reg_expect(ADDR_DROPPED, 32'h0000_FFFF, dropped_since_reset, "DROPPED after a write");
+    reg_expect(ADDR_DROPPED, 32'h0000_FFFF, dropped_expected(), "DROPPED after a write");
   endtask
 
   // Run: code lengths, clamps, word and wrap crossings, register access to the code memories
@@ -1514,6 +1521,75 @@
     finish_segment(1'b1);
   endtask
 
+  // Records that the receiver must drop: the reserved kind, and strong and weak indices at and above
+  // the first one beyond the lanes or channels. Each has a length of 0 and a code beat of all ones,
+  // which a kept record would clamp, so RANGE shows a record that was not dropped.
+  task automatic load_dropped_records();
+    logic [63:0] headers [0:4];
+    headers[0] = {2'd3, 2'd0, 4'd0, 56'h0};
+    headers[1] = {2'd1, 2'd0, 4'(case_lanes), 56'h0};
+    headers[2] = {2'd1, 2'd0, 4'd15, 56'h0};
+    headers[3] = {2'd2, 2'd0, 4'(WEAK_CHANNELS), 56'h0};
+    headers[4] = {2'd2, 2'd0, 4'd15, 56'h0};
+    for (int r = 0; r < 5; r++) begin
+      estimates[3 * r] = headers[r];
+      estimates[3 * r + 1] = 64'h0;
+      estimates[3 * r + 2] = 64'hFFFF_FFFF_FFFF_FFFF;
+    end
+    case_est_beats = 15;
+  endtask
+
+  // Sends that many dropped records back to back, with no samples. The specification gives no time
+  // for the count to follow a record, so the read waits a few cycles after the last beat.
+  task automatic send_dropped(input int records);
+    real started_ns;
+    est_total = 3 * records;
+    est_restart = 1'b1;
+    @(negedge clk);
+    @(negedge clk);
+    #1.0;
+    started_ns = $realtime;
+    est_enable = 1'b1;
+    wait (est_sent >= est_total);
+    est_enable = 1'b0;
+    dropped_since_reset += records;
+    status_expected = status_expected | STATUS_KIND;
+    $display("%0d dropped records taken in %0d cycles, %0d since rst_n (%0.1f ns)", records,
+             $rtoi(($realtime - started_ns) / clk_period_ns + 0.5), dropped_since_reset, $realtime);
+    wait_clk(DROPPED_SETTLE_CYCLES);
+  endtask
+
+  // Run: DROPPED stops at 0xFFFF, stays there through further drops and a case, and rst_n clears it
+  task automatic run_dropped();
+    start_case("random");
+    set_traffic(0, 0, ACC_ALWAYS, 0);
+    load_dropped_records();
+
+    send_dropped(DROPPED_LIMIT - 1);
+    reg_expect(ADDR_DROPPED, 32'h0000_FFFF, 32'h0000_FFFE, "DROPPED one record below the limit");
+    reg_expect(ADDR_STATUS, 32'h0000_000F, {28'h0, status_expected}, "STATUS after the dropped records");
+    send_dropped(1);
+    reg_expect(ADDR_DROPPED, 32'h0000_FFFF, 32'h0000_FFFF, "DROPPED at the limit");
+    send_dropped(5);
+    reg_expect(ADDR_DROPPED, 32'h0000_FFFF, 32'h0000_FFFF, "DROPPED five records past the limit");
+    reg_write(ADDR_DROPPED, 32'h0);
+    reg_expect(ADDR_DROPPED, 32'h0000_FFFF, 32'h0000_FFFF, "DROPPED after a write");
+
+    // The case's own dropped records on a saturated count, and its results
+    use_case("random");
+    start_segment(1, 1'b1, 1'b1, 1'b1);
+    finish_segment(1'b1);
+
+    // rst_n clears the count, and counting starts again from zero
+    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
+    reg_expect(ADDR_DROPPED, 32'h0000_FFFF, 32'h0, "DROPPED in the first cycle after rst_n");
+    reg_expect(ADDR_STATUS, 32'h0000_000F, {28'h0, STATUS_CODE_LOST}, "STATUS after rst_n");
+    load_dropped_records();
+    send_dropped(3);
+    reg_expect(ADDR_DROPPED, 32'h0000_FFFF, 32'h3, "DROPPED after three records following rst_n");
+    reg_expect(ADDR_STATUS, 32'h0000_000F, {28'h0, status_expected}, "STATUS at the end");
+  endtask
+
   // Watchdog
   initial begin
     forever begin
@@ -1654,6 +1730,8 @@
       run_reset_both();
     else if (test_name == "random")
       run_random();
+    else if (test_name == "dropped")
+      run_dropped();
     else
       fail({"unknown test ", test_name});
 
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -1,7 +1,7 @@
 #!/usr/bin/env bash
 # Builds the testbench on an open simulator, as sign-off does, and runs its
 # runs from the project root. Usage: tb/run.sh [FILE_LIST [BUILD_DIR [RUN...]]],
-# where a RUN is one run's plusargs (default: all twelve). BENCH_DEFINES adds
+# where a RUN is one run's plusargs (default: all thirteen). BENCH_DEFINES adds
 # defines, such as +define+PIC_REPLICA_LANES=6.
 set -u
 cd "$(dirname "$0")/.."
@@ -12,7 +12,7 @@
 if [ ${#runs[@]} -eq 0 ]; then
     runs=("+test=workload" "+test=stalls" "+test=lanes" "+test=codes" "+test=saturation"
           "+test=window" "+test=sets" "+test=reset_clk" "+test=reset_cfg" "+test=reset_both"
-          "+test=random +seed=1" "+test=random +seed=2")
+          "+test=random +seed=1" "+test=random +seed=2" "+test=dropped")
 fi
 sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
 mkdir -p "$build"
