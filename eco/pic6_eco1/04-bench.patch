--- a/tb/README.rst
+++ b/tb/README.rst
@@ -8,7 +8,9 @@
 The case files are made by the reference model (``model/gen_cases.py``). A run is chosen with
 ``+test=NAME``. ``+seed=N`` sets the random gaps, and ``+period_ns=`` sets the ``clk`` period
 (8.6957 ns by default). ``cfg_clk`` runs at 20 ns. ``+cases=DIR`` reads the cases from another folder,
-which is how a corrupted copy of a case is run.
+which is how a corrupted copy of a case is run. Without it the cases come from ``tests/cases`` beside the
+folder that holds ``pic_tb.sv``, found from the path that the bench was compiled from. The patched copy of
+pic6 ECO 1 in ``build/pic6_eco1/source`` therefore reads its own cases when it runs from the project root.
 
 The bench passes when its last line is ``BENCH PASS``. A mismatch prints ``BENCH FAIL`` with the time,
 the expected and the actual value, and raises ``$error``. A watchdog fails the run after 200 us with
@@ -26,7 +28,8 @@
 cycle after them, checks ``CONFIG`` and ``STATUS`` (``CODE_LOST`` set), loads every code word of the
 case into both code memories (low half, then high half), writes ``WEIGHT`` and clears ``CODE_LOST``.
 At the end of a case it waits for ``BLOCKS`` to reach the block count and checks ``DROPPED``,
-``STATUS`` (``RANGE`` and ``KIND`` as the model gives them) and ``WINDOW_BLOCK``.
+``STATUS`` (``RANGE`` and ``KIND`` as the model gives them, ``SATURATED`` as described below) and
+``WINDOW_BLOCK``.
 
 These rules are checked in every run:
 
@@ -60,7 +63,10 @@
 The twelve runs took 7.6 s together at four lanes and 6.5 s at six lanes in Verilator
 (``rtl_simulation_s`` of sign-off's bench check in ``--only design,bench,coverage,mutants`` runs of
 ``signoff/pic.toml`` and ``signoff/pic6.toml``). The machine was shared, and an earlier pic6 run of the
