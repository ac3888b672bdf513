// Directed cases at the ports for run 36, one per +case=NAME. Each case prints
// what the unit does at the ports, cycle by cycle where that matters, and
// judges nothing itself. The record compares the lines with the specification.
module port_cases;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_WEIGHT = 12'h002;
  localparam logic [11:0] ADDR_STATUS = 12'h003;
  localparam logic [11:0] ADDR_BLOCKS = 12'h005;
  localparam logic [11:0] ADDR_WINDOW = 12'h006;
  localparam logic [11:0] ADDR_WINDOW_BLOCK = 12'h007;
  localparam logic [11:0] ADDR_CODE_REP = 12'h400;
  localparam logic [11:0] ADDR_CODE_COR = 12'h800;

  localparam real CLK_PERIOD_NS = 8.6957;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam int SLOT_WORDS = 32;
  localparam int MAX_BEATS = 256;

  logic        clk;
  logic        rst_n;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic [31:0] smp_data;
  logic        smp_valid;
  logic        smp_ready;
  logic [63:0] est_data;
  logic        est_valid;
  logic        est_ready;
  logic [53:0] acc_data;
  logic        acc_valid;
  logic        acc_ready;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  pic dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .est_data  (est_data),
    .est_valid (est_valid),
    .est_ready (est_ready),
    .acc_data  (acc_data),
    .acc_valid (acc_valid),
    .acc_ready (acc_ready),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // clocks
  // clk can be stopped low, which the clock-stop case does during rst_n.
  bit clk_run = 1'b1;

  initial begin
    clk = 1'b0;
    #1.3;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      if (clk_run || clk)
        clk = ~clk;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // cycle count and link monitors
  // Ready and valid are sampled 0.5 ns after the falling edge, where the drivers
  // have set valid and ready is stable, and a transfer is counted for the rising
  // edge that follows.
  int cycle;
  int smp_taken;
  int est_taken;
  bit trace_samples;
  bit trace_estimates;
  int trace_from;
  int trace_to;

  initial cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    #0.5;
    if (trace_samples && smp_taken >= trace_from && smp_taken <= trace_to)
      $display("  cycle %0d: smp_valid %0d smp_ready %0d%s", cycle, smp_valid, smp_ready,
               (smp_valid && smp_ready) ? $sformatf(", word %0d taken", smp_taken) : "");
    if (trace_estimates)
      $display("  cycle %0d: est_valid %0d est_ready %0d%s", cycle, est_valid, est_ready,
               (est_valid && est_ready) ? $sformatf(", beat %0d taken", est_taken) : "");
    if (smp_valid && smp_ready)
      smp_taken = smp_taken + 1;
    if (est_valid && est_ready)
      est_taken = est_taken + 1;
  end

  // result collector
  logic [53:0] beats [MAX_BEATS];
  int beat_count;

  always @(negedge clk) begin
    #0.5;
    if (acc_valid && acc_ready) begin
      if (beat_count < MAX_BEATS)
        beats[beat_count] = acc_data;
      beat_count = beat_count + 1;
    end
  end

  // samples
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic send_word(input logic [31:0] data);
    smp_valid = 1'b1;
    smp_data = data;
    while (!smp_ready)
      @(negedge clk);
    @(negedge clk);
    smp_valid = 1'b0;
  endtask

  task automatic send_words(input int count);
    @(negedge clk);
    for (int i = 0; i < count; i++) begin
      smp_valid = 1'b1;
      smp_data = next_random();
      while (!smp_ready)
        @(negedge clk);
      @(negedge clk);
    end
    smp_valid = 1'b0;
  endtask

  // estimate beats
  function automatic logic [63:0] strong_header(input int lane, input int slot);
    return {2'd1, 2'd0, 4'(lane), 4'd0, 4'(slot), 4'd0, 12'd1023, 24'd0, 8'd96};
  endfunction

  function automatic logic [63:0] weak_header(input int channel, input int slot);
    return {2'd2, 2'd0, 4'(channel), 4'd0, 4'(slot), 4'd0, 12'd1023, 32'd0};
  endfunction

  function automatic logic [63:0] carrier_beat(input int index);
    return {32'h0051_EB85 + 32'(index) * 32'h0000_1000, 32'h1000_0000 * 32'(index)};
  endfunction

  function automatic logic [63:0] code_beat(input int index);
    return {32'h0008_2F00, 11'(index * 61), 21'h0};
  endfunction

  localparam logic [63:0] END_OF_SET = 64'd0;

  task automatic send_beat(input logic [63:0] data);
    @(negedge clk);
    est_valid = 1'b1;
    est_data = data;
    while (!est_ready)
      @(negedge clk);
    @(negedge clk);
    est_valid = 1'b0;
  endtask

  task automatic send_record(input logic [63:0] header, input int index);
    send_beat(header);
    send_beat(carrier_beat(index));
    send_beat(code_beat(index));
  endtask

  // A set of one strong record per lane and one weak record per channel, all on slot 0
  task automatic send_full_set();
    for (int lane = 0; lane < 4; lane++)
      send_record(strong_header(lane, 0), lane);
    for (int channel = 0; channel < 12; channel++)
      send_record(weak_header(channel, 0), 4 + channel);
    send_beat(END_OF_SET);
  endtask

  // register host
  // Drives 2 ns after a cfg_clk edge. An acknowledge counts only with both
  // resets released, and a request cut by a reset is held until it is done.
  int access_count;
  int reset_at_access;
  real reset_length_ns;

  task automatic reset_pulse(input real delay_ns);
    #(delay_ns);
    $display("  %0.1f ns: rst_n asserted for %0.0f ns", $realtime, reset_length_ns);
    rst_n = 1'b0;
    #(reset_length_ns);
    rst_n = 1'b1;
    $display("  %0.1f ns: rst_n released", $realtime);
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    @(posedge cfg_clk);
    #2.0;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    access_count++;
    if (access_count == reset_at_access) begin
      fork
        reset_pulse(3.0);
      join_none
    end
    do begin
      @(posedge cfg_clk);
      #1.0;
    end while (!(reg_ack === 1'b1 && rst_n === 1'b1 && cfg_rst_n === 1'b1));
    value = reg_rdata;
    #1.0;
    reg_req = 1'b0;
    do begin
      @(posedge cfg_clk);
      #1.0;
    end while (reg_ack === 1'b1);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'd0, value);
  endtask

  // code memories
  function automatic logic [63:0] code_word(input int word, input int version);
    return {32'h9E37_79B9 * 32'(word + 1 + 64 * version), 32'h85EB_CA6B * 32'(word + 7 + 64 * version)};
  endfunction

  task automatic load_slot(input int version);
    for (int word = 0; word < SLOT_WORDS; word++) begin
      reg_write(ADDR_CODE_REP + 12'(2 * word), code_word(word, version)[31:0]);
      reg_write(ADDR_CODE_REP + 12'(2 * word + 1), code_word(word, version)[63:32]);
      reg_write(ADDR_CODE_COR + 12'(2 * word), code_word(word, version)[31:0]);
      reg_write(ADDR_CODE_COR + 12'(2 * word + 1), code_word(word, version)[63:32]);
    end
  endtask

  task automatic count_whole_words(input int version, output int whole);
    logic [31:0] low;
    logic [31:0] high;
    whole = 0;
    for (int word = 0; word < SLOT_WORDS; word++) begin
      reg_read(ADDR_CODE_REP + 12'(2 * word), low);
      reg_read(ADDR_CODE_REP + 12'(2 * word + 1), high);
      if ({high, low} == code_word(word, version))
        whole++;
      reg_read(ADDR_CODE_COR + 12'(2 * word), low);
      reg_read(ADDR_CODE_COR + 12'(2 * word + 1), high);
      if ({high, low} == code_word(word, version))
        whole++;
    end
  endtask

  // power-on reset of both domains, with both clocks running
  task automatic power_on();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic show(input logic [11:0] address, input string name);
    logic [31:0] value;
    reg_read(address, value);
    $display("  %s reads 0x%08h", name, value);
  endtask

  task automatic wait_blocks(input int blocks);
    logic [31:0] value;
    do
      reg_read(ADDR_BLOCKS, value);
    while (value < 32'(blocks));
  endtask

  // cases

  // smp_ready around a block's last word, with smp_valid held high
  task automatic case_sample_burst();
    trace_samples = 1'b1;
    trace_from = 253;
    trace_to = 257;
    send_words(512);
    trace_samples = 1'b0;
    $display("  512 words taken by cycle %0d", cycle);
  endtask

  // smp_ready while word 255 is awaited
  task automatic case_sample_last_word();
    send_words(255);
    trace_samples = 1'b1;
    trace_from = 254;
    trace_to = 256;
    $display("  words 0 to 254 taken, word 255 held back for 8 cycles");
    repeat (8)
      @(negedge clk);
    send_word(next_random());
    send_words(2);
    trace_samples = 1'b0;
  endtask

  // est_ready behind a strong header that waits for part S
  task automatic case_estimate_wait();
    send_beat(END_OF_SET);
    $display("  set 0 closed without records, no samples sent, so part S stays busy");
    trace_estimates = 1'b1;
    send_record(strong_header(0, 0), 0);
    $display("  strong record of set 1 sent, est_valid low");
    repeat (8)
      @(negedge clk);
    $display("  a fourth beat presented");
    fork
      send_record(strong_header(1, 0), 1);
    join_none
    repeat (12)
      @(negedge clk);
    trace_estimates = 1'b0;
    $display("  block 0 sent, so its cancellation starts and part S becomes free");
    send_words(256);
    trace_estimates = 1'b1;
    repeat (40) begin
      @(negedge clk);
      if (est_taken >= 7)
        break;
    end
    trace_estimates = 1'b0;
    $display("  %0d beats taken", est_taken);
  endtask

  // The bring-up order as the integration notes first gave it, with rst_n
  // during the clear that follows the reload
  task automatic case_bringup_clear_last();
    logic [31:0] value;
    load_slot(0);
    reg_write(ADDR_WEIGHT, 32'h90);
    $display("  codes reloaded, WEIGHT = 0x90, now STATUS = 0x4 with rst_n during the access");
    reset_at_access = access_count + 1;
    reg_write(ADDR_STATUS, 32'h4);
    $display("  the STATUS write was acknowledged");
    show(ADDR_STATUS, "STATUS");
    show(ADDR_WEIGHT, "WEIGHT");
  endtask

  // The order that clears first and checks last, with rst_n in one of its
  // accesses. The host starts again at step 2 while CODE_LOST is set.
  task automatic bringup_clear_first(input int reset_step, input int reset_offset);
    logic [31:0] value;
    int round;
    int whole;
    int first_access;
    round = 0;
    value = 32'h4;
    while (value[2]) begin
      round++;
      first_access = access_count;
      if (round == 1 && reset_step == 2)
        reset_at_access = access_count + 1;
      reg_write(ADDR_STATUS, 32'h4);
      if (round == 1 && reset_step == 3)
        reset_at_access = access_count + 1 + reset_offset;
      load_slot(0);
      if (round == 1 && reset_step == 4)
        reset_at_access = access_count + 1;
      reg_read(ADDR_STATUS, value);
      $display("  round %0d: STATUS reads 0x%08h at step 4 (%0d accesses)", round, value,
               access_count - first_access);
    end
    if (reset_step == 5)
      reset_at_access = access_count + 1;
    reg_write(ADDR_WEIGHT, 32'h90);
    reset_at_access = 0;
    show(ADDR_STATUS, "STATUS after step 5");
    show(ADDR_WEIGHT, "WEIGHT after step 5");
    count_whole_words(0, whole);
    $display("  %0d of %0d code words read back as loaded", whole, 2 * SLOT_WORDS);
  endtask

  // HOLD set before the first block has finished cancellation
  task automatic case_hold_first();
    reg_write(ADDR_WINDOW, 32'h1);
    $display("  HOLD set after reset, before any block");
    show(ADDR_WINDOW_BLOCK, "WINDOW_BLOCK");
    fork
      send_words(3 * 256);
      begin
        send_beat(END_OF_SET);
        send_beat(END_OF_SET);
        send_beat(END_OF_SET);
      end
    join
    wait_blocks(3);
    $display("  three blocks sent with empty sets");
    show(ADDR_BLOCKS, "BLOCKS");
    show(ADDR_WINDOW_BLOCK, "WINDOW_BLOCK with HOLD set");
    reg_write(ADDR_WINDOW, 32'h0);
    show(ADDR_WINDOW_BLOCK, "WINDOW_BLOCK after HOLD cleared");
  endtask

  // A HOLD write cut by rst_n is done after the reset
  task automatic case_hold_across_reset();
    reset_at_access = access_count + 1;
    reg_write(ADDR_WINDOW, 32'h1);
    reset_at_access = 0;
    show(ADDR_WINDOW, "WINDOW");
    show(ADDR_WINDOW_BLOCK, "WINDOW_BLOCK");
    fork
      send_words(2 * 256);
      begin
        send_beat(END_OF_SET);
        send_beat(END_OF_SET);
      end
    join
    wait_blocks(2);
    show(ADDR_BLOCKS, "BLOCKS");
    show(ADDR_WINDOW_BLOCK, "WINDOW_BLOCK with HOLD set");
  endtask

  // One block with a full set, the result beats kept in beats[]
  task automatic run_block(input int seed, input bit rewrite);
    int first;
    first = beat_count;
    random_state = 32'h1234_5678 + 32'(seed);
    fork
      send_words(256);
      send_full_set();
    join
    if (rewrite) begin
      $display("  all 32 words of slot 0 rewritten in both memories while block runs");
      while (beat_count < first + 36)
        load_slot(1);
    end
    while (beat_count < first + 36)
      @(negedge clk);
    repeat (200)
      @(negedge clk);
    $display("  %0d result beats for the block", beat_count - first);
  endtask

  function automatic string tags(input int first, input int count);
    string text;
    text = "";
    for (int i = first; i < first + count; i++)
      text = {text, $sformatf(" %0d.%0d", beats[i][53:50], beats[i][49:48])};
    return text;
  endfunction

  task automatic compare_beats(input int first, input int other, input int count, input string name);
    int tags_equal;
    int values_equal;
    tags_equal = 0;
    values_equal = 0;
    for (int i = 0; i < count; i++) begin
      if (beats[first + i][53:48] == beats[other + i][53:48])
        tags_equal++;
      if (beats[first + i][47:0] == beats[other + i][47:0])
        values_equal++;
    end
    $display("  %s: %0d of %0d tags equal, %0d of %0d sums equal", name, tags_equal, count, values_equal,
             count);
  endtask

  // A code write to slot 0 while a block that uses it runs
  task automatic case_code_write();
    load_slot(0);
    reg_write(ADDR_WEIGHT, 32'h90);
    reg_write(ADDR_STATUS, 32'h4);
    acc_ready = 1'b1;
    $display("  block 0, slot 0 as loaded");
    run_block(1, 1'b0);
    $display("  block 1, same samples and set, slot 0 rewritten during the block");
    run_block(1, 1'b1);
    $display("  block 2, same samples and set, slot 0 holding the new contents");
    run_block(1, 1'b0);
    $display("  tags of block 1:%s", tags(36, 36));
    compare_beats(0, 36, 36, "block 1 against block 0");
    compare_beats(72, 36, 36, "block 1 against block 2");
    load_slot(1);
    $display("  block 3, same samples and set, slot 0 loaded again with the new contents");
    run_block(1, 1'b0);
    compare_beats(72, 108, 36, "block 3 against block 2");
    compare_beats(0, 72, 36, "block 2 against block 0");
  endtask

  // clk stopped during rst_n, with a block in flight
  task automatic case_clock_stop();
    load_slot(0);
    reg_write(ADDR_WEIGHT, 32'h90);
    reg_write(ADDR_STATUS, 32'h4);
    acc_ready = 1'b1;
    $display("  block 0 run once as a reference");
    run_block(1, 1'b0);
    fork
      begin
        random_state = 32'h1234_5678 + 32'd1;
        send_words(256);
      end
      send_full_set();
    join_none
    repeat (600)
      @(negedge clk);
    $display("  %0.1f ns: %0d words and %0d beats of block 1 and set 1 taken, rst_n asserted, clk stopped",
             $realtime, smp_taken - 256, est_taken - 49);
    disable fork;
    smp_valid = 1'b0;
    est_valid = 1'b0;
    rst_n = 1'b0;
    #20.0;
    clk_run = 1'b0;
    #2000.0;
    clk_run = 1'b1;
    $display("  %0.1f ns: clk restarted, rst_n held 120 ns more", $realtime);
    #120.0;
    rst_n = 1'b1;
    $display("  %0.1f ns: rst_n released", $realtime);
    show(ADDR_STATUS, "STATUS");
    show(ADDR_BLOCKS, "BLOCKS");
    bringup_after_stop();
  endtask

  task automatic bringup_after_stop();
    int whole;
    int first;
    reg_write(ADDR_STATUS, 32'h4);
    load_slot(0);
    show(ADDR_STATUS, "STATUS after reload");
    reg_write(ADDR_WEIGHT, 32'h90);
    first = beat_count;
    $display("  block 0 after the reset, same samples and set");
    run_block(1, 1'b0);
    compare_beats(0, first, 36, "block 0 after the reset against the reference");
    show(ADDR_BLOCKS, "BLOCKS");
    count_whole_words(0, whole);
    $display("  %0d of %0d code words read back as loaded", whole, 2 * SLOT_WORDS);
  endtask

  string name;

  initial begin
    smp_valid = 1'b0;
    smp_data = '0;
    est_valid = 1'b0;
    est_data = '0;
    acc_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    smp_taken = 0;
    est_taken = 0;
    beat_count = 0;
    trace_samples = 1'b0;
    trace_estimates = 1'b0;
    access_count = 0;
    reset_at_access = 0;
    reset_length_ns = 140.0;
    random_state = 32'h1234_5678;
    if (!$value$plusargs("case=%s", name))
      name = "sample_burst";
    $display("case %s", name);
    power_on();
    if (name == "sample_burst")
      case_sample_burst();
    else if (name == "sample_last_word")
      case_sample_last_word();
    else if (name == "estimate_wait")
      case_estimate_wait();
    else if (name == "bringup_clear_last")
      case_bringup_clear_last();
    else if (name == "bringup_reset_in_clear")
      bringup_clear_first(2, 0);
    else if (name == "bringup_reset_in_reload")
      bringup_clear_first(3, 70);
    else if (name == "bringup_reset_in_check")
      bringup_clear_first(4, 0);
    else if (name == "bringup_reset_in_weight")
      bringup_clear_first(5, 0);
    else if (name == "hold_first")
      case_hold_first();
    else if (name == "hold_across_reset")
      case_hold_across_reset();
    else if (name == "code_write")
      case_code_write();
    else if (name == "clock_stop")
      case_clock_stop();
    else
      $display("unknown case %s", name);
    $display("end of case %s at %0.1f us", name, $realtime / 1000.0);
    $finish;
  end

  initial begin
    #20_000_000.0;
    $display("time limit reached");
    $finish;
  end

endmodule
