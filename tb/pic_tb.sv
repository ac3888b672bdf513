// Self-checking top-level testbench of the interference canceller
`timescale 1ns / 1ps

module pic_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h001;
  localparam logic [11:0] ADDR_WEIGHT = 12'h002;
  localparam logic [11:0] ADDR_STATUS = 12'h003;
  localparam logic [11:0] ADDR_DROPPED = 12'h004;
  localparam logic [11:0] ADDR_BLOCKS = 12'h005;
  localparam logic [11:0] ADDR_WINDOW = 12'h006;
  localparam logic [11:0] ADDR_WINDOW_BLOCK = 12'h007;
  localparam logic [11:0] ADDR_CODE_REP = 12'h400;
  localparam logic [11:0] ADDR_CODE_COR = 12'h800;
  localparam logic [11:0] ADDR_RESIDUAL = 12'hC00;

  localparam logic [31:0] ID_VALUE = 32'h5049_4301;
  localparam int CORRELATOR_LANES = 3;
  // Cases for this lane count sit in the case root, those for another count N in its folder lN
  localparam int BASE_LANES = 4;
  localparam int WEAK_CHANNELS = 12;

  localparam logic [3:0] STATUS_RANGE = 4'b0001;
  localparam logic [3:0] STATUS_SEQUENCE = 4'b0010;
  localparam logic [3:0] STATUS_CODE_LOST = 4'b0100;
  localparam logic [3:0] STATUS_KIND = 4'b1000;

  // Sizes and limits
  localparam int BLOCK_WORDS = 256;
  localparam int WINDOW_WORDS = 512;
  localparam int MAX_PARAMS = 16;
  localparam int MAX_SAMPLE_WORDS = 8192;
  localparam int MAX_EST_BEATS = 4096;
  localparam int MAX_RESULTS = 4096;
  localparam int MAX_RESIDUAL_WORDS = 16384;
  localparam int MAX_CODE_WORDS = 512;
  localparam int MAX_BLOCKS = 64;
  localparam int BLOCK_INTERVAL_LIMIT = 4300;
  localparam int WORKLOAD_REPEATS = 2;

  localparam real CFG_PERIOD_NS = 20.0;
  localparam real RESET_MIN_NS = 120.0;
  localparam real WATCHDOG_NS = 200_000.0;

  localparam int ACC_ALWAYS = 0;
  localparam int ACC_RANDOM = 1;
  localparam int ACC_STALLS = 2;

  // Ports
  logic clk;
  logic rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic [31:0] smp_data;
  logic smp_valid;
  wire smp_ready;
  logic [63:0] est_data;
  logic est_valid;
  wire est_ready;
  wire [53:0] acc_data;
  wire acc_valid;
  logic acc_ready;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  pic dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .est_data(est_data),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .acc_data(acc_data),
    .acc_valid(acc_valid),
    .acc_ready(acc_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  string case_root;
  string lane_folder;
  string case_name;
  int unsigned seed;
  real clk_period_ns;
  real time_limit_ns;
  real progress_time;
  int error_count;
  bit checks_armed;

  // Failure reporting
  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    $error("%s", message);
    if (error_count >= 20) begin
      $display("BENCH FAIL: too many errors, stopping");
      $finish;
    end
  endtask

  // Random numbers, one generator per stream so that runs repeat exactly
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  logic [31:0] rng_samples;
  logic [31:0] rng_estimates;
  logic [31:0] rng_results;
  logic [31:0] rng_host;

  function automatic int host_random(input int range);
    rng_host = xorshift(rng_host);
    return int'(rng_host % range);
  endfunction

  // Clocks
  initial begin
    clk_period_ns = 8.6957;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.6957;
    clk = 1'b0;
    #1.3;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // Case vectors
  logic [31:0] params [0:MAX_PARAMS-1];
  logic [31:0] samples [0:MAX_SAMPLE_WORDS-1];
  logic [63:0] estimates [0:MAX_EST_BEATS-1];
  logic [53:0] results [0:MAX_RESULTS-1];
  logic [31:0] residuals [0:MAX_RESIDUAL_WORDS-1];
  logic [8:0] code_addresses [0:MAX_CODE_WORDS-1];
  logic [63:0] code_words [0:MAX_CODE_WORDS-1];

  logic [7:0] case_weight;
  int case_sample_words;
  int case_est_beats;
  int case_results;
  int case_residual_words;
  int case_lanes;
  int case_dropped;
  logic [3:0] case_status;
  int case_code_words;
  int case_blocks;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic require_file(input string path);
    if (!file_exists(path)) begin
      fail($sformatf("vector file %s is missing", path));
      $finish;
    end
  endtask

  task automatic require_count(input string what, input int count, input int limit);
    if (count < 0 || count > limit) begin
      fail($sformatf("case %s: %s count %0d is outside 0..%0d", case_name, what, count, limit));
      $finish;
    end
  endtask

  task automatic load_case(input string name);
    string folder;
    case_name = name;
    folder = {case_root, "/", name, "/"};
    require_file({folder, "params.hex"});
    require_file({folder, "samples.hex"});
    require_file({folder, "estimates.hex"});
    require_file({folder, "results.hex"});
    require_file({folder, "residuals.hex"});
    require_file({folder, "code_addr.hex"});
    require_file({folder, "code_data.hex"});
    for (int i = 0; i < MAX_PARAMS; i++)
      params[i] = '0;
    $readmemh({folder, "params.hex"}, params);
    case_weight = params[0][7:0];
    case_sample_words = int'(params[1]);
    case_est_beats = int'(params[2]);
    case_results = int'(params[3]);
    case_residual_words = int'(params[4]);
    case_lanes = int'(params[5]);
    case_dropped = int'(params[6]);
    case_status = params[7][3:0];
    case_code_words = int'(params[8]);
    case_blocks = int'(params[9]);
    require_count("sample word", case_sample_words, MAX_SAMPLE_WORDS);
    require_count("estimate beat", case_est_beats, MAX_EST_BEATS);
    require_count("result", case_results, MAX_RESULTS);
    require_count("residual word", case_residual_words, MAX_RESIDUAL_WORDS);
    require_count("code word", case_code_words, MAX_CODE_WORDS);
    require_count("block", case_blocks, MAX_BLOCKS);
    if (case_sample_words != case_blocks * BLOCK_WORDS || case_blocks == 0) begin
      fail($sformatf("case %s: %0d sample words for %0d blocks", name, case_sample_words, case_blocks));
      $finish;
    end
    if (case_sample_words > 0)
      $readmemh({folder, "samples.hex"}, samples, 0, case_sample_words - 1);
    if (case_est_beats > 0)
      $readmemh({folder, "estimates.hex"}, estimates, 0, case_est_beats - 1);
    if (case_results > 0)
      $readmemh({folder, "results.hex"}, results, 0, case_results - 1);
    if (case_residual_words > 0)
      $readmemh({folder, "residuals.hex"}, residuals, 0, case_residual_words - 1);
    if (case_code_words > 0) begin
      $readmemh({folder, "code_addr.hex"}, code_addresses, 0, case_code_words - 1);
      $readmemh({folder, "code_data.hex"}, code_words, 0, case_code_words - 1);
    end
    $display("case %s: %0d blocks, %0d estimate beats, %0d results, %0d code words, weight 0x%02h",
             name, case_blocks, case_est_beats, case_results, case_code_words, case_weight);
  endtask

  // Link drivers and checkers run on the falling clk edge. The unit's outputs are stable
  // there, and what they drive is sampled by the unit at the next rising edge.

  // Sample link driver
  int smp_total;
  int smp_allow;
  int smp_next;
  int smp_sent;
  int smp_gap_percent;
  bit smp_enable;
  bit smp_restart;
  bit smp_pending;
  real block_start_ns [0:MAX_BLOCKS-1];

  always @(negedge clk) begin
    if (smp_pending) begin
      if (smp_sent % BLOCK_WORDS == 0 && smp_sent / BLOCK_WORDS < MAX_BLOCKS)
        block_start_ns[smp_sent / BLOCK_WORDS] = $realtime;
      smp_sent++;
      progress_time = $realtime;
    end
    if (smp_restart) begin
      smp_restart = 1'b0;
      smp_next = 0;
      smp_sent = 0;
      smp_valid = 1'b0;
    end else if (smp_valid !== 1'b1 || smp_pending) begin
      rng_samples = xorshift(rng_samples);
      if (smp_enable && smp_next < smp_total && smp_next < smp_allow
          && (rng_samples % 100) >= smp_gap_percent) begin
        smp_valid = 1'b1;
        smp_data = samples[smp_next % case_sample_words];
        smp_next++;
      end else begin
        smp_valid = 1'b0;
      end
    end
    smp_pending = smp_valid === 1'b1 && smp_ready === 1'b1;
  end

  // Estimate link driver
  int est_total;
  int est_next;
  int est_sent;
  int est_gap_percent;
  bit est_enable;
  bit est_restart;
  bit est_pending;

  always @(negedge clk) begin
    if (est_pending) begin
      est_sent++;
      progress_time = $realtime;
    end
    if (est_restart) begin
      est_restart = 1'b0;
      est_next = 0;
      est_sent = 0;
      est_valid = 1'b0;
    end else if (est_valid !== 1'b1 || est_pending) begin
      rng_estimates = xorshift(rng_estimates);
      if (est_enable && est_next < est_total && (rng_estimates % 100) >= est_gap_percent) begin
        est_valid = 1'b1;
        est_data = estimates[est_next % case_est_beats];
        est_next++;
      end else begin
        est_valid = 1'b0;
      end
    end
    est_pending = est_valid === 1'b1 && est_ready === 1'b1;
  end

  // Result link: ready pattern, checker and handshake rule
  int acc_mode;
  int acc_gap_percent;
  int acc_stall_left;
  int acc_open_left;
  int acc_long_stalls;
  int res_total;
  int res_seen;
  bit res_restart;
  bit acc_waiting;
  logic [53:0] acc_waiting_data;
  bit compute_reset_seen;

  always @(negedge clk) begin
    if (res_restart) begin
      res_restart = 1'b0;
      res_seen = 0;
    end

    // Valid and data stay until the beat is taken
    if (checks_armed && acc_waiting && rst_n === 1'b1 && !compute_reset_seen) begin
      if (acc_valid !== 1'b1)
        fail("acc_valid fell before acc_ready");
      else if (acc_data !== acc_waiting_data)
        fail($sformatf("acc_data changed from 0x%014h to 0x%014h while waiting for acc_ready",
                       acc_waiting_data, acc_data));
    end
    compute_reset_seen = 1'b0;

    rng_results = xorshift(rng_results);
    if (acc_mode == ACC_ALWAYS) begin
      acc_ready = 1'b1;
    end else if (acc_mode == ACC_RANDOM || acc_stall_left == 0) begin
      acc_ready = (rng_results % 100) >= acc_gap_percent;
      if (acc_mode == ACC_STALLS) begin
        if (acc_open_left > 0) begin
          acc_open_left--;
        end else if (acc_valid === 1'b1) begin
          // Hold ready low for four to ten passes, so that the dump registers and the
          // correlation behind them stall more than once.
          acc_stall_left = 4000 + int'((rng_results >> 8) % 6000);
          acc_long_stalls++;
          acc_open_left = 1500 + int'((rng_results >> 4) % 4000);
        end
      end
    end else begin
      acc_stall_left--;
      acc_ready = 1'b0;
    end

    // The beat showing now is taken at the next rising edge
    if (checks_armed && acc_valid === 1'b1 && acc_ready === 1'b1) begin
      if (res_seen >= res_total)
        fail($sformatf("unexpected result beat %0d (tag 0x%02h, data 0x%014h), %0d expected",
                       res_seen, acc_data[53:48], acc_data, res_total));
      else if (acc_data !== results[res_seen % case_results])
        fail($sformatf("result beat %0d: expected 0x%014h (tag 0x%02h), got 0x%014h (tag 0x%02h)",
                       res_seen, results[res_seen % case_results], results[res_seen % case_results][53:48],
                       acc_data, acc_data[53:48]));
      res_seen++;
      progress_time = $realtime;
    end
    acc_waiting = acc_valid === 1'b1 && acc_ready !== 1'b1;
    acc_waiting_data = acc_data;
  end

  // Compute-domain reset rules
  int clk_edges_out_of_reset;

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      clk_edges_out_of_reset = 0;
    else if (clk_edges_out_of_reset < 1000)
      clk_edges_out_of_reset++;
  end

  task automatic check_compute_outputs_idle(input string when);
    if (smp_ready !== 1'b0)
      fail({"smp_ready is not low ", when});
    if (est_ready !== 1'b0)
      fail({"est_ready is not low ", when});
    if (acc_valid !== 1'b0)
      fail({"acc_valid is not low ", when});
  endtask

  always @(negedge clk) begin
    if (checks_armed) begin
      if (rst_n !== 1'b1)
        check_compute_outputs_idle("while rst_n is low");
      else if (clk_edges_out_of_reset >= 4) begin
        if ($isunknown({smp_ready, est_ready, acc_valid}))
          fail("a link handshake output is unknown after reset");
        if (acc_valid === 1'b1 && $isunknown(acc_data))
          fail("acc_data is unknown while acc_valid is high");
      end
    end
  end

  always @(negedge rst_n) begin
    compute_reset_seen = 1'b1;
    #0.5;
    if (checks_armed && rst_n === 1'b0)
      check_compute_outputs_idle("0.5 ns after rst_n fell");
  end

  // Register port reset rules
  int cfg_edges_in_compute_reset;
  int cfg_edges_out_of_reset;

  real compute_reset_fall_ns;

  always @(negedge rst_n)
    compute_reset_fall_ns = $realtime;

  // An edge in the same time step as the fall of rst_n is not counted, since the unit may
  // or may not have seen the reset at that edge.
  always @(posedge cfg_clk) begin
    if (rst_n !== 1'b1 && $realtime > compute_reset_fall_ns)
      cfg_edges_in_compute_reset++;
    else
      cfg_edges_in_compute_reset = 0;
    if (cfg_rst_n !== 1'b1)
      cfg_edges_out_of_reset = 0;
    else if (cfg_edges_out_of_reset < 1000)
      cfg_edges_out_of_reset++;
  end

  always @(negedge cfg_clk) begin
    if (checks_armed) begin
      if (cfg_rst_n !== 1'b1 && reg_ack !== 1'b0)
        fail("reg_ack is not low while cfg_rst_n is low");
      if (rst_n !== 1'b1 && cfg_edges_in_compute_reset >= 3 && reg_ack !== 1'b0)
        fail("reg_ack is still high three cfg_clk cycles after rst_n was asserted");
      if (cfg_edges_out_of_reset >= 4 && $isunknown(reg_ack))
        fail("reg_ack is unknown after reset");
    end
  end

  always @(negedge cfg_rst_n) begin
    #0.5;
    if (checks_armed && cfg_rst_n === 1'b0 && reg_ack !== 1'b0)
      fail("reg_ack did not fall at once when cfg_rst_n was asserted");
  end

  // Register port protocol, checked at the falling cfg_clk edge against the request that the
  // unit saw at the rising edge before it. The host never drives at a rising edge.
  int reset_epoch;
  int monitor_epoch;
  int ack_rise_epoch;
  bit ack_before;
  bit req_at_edge;
  bit acked_this_request;
  logic [31:0] rdata_at_ack;

  always @(posedge cfg_clk)
    req_at_edge = reg_req === 1'b1;

  always @(negedge cfg_clk) begin
    if (checks_armed) begin
      // An acknowledge raised while a reset is asserted does not count, because a request
      // still held when both resets end is done once more.
      if (reset_epoch != monitor_epoch || rst_n !== 1'b1 || cfg_rst_n !== 1'b1) begin
        monitor_epoch = reset_epoch;
        acked_this_request = 1'b0;
      end
      if (reg_ack === 1'b1 && !ack_before) begin
        if (!req_at_edge)
          fail("reg_ack rose while reg_req was low");
        else if (acked_this_request)
          fail($sformatf("second reg_ack for one request to 0x%03h", reg_addr));
        acked_this_request = rst_n === 1'b1 && cfg_rst_n === 1'b1;
        ack_rise_epoch = reset_epoch;
        rdata_at_ack = reg_rdata;
        if (reg_we === 1'b0 && $isunknown(reg_rdata))
          fail($sformatf("reg_rdata is unknown for a read of 0x%03h", reg_addr));
      end else if (reg_ack === 1'b1) begin
        if (reg_we === 1'b0 && reg_rdata !== rdata_at_ack)
          fail($sformatf("reg_rdata changed while reg_ack was high (read of 0x%03h)", reg_addr));
      end else if (ack_before && req_at_edge && ack_rise_epoch == reset_epoch
                   && rst_n === 1'b1 && cfg_rst_n === 1'b1) begin
        fail($sformatf("reg_ack fell while reg_req was still high (access to 0x%03h)", reg_addr));
      end
      if (reg_req !== 1'b1)
        acked_this_request = 1'b0;
      ack_before = reg_ack === 1'b1;
    end
  end

  // Register host (four-phase, cfg_clk domain)
  int host_hold_cycles;
  int last_ack_epoch;
  int host_accesses;

  task automatic cfg_step();
    @(posedge cfg_clk);
    #2.0;
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    bit acknowledged;
    bit seen_low;
    int epoch;
    int hold;
    value = '0;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    acknowledged = 1'b0;
    seen_low = 1'b1;
    epoch = reset_epoch;
    hold = 0;
    forever begin
      cfg_step();
      // A reset cut the access. The request stays up, so the unit must do it once more
      // after both resets end, and an acknowledge still showing from before is not taken.
      if (reset_epoch != epoch) begin
        epoch = reset_epoch;
        acknowledged = 1'b0;
        seen_low = 1'b0;
      end
      if (reg_ack !== 1'b1)
        seen_low = 1'b1;
      if (!acknowledged) begin
        if (reg_ack === 1'b1 && seen_low && rst_n === 1'b1 && cfg_rst_n === 1'b1) begin
          acknowledged = 1'b1;
          value = reg_rdata;
          hold = host_hold_cycles;
        end
      end else if (hold > 0) begin
        hold--;
      end
      if (acknowledged && hold == 0)
        break;
    end
    last_ack_epoch = epoch;
    reg_req = 1'b0;
    do
      cfg_step();
    while (reg_ack === 1'b1);
    host_accesses++;
    progress_time = $realtime;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'h0, value);
  endtask

  task automatic compare_register(input logic [11:0] address, input logic [31:0] mask,
                                  input logic [31:0] expected, input string name, input logic [31:0] value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s (0x%03h): expected 0x%08h under mask 0x%08h, read 0x%08h",
                     name, address, expected & mask, mask, value));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask,
                            input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    compare_register(address, mask, expected, name, value);
  endtask

  // Resets
  int dropped_since_reset;
  logic [3:0] status_expected;
  int block_base;

  task automatic assert_compute_reset();
    rst_n = 1'b0;
    reset_epoch++;
    smp_restart = 1'b1;
    est_restart = 1'b1;
    res_restart = 1'b1;
    est_enable = 1'b0;
    res_total = 0;
    block_base = 0;
    dropped_since_reset = 0;
    status_expected = STATUS_CODE_LOST;
  endtask

  task automatic assert_config_reset();
    cfg_rst_n = 1'b0;
    reset_epoch++;
  endtask

  task automatic pulse_resets(input bit compute, input bit configuration, input real length_ns);
    if (compute)
      assert_compute_reset();
    if (configuration)
      assert_config_reset();
    #(length_ns);
    if (compute)
      rst_n = 1'b1;
    if (configuration)
      cfg_rst_n = 1'b1;
  endtask

  // Unit set-up
  task automatic use_case(input string name);
    load_case({lane_folder, name});
  endtask

  task automatic load_codes();
    logic [11:0] word_address;
    for (int i = 0; i < case_code_words; i++) begin
      word_address = {2'b00, code_addresses[i], 1'b0};
      reg_write(ADDR_CODE_REP + word_address, code_words[i][31:0]);
      reg_write(ADDR_CODE_REP + word_address + 12'd1, code_words[i][63:32]);
      reg_write(ADDR_CODE_COR + word_address, code_words[i][31:0]);
      reg_write(ADDR_CODE_COR + word_address + 12'd1, code_words[i][63:32]);
    end
  endtask

  task automatic check_config(input logic [31:0] value);
    compare_register(ADDR_CONFIG, 32'h0000_00FF, {24'h0, 4'(CORRELATOR_LANES), 4'(case_lanes)}, "CONFIG",
                     value);
  endtask

  task automatic load_settings();
    reg_expect(ADDR_STATUS, 32'h0000_000F, {28'h0, status_expected}, "STATUS before loading codes");
    load_codes();
    reg_write(ADDR_WEIGHT, {24'h0, case_weight});
    reg_expect(ADDR_WEIGHT, 32'h0000_00FF, {24'h0, case_weight}, "WEIGHT");
    reg_write(ADDR_STATUS, {28'h0, STATUS_CODE_LOST});
    status_expected = status_expected & ~STATUS_CODE_LOST;
    reg_expect(ADDR_STATUS, 32'h0000_000F, {28'h0, status_expected}, "STATUS after loading codes");
  endtask

  task automatic configure_unit();
    logic [31:0] value;
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_read(ADDR_CONFIG, value);
    check_config(value);
    load_settings();
  endtask

  // First case of a run. CONFIG is read before the case is loaded, since its lane count picks the
  // case folder. The accesses are those of configure_unit, in the same order.
  task automatic start_case(input string name);
    logic [31:0] value;
    int lanes;
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_read(ADDR_CONFIG, value);
    lanes = int'(value[3:0]);
    lane_folder = lanes == BASE_LANES ? "" : $sformatf("l%0d/", lanes);
    use_case(name);
    check_config(value);
    load_settings();
  endtask

  task automatic set_traffic(input int sample_gaps, input int estimate_gaps, input int mode,
                             input int result_gaps);
    smp_gap_percent = sample_gaps;
    est_gap_percent = estimate_gaps;
    acc_mode = mode;
    acc_gap_percent = result_gaps;
    acc_stall_left = 0;
    acc_open_left = 0;
    acc_long_stalls = 0;
  endtask

  // Segments: a case sent one or more times in a row, its blocks numbered from block_base
  int segment_blocks;

  task automatic start_segment(input int repeats, input bit restart_samples, input bit send_samples,
                               input bit send_estimates);
    segment_blocks = case_blocks * repeats;
    smp_total = case_sample_words * repeats;
    smp_allow = smp_total;
    est_total = case_est_beats * repeats;
    res_total = case_results * repeats;
    if (restart_samples)
      smp_restart = 1'b1;
    est_restart = 1'b1;
    res_restart = 1'b1;
    @(negedge clk);
    @(negedge clk);
    #1.0;
    smp_enable = send_samples;
    est_enable = send_estimates;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic read_blocks(output int blocks);
    logic [31:0] value;
    reg_read(ADDR_BLOCKS, value);
    blocks = int'(value[15:0]);
  endtask

  task automatic wait_blocks(input int count);
    int blocks;
    forever begin
      read_blocks(blocks);
      if (blocks == (count & 32'hFFFF))
        break;
      wait_clk(200);
    end
  endtask

  task automatic check_window(input int shown_block);
    int segment_block;
    int first;
    int mismatches;
    logic [31:0] value;
    logic [31:0] expected;
    segment_block = shown_block - block_base;
    if (segment_block < 0 || segment_block >= segment_blocks) begin
      fail($sformatf("window shows block %0d, outside this segment (blocks %0d to %0d)",
                     shown_block, block_base, block_base + segment_blocks - 1));
      return;
    end
    first = (segment_block % case_blocks) * WINDOW_WORDS;
    if (first + WINDOW_WORDS > case_residual_words) begin
      fail($sformatf("case %s has no residuals for its block %0d", case_name, segment_block % case_blocks));
      return;
    end
    mismatches = 0;
    for (int i = 0; i < WINDOW_WORDS; i++) begin
      reg_read(ADDR_RESIDUAL + 12'(i), value);
      expected = residuals[first + i];
      if (value !== expected) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("residual window, block %0d word %0d: expected 0x%08h, read 0x%08h",
                         shown_block, i, expected, value));
      end
    end
    if (mismatches > 0)
      fail($sformatf("residual window, block %0d: %0d of %0d words differ", shown_block, mismatches,
                     WINDOW_WORDS));
    else
      $display("residual window of block %0d matches (%0.1f ns)", shown_block, $realtime);
  endtask

  task automatic read_window_block(output int shown_block, output bit shown_valid);
    logic [31:0] value;
    reg_read(ADDR_WINDOW_BLOCK, value);
    shown_block = int'(value[15:0]);
    shown_valid = value[16];
  endtask

  task automatic check_last_window();
    int shown_block;
    bit shown_valid;
    read_window_block(shown_block, shown_valid);
    if (!shown_valid || shown_block != ((block_base + segment_blocks - 1) & 32'hFFFF))
      fail($sformatf("WINDOW_BLOCK: expected block %0d valid, read block %0d valid %0d",
                     block_base + segment_blocks - 1, shown_block, shown_valid));
    else
      check_window(shown_block);
  endtask

  // Waits for every result of the segment and checks the counters that the case defines
  task automatic finish_segment(input bit read_window);
    wait (res_seen >= res_total && smp_sent >= smp_total && est_sent >= est_total);
    wait_blocks(block_base + segment_blocks);
    dropped_since_reset += case_dropped * segment_blocks / case_blocks;
    status_expected = status_expected | case_status;
    reg_expect(ADDR_DROPPED, 32'h0000_FFFF, dropped_since_reset, "DROPPED");
    reg_expect(ADDR_STATUS, 32'h0000_000F, {28'h0, status_expected}, "STATUS");
    reg_expect(ADDR_WINDOW_BLOCK, 32'h0001_FFFF, 32'h0001_0000 | (block_base + segment_blocks - 1),
               "WINDOW_BLOCK");
    if (read_window)
      check_last_window();
    wait_clk(500);
    if (res_seen != res_total)
      fail($sformatf("%0d result beats seen, %0d expected", res_seen, res_total));
    $display("segment of case %s done: blocks %0d to %0d, %0d result beats, %0d long acc_ready stalls (%0.1f ns)",
             case_name, block_base, block_base + segment_blocks - 1, res_total, acc_long_stalls, $realtime);
    block_base += segment_blocks;
  endtask

  // Beats that the unit takes before any sample arrives: set 0 and the dropped records after it
  function automatic int beats_taken_without_samples();
    int i;
    logic [1:0] kind;
    int index;
    i = 0;
    while (i < case_est_beats && estimates[i][63:62] != 2'd0)
      i += 3;
    i += 1;
    while (i < case_est_beats) begin
      kind = estimates[i][63:62];
      index = int'(estimates[i][59:56]);
      if (kind == 2'd3 || (kind == 2'd1 && index >= case_lanes) || (kind == 2'd2 && index >= WEAK_CHANNELS))
        i += 3;
      else
        break;
    end
    return i;
  endfunction

  // Waits until a link counter has stood still for the given number of cycles
  task automatic wait_until_still(input bit samples_link, input int cycles);
    int last;
    int still;
    last = -1;
    still = 0;
    while (still < cycles) begin
      @(posedge clk);
      if ((samples_link ? smp_sent : est_sent) == last)
        still++;
      else
        still = 0;
      last = samples_link ? smp_sent : est_sent;
      progress_time = $realtime;
    end
  endtask

  // Register access with resets fired at an offset from its start; the access is done once after them
  task automatic access_with_reset(input bit compute, input bit configuration, input real offset_ns,
                                   input bit write, input logic [11:0] address, input logic [31:0] data,
                                   output logic [31:0] value);
    logic [31:0] result;
    fork
      reg_access(write, address, data, result);
      begin
        #(offset_ns);
        pulse_resets(compute, configuration, RESET_MIN_NS);
      end
    join
    value = result;
  endtask

  // Sweeps the reset across every cycle of a WEIGHT write and an ID read
  task automatic reset_sweep(input bit compute, input bit configuration, input int steps, input real step_ns,
                             input bit vary_weight);
    logic [31:0] value;
    logic [7:0] probe;
    logic [7:0] expected;
    for (int k = 0; k < steps; k++) begin
      cfg_step();
      host_hold_cycles = k % 3;
      probe = vary_weight ? 8'(37 * k + 5) : case_weight;
      access_with_reset(compute, configuration, 0.37 + step_ns * k, 1'b1, ADDR_WEIGHT, {24'h0, probe}, value);
      // rst_n clears WEIGHT, so a write acknowledged before the reset reads back as zero
      expected = (compute && last_ack_epoch != reset_epoch) ? 8'h00 : probe;
      host_hold_cycles = 0;
      reg_expect(ADDR_WEIGHT, 32'h0000_00FF, {24'h0, expected},
                 $sformatf("WEIGHT after a write cut by a reset %0.2f ns in", 0.37 + step_ns * k));
      cfg_step();
      host_hold_cycles = (k + 1) % 3;
      access_with_reset(compute, configuration, 3.41 + step_ns * k, 1'b0, ADDR_ID, 32'h0, value);
      host_hold_cycles = 0;
      if (value !== ID_VALUE)
        fail($sformatf("ID read cut by a reset %0.2f ns in returned 0x%08h", 3.41 + step_ns * k, value));
    end
  endtask

  // A reset with the host idle, then an access raised in the first cycle after it ends
  task automatic reset_then_access(input bit compute, input bit configuration, input real length_ns);
    logic [31:0] value;
    pulse_resets(compute, configuration, length_ns);
    reg_read(ADDR_STATUS, value);
    if (value[3:0] !== status_expected)
      fail($sformatf("STATUS read in the first cycle after a reset: expected 0x%0h, read 0x%08h",
                     status_expected, value));
  endtask

  // Compute-domain state that rst_n clears
  task automatic check_cleared_by_compute_reset();
    reg_expect(ADDR_WEIGHT, 32'h0000_00FF, 32'h0, "WEIGHT after rst_n");
    reg_expect(ADDR_WINDOW, 32'h0000_0001, 32'h0, "WINDOW after rst_n");
    reg_expect(ADDR_BLOCKS, 32'h0000_FFFF, 32'h0, "BLOCKS after rst_n");
    reg_expect(ADDR_DROPPED, 32'h0000_FFFF, 32'h0, "DROPPED after rst_n");
    reg_expect(ADDR_WINDOW_BLOCK, 32'h0001_0000, 32'h0, "WINDOW_BLOCK.VALID after rst_n");
  endtask

  // Sets of the case that leave a replica lane without a strong record
  function automatic int sets_with_idle_lanes();
    int i;
    int idle_sets;
    int index;
    logic [15:0] loaded;
    i = 0;
    idle_sets = 0;
    loaded = '0;
    while (i < case_est_beats) begin
      if (estimates[i][63:62] == 2'd0) begin
        if (loaded != 16'((1 << case_lanes) - 1))
          idle_sets++;
        loaded = '0;
        i += 1;
      end else begin
        index = int'(estimates[i][59:56]);
        if (estimates[i][63:62] == 2'd1 && index < case_lanes)
          loaded[index] = 1'b1;
        i += 3;
      end
    end
    return idle_sets;
  endfunction

  // Run: workload
  task automatic run_workload();
    int interval;
    int worst;
    int idle_sets;
    start_case("workload");
    // The block interval and the power activity are only meaningful with every lane busy
    idle_sets = sets_with_idle_lanes();
    if (idle_sets != 0)
      fail($sformatf("case %s: %0d sets leave a replica lane idle", case_name, idle_sets));
    else
      $display("workload: every set loads all %0d replica lanes", case_lanes);
    set_traffic(0, 0, ACC_ALWAYS, 0);
    $display("FIGURE workload_start_ns %0d", $rtoi($realtime));
    start_segment(WORKLOAD_REPEATS, 1'b1, 1'b1, 1'b1);
    finish_segment(1'b0);
    $display("FIGURE workload_end_ns %0d", $rtoi($realtime));
    if (segment_blocks < 4) begin
      fail("too few blocks to measure the block interval");
      return;
    end
    worst = 0;
    for (int b = 3; b < segment_blocks; b++) begin
      interval = $rtoi((block_start_ns[b] - block_start_ns[b - 1]) / clk_period_ns + 0.5);
      $display("block %0d starts %0d cycles after block %0d", b, interval, b - 1);
      if (interval > worst)
        worst = interval;
    end
    $display("FIGURE block_interval %0d", worst);
    if (worst > BLOCK_INTERVAL_LIMIT)
      fail($sformatf("block interval %0d cycles is over %0d", worst, BLOCK_INTERVAL_LIMIT));
  endtask

  // Run: stalls on every link
  task automatic run_stalls();
    start_case("workload");
    set_traffic(35, 35, ACC_STALLS, 30);
    start_segment(1, 1'b1, 1'b1, 1'b1);
    finish_segment(1'b1);
  endtask

  // Checks every block's residual window, releasing one block of samples at a time
  task automatic run_block_by_block(input bit use_hold);
    int shown_block;
    bit shown_valid;
    logic [31:0] value;
    start_segment(1, 1'b1, 1'b1, 1'b1);
    for (int b = 0; b < segment_blocks; b++) begin
      smp_allow = (b + 1) * BLOCK_WORDS;
      wait_blocks(block_base + b + 1);
      if (use_hold) begin
        reg_write(ADDR_WINDOW, 32'h1);
        reg_expect(ADDR_WINDOW, 32'h0000_0001, 32'h1, "WINDOW");
      end
      read_window_block(shown_block, shown_valid);
      if (!shown_valid || shown_block != block_base + b)
        fail($sformatf("WINDOW_BLOCK: expected block %0d valid, read %0d valid %0d", block_base + b,
                       shown_block, shown_valid));
      else
        check_window(shown_block);
      if (use_hold) begin
        reg_write(ADDR_WINDOW, 32'h0);
        reg_read(ADDR_WINDOW, value);
        if (value[0] !== 1'b0)
          fail("WINDOW.HOLD did not clear");
      end
    end
    finish_segment(1'b0);
  endtask

  // Run: lane counts, idle lanes and dropped records
  task automatic run_lanes();
    logic [31:0] value;
    reg_read(ADDR_CONFIG, value);
    // The lanes cases of every lane count sit in the case root
    if (value[3:0] == 4'(BASE_LANES))
      load_case("lanes");
    else
      load_case($sformatf("lanes_l%0d", value[3:0]));
    configure_unit();
    set_traffic(10, 10, ACC_RANDOM, 10);
    run_block_by_block(1'b0);
  endtask

  // Next case of a run, on a unit that is already configured
  task automatic change_case(input string name);
    use_case(name);
    load_codes();
    reg_write(ADDR_WEIGHT, {24'h0, case_weight});
    reg_expect(ADDR_WEIGHT, 32'h0000_00FF, {24'h0, case_weight}, "WEIGHT");
  endtask

  // Run: saturation at both weight extremes, then rounding just below and at the half
  task automatic run_saturation();
    start_case("saturation");
    set_traffic(0, 0, ACC_ALWAYS, 0);
    run_block_by_block(1'b1);
    change_case("saturation_w0");
    run_block_by_block(1'b1);
    change_case("rounding");
    run_block_by_block(1'b1);
    change_case("rounding_w3");
    run_block_by_block(1'b1);
  endtask

  // Reads back every loaded word of one slot from both memories, half by half
  task automatic check_code_slot(input int slot);
    logic [31:0] low;
    logic [31:0] high;
    logic [11:0] base;
    int found;
    int checked;
    checked = 0;
    for (int w = 0; w < 32; w++) begin
      found = -1;
      for (int i = 0; i < case_code_words; i++)
        if (int'(code_addresses[i]) == slot * 32 + w)
          found = i;
      if (found >= 0) begin
        for (int memory = 0; memory < 2; memory++) begin
          base = (memory == 0 ? ADDR_CODE_REP : ADDR_CODE_COR) + 12'(2 * (slot * 32 + w));
          reg_read(base, low);
          reg_read(base + 12'd1, high);
          if ({high, low} !== code_words[found])
            fail($sformatf("code word %0d of slot %0d in %s: expected 0x%016h, read 0x%016h", w, slot,
                           memory == 0 ? "CODE_REP" : "CODE_COR", code_words[found], {high, low}));
          checked++;
        end
      end
    end
    if (checked == 0)
      fail($sformatf("slot %0d holds no loaded word to read back", slot));
    else
      $display("code slot %0d read back from both memories (%0d words)", slot, checked / 2);
  endtask

  task automatic read_code_word(input logic [11:0] memory, input int word, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(memory + 12'(2 * word), low);
    reg_read(memory + 12'(2 * word + 1), high);
    value = {high, low};
  endtask

  // Code staging rules, after the last block has finished
  task automatic check_code_staging();
    logic [63:0] before_rep;
    logic [63:0] before_cor;
    logic [63:0] value;
    int word_a;
    int word_b;
    word_a = int'(code_addresses[0]);
    word_b = word_a + 1;
    read_code_word(ADDR_CODE_REP, word_a, before_rep);

    // High half with nothing staged: dropped, SEQUENCE set
    reg_write(ADDR_CODE_REP + 12'(2 * word_a + 1), 32'hDEAD_BEEF);
    reg_expect(ADDR_STATUS, 32'h0000_000F, {28'h0, status_expected | STATUS_SEQUENCE},
               "STATUS after a high half with nothing staged");
    read_code_word(ADDR_CODE_REP, word_a, value);
    if (value !== before_rep)
      fail($sformatf("a high half with nothing staged changed the word: 0x%016h to 0x%016h", before_rep, value));

    // SEQUENCE clears alone
    reg_write(ADDR_STATUS, {28'h0, STATUS_SEQUENCE});
    reg_expect(ADDR_STATUS, 32'h0000_000F, {28'h0, status_expected}, "STATUS after clearing SEQUENCE");

    // Two high halves after one low half: the second is dropped
    reg_write(ADDR_CODE_REP + 12'(2 * word_a), 32'h1357_9BDF);
    reg_write(ADDR_CODE_REP + 12'(2 * word_a + 1), 32'h0246_8ACE);
    reg_write(ADDR_CODE_REP + 12'(2 * word_a + 1), 32'hFFFF_0000);
    read_code_word(ADDR_CODE_REP, word_a, value);
    if (value !== 64'h0246_8ACE_1357_9BDF)
      fail($sformatf("code word after low, high, high: expected 0x02468ace13579bdf, read 0x%016h", value));
    reg_expect(ADDR_STATUS, 32'h0000_000F, {28'h0, status_expected | STATUS_SEQUENCE},
               "STATUS after a second high half");
    reg_write(ADDR_STATUS, {28'h0, STATUS_SEQUENCE});

    // A high half for another word takes the staged low half
    reg_write(ADDR_CODE_REP + 12'(2 * word_a), 32'hA5A5_0F0F);
    reg_write(ADDR_CODE_REP + 12'(2 * word_b + 1), 32'h5A5A_F0F0);
    read_code_word(ADDR_CODE_REP, word_b, value);
    if (value !== 64'h5A5A_F0F0_A5A5_0F0F)
      fail($sformatf("high half for another word: expected 0x5a5af0f0a5a50f0f, read 0x%016h", value));
    read_code_word(ADDR_CODE_REP, word_a, value);
    if (value !== 64'h0246_8ACE_1357_9BDF)
      fail($sformatf("the word whose low half was staged changed to 0x%016h", value));

    // One staging register serves both memories
    read_code_word(ADDR_CODE_COR, word_a, before_cor);
    reg_write(ADDR_CODE_REP + 12'(2 * word_a), 32'hC3C3_3C3C);
    reg_write(ADDR_CODE_COR + 12'(2 * word_a + 1), 32'h9696_6969);
    read_code_word(ADDR_CODE_COR, word_a, value);
    if (value !== 64'h9696_6969_C3C3_3C3C)
      fail($sformatf("low half staged through CODE_REP, high half to CODE_COR: read 0x%016h", value));
    read_code_word(ADDR_CODE_REP, word_a, value);
    if (value !== 64'h0246_8ACE_1357_9BDF)
      fail($sformatf("CODE_REP word changed by a write to CODE_COR: read 0x%016h", value));
    reg_expect(ADDR_STATUS, 32'h0000_000F, {28'h0, status_expected}, "STATUS after the staging checks");
  endtask

  // Addresses without a register, and read-only registers
  task automatic check_unmapped();
    logic [31:0] value;
    logic [11:0] unused_addresses [0:4];
    unused_addresses[0] = 12'h008;
    unused_addresses[1] = 12'h3FF;
    unused_addresses[2] = 12'hE00;
    unused_addresses[3] = 12'hFFF;
    unused_addresses[4] = 12'h1A5;
    for (int i = 0; i < 5; i++) begin
      reg_write(unused_addresses[i], 32'hFFFF_FFFF);
      reg_expect(unused_addresses[i], 32'hFFFF_FFFF, 32'h0, "an address without a register");
    end
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_write(ADDR_BLOCKS, 32'h0);
    reg_read(ADDR_BLOCKS, value);
    if (value[15:0] != 16'(block_base))
      fail($sformatf("BLOCKS changed by a write: read %0d", value[15:0]));
    reg_write(ADDR_DROPPED, 32'h0);
    reg_expect(ADDR_DROPPED, 32'h0000_FFFF, dropped_since_reset, "DROPPED after a write");
  endtask

  // Run: code lengths, clamps, word and wrap crossings, register access to the code memories
  task automatic run_codes();
    logic [31:0] value;
    start_case("codes");
    set_traffic(5, 5, ACC_RANDOM, 5);
    start_segment(1, 1'b1, 1'b1, 1'b1);
    finish_segment(1'b1);
    check_code_slot(int'(code_addresses[0]) / 32);
    check_code_slot(int'(code_addresses[case_code_words - 1]) / 32);
    check_unmapped();
    check_code_staging();

    // RANGE and KIND clear on a write of one
    reg_write(ADDR_STATUS, 32'h0000_000F);
    reg_expect(ADDR_STATUS, 32'h0000_000F, 32'h0, "STATUS after clearing every bit");
    reg_read(ADDR_STATUS, value);
  endtask

  // Holds the window on the block that it shows and checks the stall behind it
  task automatic hold_window_and_check();
    int shown_block;
    bit shown_valid;
    int blocks;
    int previous;
    int still;
    int limit;
    int again;
    bit again_valid;
    reg_write(ADDR_WINDOW, 32'h1);
    read_window_block(shown_block, shown_valid);
    if (!shown_valid) begin
      fail("WINDOW_BLOCK.VALID is low after a block finished");
      return;
    end
    check_window(shown_block);

    // The canceller must not take the held buffer, so at most one more block finishes
    limit = shown_block + 2;
    if (limit > block_base + segment_blocks)
      limit = block_base + segment_blocks;
    previous = -1;
    still = 0;
    while (still < 6) begin
      read_blocks(blocks);
      if (blocks > limit)
        fail($sformatf("%0d blocks finished while block %0d was held, at most %0d allowed", blocks,
                       shown_block, limit));
      still = blocks == previous ? still + 1 : 0;
      previous = blocks;
      wait_clk(1500);
    end
    if (previous != limit)
      fail($sformatf("the unit stopped at %0d finished blocks while block %0d was held, %0d expected",
                     previous, shown_block, limit));
    read_window_block(again, again_valid);
    if (again != shown_block || !again_valid)
      fail($sformatf("WINDOW_BLOCK moved from %0d to %0d while held", shown_block, again));
    reg_write(ADDR_WINDOW, 32'h0);
    $display("window held on block %0d; the unit stopped after %0d blocks and was released", shown_block,
             previous);
  endtask

  // Residual reads with the hold clear, between two WINDOW_BLOCK reads. A read that spans a move of the
  // window may return the word of either block, but only the word at its own address.
  int moving_reads;
  int moving_spans;

  task automatic read_across_move(input int reads);
    int first_block;
    int last_block;
    bit first_valid;
    bit last_valid;
    int words [0:15];
    logic [31:0] values [0:15];
    logic [31:0] old_word;
    logic [31:0] new_word;
    read_window_block(first_block, first_valid);
    for (int i = 0; i < reads; i++) begin
      words[i] = host_random(WINDOW_WORDS);
      reg_read(ADDR_RESIDUAL + 12'(words[i]), values[i]);
    end
    read_window_block(last_block, last_valid);
    if (!first_valid || !last_valid || last_block < first_block || last_block > first_block + 1) begin
      fail($sformatf("WINDOW_BLOCK read %0d (valid %0d), then %0d (valid %0d) across %0d residual reads",
                     first_block, first_valid, last_block, last_valid, reads));
      return;
    end
    if (first_block < block_base || last_block >= block_base + segment_blocks) begin
      fail($sformatf("window shows blocks %0d to %0d, outside this segment", first_block, last_block));
      return;
    end
    for (int i = 0; i < reads; i++) begin
      old_word = residuals[((first_block - block_base) % case_blocks) * WINDOW_WORDS + words[i]];
      new_word = residuals[((last_block - block_base) % case_blocks) * WINDOW_WORDS + words[i]];
      if (values[i] !== old_word && values[i] !== new_word)
        fail($sformatf("residual word %0d with the hold clear, window at block %0d then %0d: expected 0x%08h or 0x%08h, read 0x%08h",
                       words[i], first_block, last_block, old_word, new_word, values[i]));
    end
    moving_reads += reads;
    if (last_block != first_block)
      moving_spans++;
  endtask

  // In a steady stream the first word of block b + 2 is taken as the cancellation of block b finishes,
  // which is when the window moves to block b. Each burst of reads is timed from the last block interval
  // to straddle the next start, a few cycles later each time, so that the reads meet the move at every
  // offset of the register access.
  task automatic read_across_moves(input int last_start);
    int started;
    real interval_ns;
    real aim_ns;
    moving_reads = 0;
    moving_spans = 0;
    started = (smp_sent + BLOCK_WORDS - 1) / BLOCK_WORDS;
    for (int b = started; b < last_start && b + 1 < segment_blocks; b++) begin
      wait (smp_sent > b * BLOCK_WORDS);
      if (b < 2)
        continue;
      // Only a steady interval predicts the next start, so a block just after a stall is skipped.
      interval_ns = block_start_ns[b] - block_start_ns[b - 1];
      if (interval_ns - (block_start_ns[b - 1] - block_start_ns[b - 2]) > 10.0 * clk_period_ns
          || interval_ns - (block_start_ns[b - 1] - block_start_ns[b - 2]) < -10.0 * clk_period_ns)
        continue;
      aim_ns = block_start_ns[b] + interval_ns - (60 + 3 * (b % 10)) * clk_period_ns;
      if (aim_ns > $realtime)
        #(aim_ns - $realtime);
      read_across_move(6);
    end
    $display("window with the hold clear: %0d residual reads, %0d bursts across a move", moving_reads,
             moving_spans);
    if (moving_spans == 0)
      fail("no residual read with the hold clear spanned a move of the window");
  endtask

  // Run: residual window readout under WINDOW.HOLD, then with the hold clear across moves
  task automatic run_window();
    int shown_block;
    bit shown_valid;
    start_case("workload");
    set_traffic(0, 0, ACC_ALWAYS, 0);
    start_segment(3 * WORKLOAD_REPEATS, 1'b1, 1'b1, 1'b1);
    read_across_moves(14);
    do begin
      wait_clk(300);
      read_window_block(shown_block, shown_valid);
    end while (!shown_valid || shown_block < 14);
    hold_window_and_check();
    do begin
      wait_clk(300);
      read_window_block(shown_block, shown_valid);
    end while (shown_block < 18);
    hold_window_and_check();
    finish_segment(1'b1);
  endtask

  // Run: sets far ahead of their blocks, then late, with an empty set between full ones
  task automatic run_sets();
    int expected_beats;
    start_case("empty");
    set_traffic(0, 20, ACC_ALWAYS, 0);

    // Sets first: the unit takes set 0 and waits for block 0 before taking more
    start_segment(1, 1'b1, 1'b0, 1'b1);
    wait_until_still(1'b0, 3000);
    expected_beats = beats_taken_without_samples();
    // The input queue may hold up to four beats from the waiting header on
    if (est_sent < expected_beats || est_sent > expected_beats + 4)
      fail($sformatf("with no samples the unit took %0d estimate beats, %0d to %0d expected", est_sent,
                     expected_beats, expected_beats + 4));
    smp_enable = 1'b1;
    finish_segment(1'b1);

    // Samples first: two blocks fill the raw buffers, then the sets arrive
    start_segment(1, 1'b1, 1'b1, 1'b0);
    wait_until_still(1'b1, 3000);
    if (smp_sent != 2 * BLOCK_WORDS && smp_sent != smp_total)
      fail($sformatf("with no sets the unit took %0d sample words, %0d expected", smp_sent,
                     2 * BLOCK_WORDS));
    est_enable = 1'b1;
    finish_segment(1'b1);

    // Both links with gaps and stalls on the result link
    set_traffic(30, 30, ACC_STALLS, 20);
    start_segment(1, 1'b1, 1'b1, 1'b1);
    finish_segment(1'b1);
  endtask

  // Run: rst_n alone
  task automatic run_reset_clk();
    logic [31:0] value;
    start_case("random");
    set_traffic(10, 10, ACC_RANDOM, 10);
    start_segment(1, 1'b1, 1'b1, 1'b1);

    // Mid-traffic, in the middle of a code write
    wait (res_seen >= 12);
    cfg_step();
    access_with_reset(1'b1, 1'b0, 27.3, 1'b1, ADDR_CODE_REP + 12'(2 * code_addresses[0]),
                      code_words[0][31:0], value);
    reg_expect(ADDR_STATUS, 32'h0000_000F, {28'h0, STATUS_CODE_LOST}, "STATUS after rst_n");
    check_cleared_by_compute_reset();

    // Idle host, then an access in the first cycle after the reset
    reset_then_access(1'b1, 1'b0, RESET_MIN_NS);
    reset_then_access(1'b1, 1'b0, RESET_MIN_NS + 3.1);

    // Across every cycle of a register access, samples flowing
    reset_sweep(1'b1, 1'b0, 24, 6.93, 1'b1);

    // A high half held across rst_n finds the staging register empty
    reg_write(ADDR_CODE_REP + 12'(2 * code_addresses[0]), code_words[0][31:0]);
    cfg_step();
    access_with_reset(1'b1, 1'b0, 11.1, 1'b1, ADDR_CODE_REP + 12'(2 * code_addresses[0]) + 12'd1,
                      code_words[0][63:32], value);
    if (last_ack_epoch == reset_epoch)
      reg_expect(ADDR_STATUS, 32'h0000_000F, {28'h0, STATUS_CODE_LOST | STATUS_SEQUENCE},
                 "STATUS after a high half held across rst_n");
    reg_write(ADDR_STATUS, {28'h0, STATUS_SEQUENCE});

    // Reload and run the case from block 0
    configure_unit();
    start_segment(1, 1'b0, 1'b1, 1'b1);
    finish_segment(1'b1);
  endtask

  // Run: cfg_rst_n alone, the stream running throughout
  task automatic run_reset_cfg();
    logic [31:0] value;
    logic [63:0] word;
    start_case("workload");
    set_traffic(5, 5, ACC_RANDOM, 5);
    start_segment(1, 1'b1, 1'b1, 1'b1);
    wait (res_seen >= 6);

    // Across every cycle of an access, with writes that keep the case weight
    reset_sweep(1'b0, 1'b1, 28, 7.31, 1'b0);

    // A code read cut in each cycle
    for (int k = 0; k < 12; k++) begin
      cfg_step();
      host_hold_cycles = k % 2;
      access_with_reset(1'b0, 1'b1, 1.93 + 13.71 * k, 1'b0, ADDR_CODE_COR + 12'(2 * code_addresses[1]) + 12'd1,
                        32'h0, value);
      host_hold_cycles = 0;
      if (value !== code_words[1][63:32])
        fail($sformatf("code read cut by cfg_rst_n: expected 0x%08h, read 0x%08h", code_words[1][63:32],
                       value));
    end

    // Idle host, then an access in the first cycle after the reset
    reset_then_access(1'b0, 1'b1, RESET_MIN_NS);
    reset_then_access(1'b0, 1'b1, RESET_MIN_NS + 7.7);
    read_code_word(ADDR_CODE_REP, int'(code_addresses[2]), word);
    if (word !== code_words[2])
      fail($sformatf("code word read after cfg_rst_n: expected 0x%016h, read 0x%016h", code_words[2], word));
    finish_segment(1'b1);
  endtask

  // Run: both resets, together and overlapping
  task automatic run_reset_both();
    logic [31:0] value;
    start_case("random");
    set_traffic(10, 10, ACC_RANDOM, 10);
    start_segment(1, 1'b1, 1'b1, 1'b1);

    // Together, mid-traffic and mid-access
    wait (res_seen >= 9);
    cfg_step();
    access_with_reset(1'b1, 1'b1, 31.7, 1'b0, ADDR_ID, 32'h0, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID read cut by both resets returned 0x%08h", value));
    reg_expect(ADDR_STATUS, 32'h0000_000F, {28'h0, STATUS_CODE_LOST}, "STATUS after both resets");
    check_cleared_by_compute_reset();
    reset_then_access(1'b1, 1'b1, RESET_MIN_NS);

    // Together across an access
    reset_sweep(1'b1, 1'b1, 12, 13.37, 1'b1);

    // Overlapping: compute first, config first, and one inside the other
    fork
      begin
        assert_compute_reset();
        #(RESET_MIN_NS);
        rst_n = 1'b1;
      end
      begin
        #(47.0);
        assert_config_reset();
        #(RESET_MIN_NS);
        cfg_rst_n = 1'b1;
      end
      reg_read(ADDR_ID, value);
    join
    if (value !== ID_VALUE)
      fail($sformatf("ID read across overlapping resets returned 0x%08h", value));
    fork
      begin
        assert_config_reset();
        #(RESET_MIN_NS);
        cfg_rst_n = 1'b1;
      end
      begin
        #(61.0);
        assert_compute_reset();
        #(RESET_MIN_NS);
        rst_n = 1'b1;
      end
      reg_read(ADDR_CONFIG, value);
    join
    if (value[7:0] !== {4'(CORRELATOR_LANES), 4'(case_lanes)})
      fail($sformatf("CONFIG read across overlapping resets returned 0x%08h", value));
    fork
      begin
        assert_compute_reset();
        #(RESET_MIN_NS + 150.0);
        rst_n = 1'b1;
      end
      begin
        #(70.0);
        assert_config_reset();
        #(RESET_MIN_NS);
        cfg_rst_n = 1'b1;
      end
    join
    reg_read(ADDR_STATUS, value);
    if (value[3:0] !== STATUS_CODE_LOST)
      fail($sformatf("STATUS after nested resets: read 0x%08h", value));

    // Reload and run the case from block 0
    configure_unit();
    start_segment(1, 1'b0, 1'b1, 1'b1);
    finish_segment(1'b1);
  endtask

  // Run: random traffic and random register activity
  task automatic run_random();
    int blocks;
    int previous_blocks;
    int choice;
    logic [31:0] value;
    start_case("random");
    set_traffic(host_random(50), host_random(50), ACC_STALLS, host_random(60));
    $display("random traffic: sample gaps %0d%%, estimate gaps %0d%%, result gaps %0d%%", smp_gap_percent,
             est_gap_percent, acc_gap_percent);
    start_segment(1, 1'b1, 1'b1, 1'b1);
    previous_blocks = 0;
    while (res_seen < res_total) begin
      choice = host_random(10);
      if (choice < 4) begin
        read_blocks(blocks);
        if (blocks < previous_blocks || blocks > segment_blocks)
          fail($sformatf("BLOCKS read %0d after %0d", blocks, previous_blocks));
        previous_blocks = blocks;
      end else if (choice < 6) begin
        reg_read(ADDR_STATUS, value);
        if ((value[3:0] & (STATUS_SEQUENCE | STATUS_CODE_LOST)) != 4'h0)
          fail($sformatf("STATUS shows 0x%0h during traffic", value[3:0]));
      end else if (choice < 7 && previous_blocks > 0) begin
        hold_window_and_check();
      end else begin
        wait_clk(50 + host_random(2000));
      end
    end
    finish_segment(1'b1);
  endtask

  // Watchdog
  initial begin
    forever begin
      #(10_000.0);
      if ($realtime - progress_time > WATCHDOG_NS) begin
        fail($sformatf("watchdog: no transfer or register access for %0.0f ns", $realtime - progress_time));
        $finish;
      end
      if ($realtime > time_limit_ns) begin
        fail($sformatf("time limit of %0.0f ns reached", time_limit_ns));
        $finish;
      end
    end
  end

  // Main sequence
  initial begin
    int timeout_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    lane_folder = "";
    if (!$value$plusargs("timeout_us=%d", timeout_us))
      timeout_us = 6000;
    time_limit_ns = 1000.0 * timeout_us;
    rng_samples = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    rng_estimates = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    rng_results = 32'h0F1E_2D3C ^ (seed * 32'hC2B2_AE35);
    rng_host = 32'h5A5A_1234 ^ (seed * 32'h27D4_EB2F);
    if (rng_samples == 0) rng_samples = 1;
    if (rng_estimates == 0) rng_estimates = 1;
    if (rng_results == 0) rng_results = 1;
    if (rng_host == 0) rng_host = 1;

    error_count = 0;
    checks_armed = 1'b0;
    progress_time = 0.0;
    reset_epoch = 0;
    monitor_epoch = 0;
    ack_rise_epoch = 0;
    ack_before = 1'b0;
    acked_this_request = 1'b0;
    host_hold_cycles = 0;
    host_accesses = 0;
    last_ack_epoch = 0;
    smp_total = 0;
    smp_allow = 0;
    smp_next = 0;
    smp_sent = 0;
    smp_enable = 1'b0;
    smp_restart = 1'b0;
    smp_gap_percent = 0;
    est_total = 0;
    est_next = 0;
    est_sent = 0;
    est_enable = 1'b0;
    est_restart = 1'b0;
    est_gap_percent = 0;
    res_total = 0;
    res_seen = 0;
    res_restart = 1'b0;
    acc_waiting = 1'b0;
    acc_waiting_data = '0;
    smp_pending = 1'b0;
    est_pending = 1'b0;
    req_at_edge = 1'b0;
    rdata_at_ack = '0;
    case_residual_words = 0;
    case_code_words = 0;
    compute_reset_seen = 1'b0;
    clk_edges_out_of_reset = 0;
    cfg_edges_in_compute_reset = 0;
    compute_reset_fall_ns = 0.0;
    cfg_edges_out_of_reset = 0;
    case_sample_words = 1;
    case_est_beats = 1;
    case_results = 1;
    case_blocks = 1;
    segment_blocks = 0;
    block_base = 0;
    dropped_since_reset = 0;
    status_expected = STATUS_CODE_LOST;
    set_traffic(0, 0, ACC_ALWAYS, 0);

    smp_valid = 1'b0;
    smp_data = '0;
    est_valid = 1'b0;
    est_data = '0;
    acc_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("run %s, seed %0d, clk period %0.4f ns, cfg_clk period %0.1f ns", test_name, seed, clk_period_ns,
             CFG_PERIOD_NS);

    // Power-on reset with both clocks running, then an access in the first cycle after it
    #2.0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    reset_epoch++;
    // From a random start an internal reset net may already be low, with no edge to clear the
    // flops behind it before the first clock edge, so the checks start once the clocks have run.
    #60.0;
    checks_armed = 1'b1;
    #140.0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in the first cycle after reset");

    if (test_name == "workload")
      run_workload();
    else if (test_name == "stalls")
      run_stalls();
    else if (test_name == "lanes")
      run_lanes();
    else if (test_name == "codes")
      run_codes();
    else if (test_name == "saturation")
      run_saturation();
    else if (test_name == "window")
      run_window();
    else if (test_name == "sets")
      run_sets();
    else if (test_name == "reset_clk")
      run_reset_clk();
    else if (test_name == "reset_cfg")
      run_reset_cfg();
    else if (test_name == "reset_both")
      run_reset_both();
    else if (test_name == "random")
      run_random();
    else
      fail({"unknown test ", test_name});

    $display("%0d register accesses, %0.1f us simulated", host_accesses, $realtime / 1000.0);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