-same bench took 8.8 s.
+same bench took 8.8 s. The bench of pic6 ECO 1, with the five one-block clamp and edge cases in
+``+test=saturation``, took 7.6 s in ``signoff run signoff/pic6_eco1.toml --only bench,coverage,mutants``
+(``build/signoff_eco_bench3``). Its longest runs were ``+test=saturation`` at 2.0 s and ``+test=window``
+at 1.7 s (the simulator's own wall time).
 
 =========================== ============================ =========================================================
 Plusargs                    Case                         What it checks
@@ -156,6 +162,107 @@
 byte of a saturated sample held the value that a wrapped, unsaturated sum would give (0x7f instead
 of 0x80).
 
+STATUS.SATURATED (pic6 ECO 1)
+-----------------------------
+
+pic6 ECO 1 adds ``STATUS.SATURATED`` (bit 4), which the combiner sets when it clamps the weighted sum of
+a cancelled sample. The bench does not see when a sample is cancelled, so it bounds that time from the
+ports. A clamped sample n of block k cannot be cancelled before the last sample word of block k and the
+end-of-set beat of set k have been taken, plus n + 3 cycles (one sample a cycle, and the edges of the
+raw-to-residual table). It has been cancelled once a ``BLOCKS`` read counts block k. Every ``STATUS``
+read of every run, the first-cycle reads after each reset included, is checked against these bounds and
+the clears before it:
+
+* It must read 0 when no clamped sample can have been cancelled since ``rst_n`` or the last clear. A
+  clear requested after a ``BLOCKS`` read had counted a block clears that block's sets.
+* It must read 1 when a ``BLOCKS`` read counted a clamping block before the read was requested, and the
+  last clear was acknowledged before that block's last clamped sample could be cancelled.
+* Otherwise either value is allowed. This is the case of a clear that meets the sets of later clamped
+  samples, for which the specification leaves the order free.
+
+Words 10 to 14 of ``params.hex`` give the model's clamping blocks, and the first and last clamped sample
+of the first of them (``model/README.rst``). Five cases clamp. ``l6/saturation`` clamps in every
+sample of both blocks, in both channels and at both ends. ``l6/saturation_i_high``,
+``l6/saturation_q_low``, ``l6/saturation_i_low`` and ``l6/saturation_q_high`` clamp one channel at one
+end each, in one block. In ``l6/saturation_q_high`` every clamped sum lies between 511.5 and 512, so it
+clamps only through the rounding half. ``l6/saturation_kept`` clamps nothing although its sums reach
+-512.43 in I and 511.40 in Q. The bench fails a case whose ``params.hex`` lacks these words, and fails when the bounds leave
+the bit open at the end of a case. Each run prints how many reads had to show 0, had to show 1 or could
+show either.
+
+=========================== =========================================================================
+Run                         SATURATED checks
+=========================== =========================================================================
+``+test=saturation``        ``l6/saturation`` one block at a time, with ``STATUS`` polled from the
+                            start of the stream. The bit must read 0 on every read acknowledged before
+                            sample 0 of block 0 can be cancelled, and 1 once ``BLOCKS`` counts the
+                            block. It is cleared as soon as it reads 1, while the block still clamps,
+                            and must read 1 after the block all the same. A write of 0x0F then leaves
+                            it set and a write of 0x10 clears it, after which it must read 0 through
+                            the window readout and until block 1 is sent. Block 1 must set it again.
+                            ``l6/saturation_i_high``, ``l6/saturation_q_low``,
+                            ``l6/saturation_i_low`` and ``l6/saturation_q_high`` follow, one block
+                            each, with the same checks and each ending with a clear. A flag that
+                            misses one channel or one end, or the rounding half, reads 0 after one
+                            of them. ``l6/saturation_kept`` and the other three cases must leave it
+                            at 0.
+``+test=reset_clk``         After its case, ``l6/saturation`` is sent, and ``rst_n`` is asserted as
+                            soon as the bit reads 1. The bench checks that this is before the last
+                            clamped sample of block 0 can have been cancelled, so the reset cuts a
+                            clamping block. The read in the first cycle after the reset and four more
+                            must show 0. The codes and ``WEIGHT`` are reloaded, the case is sent
+                            again, and its block 0 must set the bit again.
+``+test=reset_both``        The same with both resets together.
+``+test=reset_cfg``         After its case, ``cfg_rst_n`` alone while block 0 of ``l6/saturation``
+                            clamps, and again once the block has finished. The read in the first cycle
+                            after the second reset must show 1.
+``+test=stalls``,           Reads inside the run must show 0: every 3,000 cycles in ``stalls``,
+``+test=window``,           while the window is held, while a link waits in ``sets``, after each
+``+test=sets``,             block's window in ``lanes`` and during the random register activity.
+``+test=lanes``,            ``codes`` clears all five bits with one write.
+``+test=codes``,
+``+test=random``
+``+test=workload``          After each case only, to keep the stream free of register traffic.
+=========================== =========================================================================
+
+Every case that sets the bit ends with a clear and a read of 0, so the next case starts from 0. In the
+sign-off run named above, the last sample word and the end-of-set beat of block 0 of ``l6/saturation``
+had been taken at 33,915.7 ns. Nine reads acknowledged before 33,941.8 ns (sample 0 plus three cycles)
+read 0. The last 0 was acknowledged 36 cycles after the block was complete and the first 1 after 59
+cycles, and ``BLOCKS`` counted the block after 1,071 cycles. Consecutive ``STATUS`` reads are 23 cycles
+apart, which is as close as the bench's four-phase host allows.
+
+We saw the new checks fail on seven copies of the patched RTL, which are not kept:
+
+======================================================= =================================================
+Fault                                                   Runs that failed, and the first message
+======================================================= =================================================
+``saturation`` tied to 0 in ``pic_canceller``           saturation, reset_clk, reset_cfg, reset_both:
+                                                        the bit did not read 1 before ``BLOCKS`` counted
+                                                        block 0
+``saturation`` without ``select_valid``                 saturation, reset_clk, reset_cfg, reset_both: the
+                                                        bit read 1 after the clear that followed a
+                                                        clamping block, because the lanes hold their last
+                                                        clamping products between blocks
+``status[4]`` left out of ``pic_regs``'s reset          reset_clk, reset_both: the read in the first
+                                                        cycle after ``rst_n`` showed 1
+``clamped`` from ``out_of_range(scaled_i)`` alone       saturation: the bit did not read 1 before
+                                                        ``BLOCKS`` counted block 0 of
+                                                        ``l6/saturation_q_low``
+``clamped`` from ``out_of_range(scaled_q)`` alone       saturation: the same for ``l6/saturation_i_high``
+``out_of_range`` tests only ``shifted > 511``           saturation: the same for ``l6/saturation_q_low``
+``out_of_range`` tests only ``shifted < -512``          saturation: the same for ``l6/saturation_i_high``
+``out_of_range`` without the rounding half              FAULT_ROUND
+``clamped`` without the I low clamp                     FAULT_ILOW
+``clamped`` without the Q high clamp                    FAULT_QHIGH
+======================================================= =================================================
+
+The other eleven runs pass on the last four copies, because ``l6/saturation`` clamps in both channels
+and at both ends.
+
+The bench also failed with ``+cases`` pointing at release 1.1's cases, whose ``params.hex`` lacks the
+new words.
+
 Design review coverage
 ----------------------
 
@@ -224,6 +331,19 @@
   so saturation at eight lanes is not simulated.
 * The six-lane cases exist for six lanes only. A build with five, seven or eight lanes has only its
   ``lanes`` case.
+* ``SATURATED`` is seen only as one bit. Each of the four pairings of channel and end is sent alone,
+  and the rounding half is tested at +511 (a clamp) and at both ends (no clamp), but only with the two
+  sums of each edge case. The model's test checks the flag one LSB either side of each edge.
+* The rise is bounded from the ports only. A design that set the bit a few cycles before the first
+  clamped sample reaches the subtract, for example from the lanes' products while they load, would
+  still pass, because the lower bound counts only three cycles after the block is ready.
+* At the minimum reset length the lane enables are reset and the clocks run, so the bench cannot tell
+  whether clamping sums are left in the combiner when ``rst_n`` ends. It checks that nothing sets the
+  bit until the first block after the reset can be cancelled. A design without the select qualifier
+  is caught by the clear after a clamping block instead.
+* Only the first clamping block's last clamped sample is known, so a clear inside a later clamping
+  block cannot be shown to be overridden. Block 1 of ``l6/saturation`` is therefore not cleared while
+  it runs.
 
 Surviving mutants
 -----------------
@@ -232,7 +352,10 @@
 17 of 20, and the same five faults survive in each. pic140, whose variant files change the draw,
 catches 26 of 30 and 16 of 20 (run 18): the same five survive, and two more. The numbers below are
 the draw numbers of the ``--only design,bench,coverage,mutants`` runs with the default seed (run 18
-for pic140). The reasons are given in the weaknesses above and in the table.
+for pic140). The reasons are given in the weaknesses above and in the table. The bench of pic6 ECO 1
+also caught 27 of 30 and 17 of 20 in ``signoff run signoff/pic6_eco1.toml --only bench,coverage,mutants``,
+with the same five faults under the same draw numbers as pic6 (the ``pic_canceller.sv`` line is 280 in
+the patched copy). No mutant of that draw fell in the new logic.
 
 ===================================================== =========== =========== =========== ==========================================
 Mutant                                                pic         pic6        pic140      Reason
--- a/tb/pic_tb.sv
+++ b/tb/pic_tb.sv
@@ -26,6 +26,10 @@
   localparam logic [3:0] STATUS_SEQUENCE = 4'b0010;
   localparam logic [3:0] STATUS_CODE_LOST = 4'b0100;
   localparam logic [3:0] STATUS_KIND = 4'b1000;
+  // SATURATED is kept apart from the four bits above and checked against the bounds further down
+  localparam int SATURATED_BIT = 4;
+  localparam logic [31:0] STATUS_SATURATED = 32'h0000_0010;
+  localparam logic [31:0] NO_CLAMP = 32'hFFFF_FFFF;
 
   // Sizes and limits
   localparam int BLOCK_WORDS = 256;
@@ -176,6 +180,42 @@
   logic [3:0] case_status;
   int case_code_words;
   int case_blocks;
+  bit case_saturated;
+  int case_clamp_block;
+  int case_clamp_first;
+  int case_clamp_last;
+  logic [63:0] case_clamp_blocks;
+  bit est_is_end [0:MAX_EST_BEATS-1];
+
+  // Words 10 to 14: SATURATED after the case, the first clamping block with its first and last clamped
+  // sample, and the mask of clamping blocks. A params.hex without them reads as zeros and fails here.
+  function automatic bit clamp_params_valid();
+    if (params[10] > 32'd1)
+      return 1'b0;
+    if (params[10] == 32'd0)
+      return params[11] == NO_CLAMP && params[12] == NO_CLAMP && params[13] == NO_CLAMP && params[14] == 32'd0;
+    if (case_blocks > 32 || params[11] >= 32'(case_blocks) || params[12] > params[13] || params[13] >= 32'd1024)
+      return 1'b0;
+    return params[14][params[11][4:0]] && ({32'h0, params[14]} >> case_blocks) == 64'h0
+           && (params[14] & ((32'd1 << params[11]) - 32'd1)) == 32'd0;
+  endfunction
+
+  // The cases lie in tests/cases beside the folder that holds this file, so that a patched copy of the
+  // sources reads its own cases when it runs from the project root
+  function automatic string default_case_root();
+    string file;
+    int slashes;
+    file = `__FILE__;
+    slashes = 0;
+    for (int i = file.len() - 1; i >= 0; i--) begin
+      if (file[i] == "/") begin
+        slashes++;
+        if (slashes == 2)
+          return {file.substr(0, i), "tests/cases"};
+      end
+    end
+    return "tests/cases";
+  endfunction
 
   function automatic bit file_exists(input string path);
     int fd;
@@ -224,6 +264,11 @@
     case_status = params[7][3:0];
     case_code_words = int'(params[8]);
     case_blocks = int'(params[9]);
+    case_saturated = params[10][0];
+    case_clamp_block = int'(params[11]);
+    case_clamp_first = int'(params[12]);
+    case_clamp_last = int'(params[13]);
+    case_clamp_blocks = {32'h0, params[14]};
     require_count("sample word", case_sample_words, MAX_SAMPLE_WORDS);
     require_count("estimate beat", case_est_beats, MAX_EST_BEATS);
     require_count("result", case_results, MAX_RESULTS);
@@ -236,8 +281,13 @@
     end
     if (case_sample_words > 0)
       $readmemh({folder, "samples.hex"}, samples, 0, case_sample_words - 1);
+    if (!clamp_params_valid()) begin
+      fail($sformatf("case %s: params.hex words 10 to 14 hold no valid SATURATED expectation", name));
+      $finish;
+    end
     if (case_est_beats > 0)
       $readmemh({folder, "estimates.hex"}, estimates, 0, case_est_beats - 1);
+    mark_set_ends();
     if (case_results > 0)
       $readmemh({folder, "results.hex"}, results, 0, case_results - 1);
     if (case_residual_words > 0)
@@ -248,6 +298,25 @@
     end
     $display("case %s: %0d blocks, %0d estimate beats, %0d results, %0d code words, weight 0x%02h",
              name, case_blocks, case_est_beats, case_results, case_code_words, case_weight);
+    if (case_saturated)
+      $display("case %s: the weighted sum clamps first in block %0d, samples %0d to %0d, block mask 0x%0h",
+               name, case_clamp_block, case_clamp_first, case_clamp_last, case_clamp_blocks);
+  endtask
+
+  // End-of-set beats, found by walking the records, because a parameter beat can have kind bits 0
+  task automatic mark_set_ends();
+    int i;
+    for (int k = 0; k < MAX_EST_BEATS; k++)
+      est_is_end[k] = 1'b0;
+    i = 0;
+    while (i < case_est_beats) begin
+      if (estimates[i][63:62] == 2'd0) begin
+        est_is_end[i] = 1'b1;
+        i += 1;
+      end else begin
+        i += 3;
+      end
+    end
   endtask
 
   // Link drivers and checkers run on the falling clk edge. The unit's outputs are stable
@@ -263,12 +332,16 @@
   bit smp_restart;
   bit smp_pending;
   real block_start_ns [0:MAX_BLOCKS-1];
+  // Falling edge after the last word of each block was taken, -1 until then
+  real block_full_ns [0:MAX_BLOCKS-1];
 
   always @(negedge clk) begin
     if (smp_pending) begin
       if (smp_sent % BLOCK_WORDS == 0 && smp_sent / BLOCK_WORDS < MAX_BLOCKS)
         block_start_ns[smp_sent / BLOCK_WORDS] = $realtime;
       smp_sent++;
+      if (smp_sent % BLOCK_WORDS == 0 && smp_sent / BLOCK_WORDS <= MAX_BLOCKS)
+        block_full_ns[smp_sent / BLOCK_WORDS - 1] = $realtime;
       progress_time = $realtime;
     end
     if (smp_restart) begin
@@ -276,6 +349,8 @@
       smp_next = 0;
       smp_sent = 0;
       smp_valid = 1'b0;
+      for (int b = 0; b < MAX_BLOCKS; b++)
+        block_full_ns[b] = -1.0;
     end else if (smp_valid !== 1'b1 || smp_pending) begin
       rng_samples = xorshift(rng_samples);
       if (smp_enable && smp_next < smp_total && smp_next < smp_allow
@@ -298,9 +373,16 @@
   bit est_enable;
   bit est_restart;
   bit est_pending;
+  // Falling edge after each end-of-set beat was taken, -1 until then
+  real set_closed_ns [0:MAX_BLOCKS-1];
+  int sets_closed;
 
   always @(negedge clk) begin
     if (est_pending) begin
+      if (est_is_end[est_sent % case_est_beats] && sets_closed < MAX_BLOCKS) begin
+        set_closed_ns[sets_closed] = $realtime;
+        sets_closed++;
+      end
       est_sent++;
       progress_time = $realtime;
     end
@@ -309,6 +391,9 @@
       est_next = 0;
       est_sent = 0;
       est_valid = 1'b0;
+      sets_closed = 0;
+      for (int b = 0; b < MAX_BLOCKS; b++)
+        set_closed_ns[b] = -1.0;
     end else if (est_valid !== 1'b1 || est_pending) begin
       rng_estimates = xorshift(rng_estimates);
       if (est_enable && est_next < est_total && (rng_estimates % 100) >= est_gap_percent) begin
@@ -510,8 +595,16 @@
     end
   end
 
-  // Register host (four-phase, cfg_clk domain)
+  // Register host (four-phase, cfg_clk domain). Each finished access is handed to one process that checks
+  // it, which runs before the host takes the next cfg_clk step.
   int host_hold_cycles;
+  event access_noted;
+  bit noted_write;
+  logic [11:0] noted_address;
+  logic [31:0] noted_data;
+  logic [31:0] noted_value;
+  real noted_request_ns;
+  real noted_ack_ns;
   int last_ack_epoch;
   int host_accesses;
 
@@ -526,11 +619,15 @@
     bit seen_low;
     int epoch;
     int hold;
+    real request_ns;
+    real ack_ns;
     value = '0;
     reg_we = write;
     reg_addr = address;
     reg_wdata = data;
     reg_req = 1'b1;
+    request_ns = $realtime;
+    ack_ns = $realtime;
     acknowledged = 1'b0;
     seen_low = 1'b1;
     epoch = reset_epoch;
@@ -543,6 +640,7 @@
         epoch = reset_epoch;
         acknowledged = 1'b0;
         seen_low = 1'b0;
+        request_ns = $realtime;
       end
       if (reg_ack !== 1'b1)
         seen_low = 1'b1;
@@ -550,6 +648,7 @@
         if (reg_ack === 1'b1 && seen_low && rst_n === 1'b1 && cfg_rst_n === 1'b1) begin
           acknowledged = 1'b1;
           value = reg_rdata;
+          ack_ns = $realtime;
           hold = host_hold_cycles;
         end
       end else if (hold > 0) begin
@@ -558,6 +657,13 @@
       if (acknowledged && hold == 0)
         break;
     end
+    noted_write = write;
+    noted_address = address;
+    noted_data = data;
+    noted_value = value;
+    noted_request_ns = request_ns;
+    noted_ack_ns = ack_ns;
+    -> access_noted;
     last_ack_epoch = epoch;
     reg_req = 1'b0;
     do
@@ -606,6 +712,7 @@
     block_base = 0;
     dropped_since_reset = 0;
     status_expected = STATUS_CODE_LOST;
+    forget_saturation_history();
   endtask
 
   task automatic assert_config_reset();
@@ -691,6 +798,118 @@
 
   // Segments: a case sent one or more times in a row, its blocks numbered from block_base
   int segment_blocks;
+  real segment_start_ns;
+
+  // STATUS.SATURATED from the ports. A clamped sample n of a block cannot be cancelled before the block's
+  // last sample word and its end-of-set beat have been taken, plus n + 3 cycles (one sample a cycle, and the
+  // edges of the raw-to-residual table). It has been cancelled once a BLOCKS read counts the block. A
+  // STATUS read must show 0 if no clamped sample can have been cancelled since the last clear or rst_n, and
+  // 1 if a clamping block has finished and the last clear was acknowledged before the block's last clamped
+  // sample could be cancelled. Any other read may show either value.
+  real block_done_ns [0:MAX_BLOCKS-1];
+  bit clear_seen;
+  real clear_request_ns;
+  real clear_ack_ns;
+  bit decided_may;
+  bit decided_must;
+  int reads_zero;
+  int reads_one;
+  int reads_either;
+  real first_one_ns;
+  real last_zero_ns;
+
+  task automatic forget_saturation_history();
+    for (int b = 0; b < MAX_BLOCKS; b++)
+      block_done_ns[b] = -1.0;
+    first_one_ns = -1.0;
+    last_zero_ns = -1.0;
+  endtask
+
+  function automatic bit block_clamps(input int block);
+    return case_saturated && case_clamp_blocks[(block % case_blocks) & 63];
+  endfunction
+
+  function automatic int clamped_sample(input int block, input bit last);
+    if (block % case_blocks != case_clamp_block)
+      return 0;
+    return last ? case_clamp_last : case_clamp_first;
+  endfunction
+
+  // Earliest time at which sample n of a block can be cancelled, -1 while the block cannot start
+  function automatic real earliest_cancel_ns(input int block, input int sample);
+    real ready_ns;
+    if (block >= MAX_BLOCKS || block_full_ns[block] < 0.0 || set_closed_ns[block] < 0.0)
+      return -1.0;
+    ready_ns = block_full_ns[block] > set_closed_ns[block] ? block_full_ns[block] : set_closed_ns[block];
+    return ready_ns + (sample + 3) * clk_period_ns;
+  endfunction
+
+  task automatic saturated_bounds(input real request_ns, input real ack_ns, output bit may, output bit must);
+    real first_ns;
+    real last_ns;
+    may = 1'b0;
+    must = 1'b0;
+    for (int b = 0; b < segment_blocks && b < MAX_BLOCKS; b++) begin
+      if (!block_clamps(b))
+        continue;
+      first_ns = earliest_cancel_ns(b, clamped_sample(b, 1'b0));
+      last_ns = earliest_cancel_ns(b, clamped_sample(b, 1'b1));
+      if (first_ns >= 0.0 && first_ns < ack_ns
+          && !(clear_seen && block_done_ns[b] >= 0.0 && clear_request_ns > block_done_ns[b]))
+        may = 1'b1;
+      if (block_done_ns[b] >= 0.0 && block_done_ns[b] < request_ns
+          && (!clear_seen || clear_ack_ns < last_ns))
+        must = 1'b1;
+    end
+  endtask
+
+  task automatic check_saturated(input logic [31:0] value, input real request_ns, input real ack_ns);
+    saturated_bounds(request_ns, ack_ns, decided_may, decided_must);
+    if (decided_must && !decided_may)
+      fail($sformatf("bench: SATURATED bounds contradict each other for the read acknowledged at %0.1f ns", ack_ns));
+    if (!decided_may) begin
+      reads_zero++;
+      if (value[SATURATED_BIT] !== 1'b0)
+        fail($sformatf("STATUS.SATURATED read 1 (STATUS 0x%08h, acknowledged at %0.1f ns) before a clamped sample of case %s can have been cancelled since the last clear or rst_n",
+                       value, ack_ns, case_name));
+    end else if (decided_must) begin
+      reads_one++;
+      if (value[SATURATED_BIT] !== 1'b1)
+        fail($sformatf("STATUS.SATURATED read 0 (STATUS 0x%08h, requested at %0.1f ns) after a clamping block of case %s had finished, with no clear since its last clamped sample",
+                       value, request_ns, case_name));
+    end else begin
+      reads_either++;
+      if ($isunknown(value[SATURATED_BIT]))
+        fail($sformatf("STATUS.SATURATED is unknown (STATUS 0x%08h)", value));
+    end
+    if (value[SATURATED_BIT] === 1'b1 && first_one_ns < 0.0)
+      first_one_ns = ack_ns;
+    if (value[SATURATED_BIT] === 1'b0 && first_one_ns < 0.0)
+      last_zero_ns = ack_ns;
+  endtask
+
+  // Every register access passes here: STATUS reads are checked, and clears and BLOCKS reads recorded
+  always @(access_noted) begin
+    if (noted_address == ADDR_STATUS && !noted_write) begin
+      check_saturated(noted_value, noted_request_ns, noted_ack_ns);
+    end else if (noted_address == ADDR_STATUS && noted_data[SATURATED_BIT]) begin
+      clear_seen = 1'b1;
+      clear_request_ns = noted_request_ns;
+      clear_ack_ns = noted_ack_ns;
+    end else if (noted_address == ADDR_BLOCKS && !noted_write) begin
+      for (int b = 0; b < segment_blocks && b < MAX_BLOCKS; b++)
+        if (block_done_ns[b] < 0.0 && int'(noted_value[15:0]) >= block_base + b + 1)
+          block_done_ns[b] = noted_ack_ns;
+    end
+  end
+
+  // A STATUS read whose SATURATED the bounds must decide, as 0 or 1
+  task automatic expect_saturated(input bit expected, input string when);
+    logic [31:0] value;
+    reg_read(ADDR_STATUS, value);
+    if (decided_may != expected || decided_must != expected)
+      fail($sformatf("bench: SATURATED %s should read %0d, but the port events leave it open", when, expected));
+  endtask
 
   task automatic start_segment(input int repeats, input bit restart_samples, input bit send_samples,
                                input bit send_estimates);
@@ -703,6 +922,8 @@
       smp_restart = 1'b1;
     est_restart = 1'b1;
     res_restart = 1'b1;
+    segment_start_ns = $realtime;
+    forget_saturation_history();
     @(negedge clk);
     @(negedge clk);
     #1.0;
@@ -783,14 +1004,35 @@
       check_window(shown_block);
   endtask
 
+  // SATURATED at the end of a segment. It must be decided by then, and as the model gives it unless the
+  // bench cleared it on the way. A set bit is cleared, so that every segment starts from 0.
+  task automatic close_saturated(input logic [31:0] value);
+    if (decided_may != decided_must) begin
+      fail($sformatf("bench: SATURATED is still open at the end of case %s", case_name));
+      return;
+    end
+    if ((!clear_seen || clear_ack_ns < segment_start_ns) && decided_must != case_saturated)
+      fail($sformatf("bench: the port events give SATURATED %0d after case %s, the model %0d", decided_must,
+                     case_name, case_saturated));
+    $display("STATUS.SATURATED after case %s: read %0d, expected %0d", case_name, value[SATURATED_BIT],
+             decided_must);
+    if (value[SATURATED_BIT] === 1'b1) begin
+      reg_write(ADDR_STATUS, STATUS_SATURATED);
+      expect_saturated(1'b0, {"cleared after case ", case_name});
+    end
+  endtask
+
   // Waits for every result of the segment and checks the counters that the case defines
   task automatic finish_segment(input bit read_window);
+    logic [31:0] value;
     wait (res_seen >= res_total && smp_sent >= smp_total && est_sent >= est_total);
     wait_blocks(block_base + segment_blocks);
     dropped_since_reset += case_dropped * segment_blocks / case_blocks;
     status_expected = status_expected | case_status;
     reg_expect(ADDR_DROPPED, 32'h0000_FFFF, dropped_since_reset, "DROPPED");
-    reg_expect(ADDR_STATUS, 32'h0000_000F, {28'h0, status_expected}, "STATUS");
+    reg_read(ADDR_STATUS, value);
+    compare_register(ADDR_STATUS, 32'h0000_000F, {28'h0, status_expected}, "STATUS", value);
+    close_saturated(value);
     reg_expect(ADDR_WINDOW_BLOCK, 32'h0001_FFFF, 32'h0001_0000 | (block_base + segment_blocks - 1),
                "WINDOW_BLOCK");
     if (read_window)
@@ -959,9 +1201,14 @@
 
   // Run: stalls on every link
   task automatic run_stalls();
+    logic [31:0] value;
     start_case("workload");
     set_traffic(35, 35, ACC_STALLS, 30);
     start_segment(1, 1'b1, 1'b1, 1'b1);
+    while (res_seen < res_total) begin
+      wait_clk(3000);
+      reg_read(ADDR_STATUS, value);
+    end
     finish_segment(1'b1);
   endtask
 
@@ -990,6 +1237,7 @@
         if (value[0] !== 1'b0)
           fail("WINDOW.HOLD did not clear");
       end
+      reg_read(ADDR_STATUS, value);
     end
     finish_segment(1'b0);
   endtask
@@ -1016,11 +1264,117 @@
     reg_expect(ADDR_WEIGHT, 32'h0000_00FF, {24'h0, case_weight}, "WEIGHT");
   endtask
 
+  // Polls STATUS and BLOCKS in turn until the block has finished cancellation, or with stop_at_one until
+  // SATURATED reads 1. With clear_inside it clears SATURATED once, as soon as it reads 1 inside the block.
+  task automatic poll_saturated(input int block, input bit clear_inside, input bit stop_at_one,
+                                output real one_ns);
+    logic [31:0] value;
+    int blocks;
+    int polls;
+    bit cleared;
+    cleared = 1'b0;
+    one_ns = -1.0;
+    polls = 0;
+    forever begin
+      reg_read(ADDR_STATUS, value);
+      polls++;
+      if (value[SATURATED_BIT] === 1'b1 && one_ns < 0.0)
+        one_ns = $realtime;
+      if (value[SATURATED_BIT] === 1'b1 && stop_at_one)
+        break;
+      if (value[SATURATED_BIT] === 1'b1 && clear_inside && !cleared) begin
+        reg_write(ADDR_STATUS, STATUS_SATURATED);
+        cleared = 1'b1;
+      end
+      // Until the first 1, BLOCKS is read only every fourth time, which keeps the STATUS reads dense
+      if (one_ns >= 0.0 || polls % 4 == 0) begin
+        read_blocks(blocks);
+        if (blocks >= block_base + block + 1) begin
+          if (stop_at_one)
+            fail($sformatf("SATURATED never read 1 while block %0d was cancelled", block));
+          break;
+        end
+      end
+    end
+  endtask
+
+  task automatic report_first_clamp(input int block, input int zero_reads);
+    real ready_ns;
+    ready_ns = earliest_cancel_ns(block, 0) - 3 * clk_period_ns;
+    $display("SATURATED, block %0d: last sample word and end of set taken at %0.1f ns, so clamped sample %0d can be cancelled from %0.1f ns",
+             block, ready_ns, case_clamp_first, earliest_cancel_ns(block, case_clamp_first));
+    $display("SATURATED, block %0d: %0d reads before then read 0, the last 0 was acknowledged at %0.1f ns and the first 1 at %0.1f ns (%0d cycles after the block was ready), BLOCKS counted the block at %0.1f ns",
+             block, zero_reads, last_zero_ns, first_one_ns, $rtoi((first_one_ns - ready_ns) / clk_period_ns),
+             block_done_ns[block]);
+    if (zero_reads == 0)
+      fail($sformatf("no STATUS read fell before block %0d could clamp, so the rise is not bounded from below", block));
+    if (first_one_ns < 0.0 || first_one_ns > block_done_ns[block])
+      fail($sformatf("SATURATED did not read 1 before BLOCKS counted block %0d", block));
+  endtask
+
+  // The clamping case block by block. SATURATED must rise with the first clamped sample and not before,
+  // a clear while clamped samples still arrive is overridden by the later ones, and after the block a
+  // write of 0 leaves the bit and a write of 1 clears it until the next clamping block.
+  task automatic run_saturated_blocks();
+    int shown_block;
+    bit shown_valid;
+    int zero_reads;
+    real one_ns;
+    logic [31:0] value;
+    if (!case_saturated) begin
+      fail($sformatf("case %s does not clamp", case_name));
+      return;
+    end
+    start_segment(1, 1'b1, 1'b1, 1'b1);
+    for (int b = 0; b < segment_blocks; b++) begin
+      smp_allow = (b + 1) * BLOCK_WORDS;
+      zero_reads = reads_zero;
+      // Only the first clamping block's last clamped sample is known, so only there can a clear inside
+      // the block be shown to be overridden
+      poll_saturated(b, b == case_clamp_block, 1'b0, one_ns);
+      if (b == case_clamp_block)
+        report_first_clamp(b, reads_zero - zero_reads);
+      if (block_clamps(b)) begin
+        expect_saturated(1'b1, $sformatf("after block %0d", b));
+        reg_write(ADDR_STATUS, 32'h0000_000F);
+        status_expected = 4'h0;
+        expect_saturated(1'b1, "after a write of 0 to it");
+        reg_write(ADDR_STATUS, STATUS_SATURATED);
+        expect_saturated(1'b0, $sformatf("cleared after block %0d", b));
+      end
+      reg_write(ADDR_WINDOW, 32'h1);
+      read_window_block(shown_block, shown_valid);
+      if (!shown_valid || shown_block != block_base + b)
+        fail($sformatf("WINDOW_BLOCK: expected block %0d valid, read %0d valid %0d", block_base + b,
+                       shown_block, shown_valid));
+      else
+        check_window(shown_block);
+      reg_write(ADDR_WINDOW, 32'h0);
+      expect_saturated(1'b0, $sformatf("after the window of block %0d was read", b));
+    end
+    finish_segment(1'b0);
+  endtask
+
   // Run: saturation at both weight extremes, then rounding just below and at the half
   task automatic run_saturation();
     start_case("saturation");
     set_traffic(0, 0, ACC_ALWAYS, 0);
+    run_saturated_blocks();
+
+    // Clamps of one channel at one end each, so that a flag that misses a channel or an end shows
+    change_case("saturation_i_high");
+    run_saturated_blocks();
+    change_case("saturation_q_low");
+    run_saturated_blocks();
+    change_case("saturation_i_low");
+    run_saturated_blocks();
+
+    // Q clamps only through the rounding half, and then sums just inside both ends that must not set the bit
+    change_case("saturation_q_high");
+    run_saturated_blocks();
+    change_case("saturation_kept");
     run_block_by_block(1'b1);
+
     change_case("saturation_w0");
     run_block_by_block(1'b1);
     change_case("rounding");
@@ -1161,7 +1515,7 @@
     check_code_staging();
 
     // RANGE and KIND clear on a write of one
-    reg_write(ADDR_STATUS, 32'h0000_000F);
+    reg_write(ADDR_STATUS, 32'h0000_001F);
     reg_expect(ADDR_STATUS, 32'h0000_000F, 32'h0, "STATUS after clearing every bit");
     reg_read(ADDR_STATUS, value);
   endtask
@@ -1176,6 +1530,7 @@
     int limit;
     int again;
     bit again_valid;
+    logic [31:0] value;
     reg_write(ADDR_WINDOW, 32'h1);
     read_window_block(shown_block, shown_valid);
     if (!shown_valid) begin
@@ -1205,6 +1560,7 @@
     read_window_block(again, again_valid);
     if (again != shown_block || !again_valid)
       fail($sformatf("WINDOW_BLOCK moved from %0d to %0d while held", shown_block, again));
+    reg_read(ADDR_STATUS, value);
     reg_write(ADDR_WINDOW, 32'h0);
     $display("window held on block %0d; the unit stopped after %0d blocks and was released", shown_block,
              previous);
@@ -1306,12 +1662,14 @@
   // Run: sets far ahead of their blocks, then late, with an empty set between full ones
   task automatic run_sets();
     int expected_beats;
+    logic [31:0] value;
     start_case("empty");
     set_traffic(0, 20, ACC_ALWAYS, 0);
 
     // Sets first: the unit takes set 0 and waits for block 0 before taking more
     start_segment(1, 1'b1, 1'b0, 1'b1);
     wait_until_still(1'b0, 3000);
+    reg_read(ADDR_STATUS, value);
     expected_beats = beats_taken_without_samples();
     // The input queue may hold up to four beats from the waiting header on
     if (est_sent < expected_beats || est_sent > expected_beats + 4)
@@ -1323,6 +1681,7 @@
     // Samples first: two blocks fill the raw buffers, then the sets arrive
     start_segment(1, 1'b1, 1'b1, 1'b0);
     wait_until_still(1'b1, 3000);
+    reg_read(ADDR_STATUS, value);
     if (smp_sent != 2 * BLOCK_WORDS && smp_sent != smp_total)
       fail($sformatf("with no sets the unit took %0d sample words, %0d expected", smp_sent,
                      2 * BLOCK_WORDS));
@@ -1335,6 +1694,68 @@
     finish_segment(1'b1);
   endtask
 
+  // A reset inside a clamping block. SATURATED reading 1 shows that the block has started, and the reset
+  // comes before its last clamped sample can have been cancelled. No sample is cancelled after the reset
+  // until the case is sent again, so the bit must read 0 from the first cycle after it, whatever the
+  // combiner still holds, and the first clamping block after it must set the bit again.
+  task automatic reset_inside_clamping_block(input bit configuration);
+    real one_ns;
+    real last_ns;
+    string resets;
+    resets = "rst_n";
+    if (configuration)
+      resets = "rst_n and cfg_rst_n";
+    change_case("saturation");
+    if (!case_saturated) begin
+      fail($sformatf("case %s does not clamp at %0d lanes", case_name, case_lanes));
+      return;
+    end
+    set_traffic(0, 0, ACC_ALWAYS, 0);
+    start_segment(1, 1'b1, 1'b1, 1'b1);
+    poll_saturated(case_clamp_block, 1'b0, 1'b1, one_ns);
+    last_ns = earliest_cancel_ns(case_clamp_block, case_clamp_last);
+    if (one_ns < 0.0 || $realtime >= last_ns) begin
+      fail($sformatf("could not assert rst_n before the last clamped sample of block %0d", case_clamp_block));
+      return;
+    end
+    $display("%s asserted at %0.1f ns inside block %0d, whose last clamped sample cannot be cancelled before %0.1f ns",
+             resets, $realtime, case_clamp_block, last_ns);
+    reset_then_access(1'b1, configuration, RESET_MIN_NS);
+    if (decided_may)
+      fail("bench: SATURATED is not bounded to 0 in the first cycle after rst_n");
+    for (int k = 0; k < 4; k++)
+      expect_saturated(1'b0, "after rst_n, before the case is sent again");
+
+    // Reload and send the case again from block 0
+    configure_unit();
+    start_segment(1, 1'b0, 1'b1, 1'b1);
+    poll_saturated(case_clamp_block, 1'b0, 1'b0, one_ns);
+    expect_saturated(1'b1, "after the first clamping block after rst_n");
+    finish_segment(1'b1);
+  endtask
+
+  // cfg_rst_n alone leaves SATURATED as it is, inside a clamping block and after it
+  task automatic config_reset_keeps_saturated();
+    real one_ns;
+    change_case("saturation");
+    if (!case_saturated) begin
+      fail($sformatf("case %s does not clamp at %0d lanes", case_name, case_lanes));
+      return;
+    end
+    set_traffic(0, 0, ACC_ALWAYS, 0);
+    start_segment(1, 1'b1, 1'b1, 1'b1);
+    smp_allow = (case_clamp_block + 1) * BLOCK_WORDS;
+    poll_saturated(case_clamp_block, 1'b0, 1'b1, one_ns);
+    reset_then_access(1'b0, 1'b1, RESET_MIN_NS);
+    poll_saturated(case_clamp_block, 1'b0, 1'b0, one_ns);
+    expect_saturated(1'b1, $sformatf("after block %0d", case_clamp_block));
+    reset_then_access(1'b0, 1'b1, RESET_MIN_NS);
+    if (!decided_must)
+      fail("bench: SATURATED is not bounded to 1 in the first cycle after cfg_rst_n");
+    smp_allow = smp_total;
+    finish_segment(1'b1);
+  endtask
+
   // Run: rst_n alone
   task automatic run_reset_clk();
     logic [31:0] value;
@@ -1371,6 +1792,8 @@
     configure_unit();
     start_segment(1, 1'b0, 1'b1, 1'b1);
     finish_segment(1'b1);
+
+    reset_inside_clamping_block(1'b0);
   endtask
 
   // Run: cfg_rst_n alone, the stream running throughout
@@ -1404,6 +1827,8 @@
     if (word !== code_words[2])
       fail($sformatf("code word read after cfg_rst_n: expected 0x%016h, read 0x%016h", code_words[2], word));
     finish_segment(1'b1);
+
+    config_reset_keeps_saturated();
   endtask
 
   // Run: both resets, together and overlapping
@@ -1480,6 +1905,8 @@
     configure_unit();
     start_segment(1, 1'b0, 1'b1, 1'b1);
     finish_segment(1'b1);
+
+    reset_inside_clamping_block(1'b1);
   endtask
 
   // Run: random traffic and random register activity
@@ -1537,7 +1964,7 @@
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("cases=%s", case_root))
-      case_root = "tests/cases";
+      case_root = default_case_root();
     lane_folder = "";
     if (!$value$plusargs("timeout_us=%d", timeout_us))
       timeout_us = 6000;
@@ -1600,6 +2027,25 @@
     dropped_since_reset = 0;
     status_expected = STATUS_CODE_LOST;
     set_traffic(0, 0, ACC_ALWAYS, 0);
+    for (int b = 0; b < MAX_BLOCKS; b++) begin
+      block_full_ns[b] = -1.0;
+      set_closed_ns[b] = -1.0;
+    end
+    sets_closed = 0;
+    segment_start_ns = 0.0;
+    forget_saturation_history();
+    clear_seen = 1'b0;
+    clear_request_ns = 0.0;
+    clear_ack_ns = 0.0;
+    decided_may = 1'b0;
+    decided_must = 1'b0;
+    reads_zero = 0;
+    reads_one = 0;
+    reads_either = 0;
+    case_saturated = 1'b0;
+    case_clamp_blocks = '0;
+    for (int i = 0; i < MAX_EST_BEATS; i++)
+      est_is_end[i] = 1'b0;
 
     smp_valid = 1'b0;
     smp_data = '0;
@@ -1615,8 +2061,8 @@
     scan_in = '0;
     rst_n = 1'b1;
     cfg_rst_n = 1'b1;
-    $display("run %s, seed %0d, clk period %0.4f ns, cfg_clk period %0.1f ns", test_name, seed, clk_period_ns,
-             CFG_PERIOD_NS);
+    $display("run %s, seed %0d, clk period %0.4f ns, cfg_clk period %0.1f ns, cases from %s", test_name, seed,
+             clk_period_ns, CFG_PERIOD_NS, case_root);
 
     // Power-on reset with both clocks running, then an access in the first cycle after it
     #2.0;
@@ -1658,6 +2104,10 @@
       fail({"unknown test ", test_name});
 
     $display("%0d register accesses, %0.1f us simulated", host_accesses, $realtime / 1000.0);
+    $display("STATUS.SATURATED on %0d reads: %0d had to read 0, %0d had to read 1, %0d could read either",
+             reads_zero + reads_one + reads_either, reads_zero, reads_one, reads_either);
+    if (reads_zero + reads_one + reads_either == 0)
+      fail("no STATUS read checked SATURATED");
     if (error_count == 0)
       $display("BENCH PASS");
     else
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -1,12 +1,14 @@
 #!/usr/bin/env bash
 # Builds the testbench on an open simulator, as sign-off does, and runs its
-# runs from the project root. Usage: tb/run.sh [FILE_LIST [BUILD_DIR [RUN...]]],
+# runs from the project root, which must be the current folder. The ECO's
+# patched copy of the sources lies below build/, so the bench is taken from
+# this script's folder. Usage: SOURCE/tb/run.sh [FILE_LIST [BUILD_DIR [RUN...]]],
 # where a RUN is one run's plusargs (default: all twelve). BENCH_DEFINES adds
 # defines, such as +define+PIC_REPLICA_LANES=6.
 set -u
-cd "$(dirname "$0")/.."
-files=${1:-rtl/files.f}
-build=${2:-build/bench}
+bench=$(dirname "$0")
+files=${1:-$bench/../rtl/files.f}
+build=${2:-$bench/../../bench}
 shift $(($# < 2 ? $# : 2))
 runs=("$@")
 if [ ${#runs[@]} -eq 0 ]; then
@@ -21,7 +23,7 @@
     -Mdir "$build/obj" -o pic_tb_sim +define+FUNCTIONAL ${BENCH_DEFINES:-} \
     "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
     "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
-    tb/models/sg13g2_slgcp_1.sv -f "$files" tb/pic_tb.sv > "$build/build.log" 2>&1
+    "$bench/models/sg13g2_slgcp_1.sv" -f "$files" "$bench/pic_tb.sv" > "$build/build.log" 2>&1
 if [ ! -x "$build/obj/pic_tb_sim" ]; then
     grep -m 20 '%Error' "$build/build.log"
     echo "bench: build failed"
