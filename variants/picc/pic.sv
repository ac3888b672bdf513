// Parallel interference cancellation unit. Sample blocks are stored in two raw buffers, the strong satellites'
// replicas are summed, weighted and subtracted into two residual buffers, and three correlator lanes correlate
// each residual block for up to 12 weak channels in four passes while the next block is cancelled.
// Replica lanes, set by each configuration
`ifndef PIC_REPLICA_LANES
`define PIC_REPLICA_LANES 4
`endif

module pic #(
  parameter int REPLICA_LANES = `PIC_REPLICA_LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic [31:0] smp_data,
  input  logic        smp_valid,
  output logic        smp_ready,

  input  logic [63:0] est_data,
  input  logic        est_valid,
  output logic        est_ready,

  output logic [53:0] acc_data,
  output logic        acc_valid,
  input  logic        acc_ready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int LANES = REPLICA_LANES;
  localparam int CORR_LANES = 3;

  // Chains are stitched in layout.
  assign scan_out = 8'd0;

  // resets
  logic reset_n;
  logic cfg_reset_n;

  pic_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (reset_n)
  );

  pic_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (cfg_reset_n)
  );

  // raw buffers
  logic [1:0]  raw_free;
  logic        fill_done;
  logic        fill_buffer;
  logic        raw_read_valid;
  logic        raw_read_buffer;
  logic [7:0]  raw_read_addr;
  logic        raw0_men;
  logic        raw0_wen;
  logic        raw0_ren;
  logic [7:0]  raw0_addr;
  logic [31:0] raw0_din;
  logic [31:0] raw0_dout;
  logic        raw1_men;
  logic        raw1_wen;
  logic        raw1_ren;
  logic [7:0]  raw1_addr;
  logic [31:0] raw1_din;
  logic [31:0] raw1_dout;

  pic_sample_in u_sample_in (
    .clk             (clk),
    .rst_n           (reset_n),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .raw_free        (raw_free),
    .fill_done       (fill_done),
    .fill_buffer     (fill_buffer),
    .read_valid      (raw_read_valid),
    .read_buffer     (raw_read_buffer),
    .read_addr       (raw_read_addr),
    .raw0_men        (raw0_men),
    .raw0_wen        (raw0_wen),
    .raw0_ren        (raw0_ren),
    .raw0_addr       (raw0_addr),
    .raw0_din        (raw0_din),
    .raw1_men        (raw1_men),
    .raw1_wen        (raw1_wen),
    .raw1_ren        (raw1_ren),
    .raw1_addr       (raw1_addr),
    .raw1_din        (raw1_din)
  );

  pic_sram_256x32 u_raw0 (
    .clk  (clk),
    .men  (raw0_men),
    .wen  (raw0_wen),
    .ren  (raw0_ren),
    .addr (raw0_addr),
    .din  (raw0_din),
    .dout (raw0_dout)
  );

  pic_sram_256x32 u_raw1 (
    .clk  (clk),
    .men  (raw1_men),
    .wen  (raw1_wen),
    .ren  (raw1_ren),
    .addr (raw1_addr),
    .din  (raw1_din),
    .dout (raw1_dout)
  );

  // estimates
  logic                strong_load;
  logic                strong_closed;
  logic                weak_load;
  logic [1:0]          weak_pass;
  logic [LANES-1:0]    strong_valid;
  logic [LANES*8-1:0]  strong_amplitude;
  logic [LANES*32-1:0] strong_carrier_phase;
  logic [LANES*32-1:0] strong_carrier_freq;
  logic [LANES*4-1:0]  strong_code_slot;
  logic [LANES*12-1:0] strong_code_length;
  logic [LANES*32-1:0] strong_code_phase;
  logic [LANES*32-1:0] strong_code_rate;
  logic [2:0]          weak_valid;
  logic [3*32-1:0]     weak_carrier_phase;
  logic [3*32-1:0]     weak_carrier_freq;
  logic [3*4-1:0]      weak_code_slot;
  logic [3*12-1:0]     weak_code_length;
  logic [3*32-1:0]     weak_code_phase;
  logic [3*32-1:0]     weak_code_rate;
  logic                range_event;
  logic                kind_event;
  logic [15:0]         dropped;

  pic_estimate_in #(
    .LANES (LANES)
  ) u_estimate_in (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .est_data             (est_data),
    .est_valid            (est_valid),
    .est_ready            (est_ready),
    .strong_load          (strong_load),
    .strong_closed        (strong_closed),
    .weak_load            (weak_load),
    .weak_pass            (weak_pass),
    .strong_valid         (strong_valid),
    .strong_amplitude     (strong_amplitude),
    .strong_carrier_phase (strong_carrier_phase),
    .strong_carrier_freq  (strong_carrier_freq),
    .strong_code_slot     (strong_code_slot),
    .strong_code_length   (strong_code_length),
    .strong_code_phase    (strong_code_phase),
    .strong_code_rate     (strong_code_rate),
    .weak_valid           (weak_valid),
    .weak_carrier_phase   (weak_carrier_phase),
    .weak_carrier_freq    (weak_carrier_freq),
    .weak_code_slot       (weak_code_slot),
    .weak_code_length     (weak_code_length),
    .weak_code_phase      (weak_code_phase),
    .weak_code_rate       (weak_code_rate),
    .range_event          (range_event),
    .kind_event           (kind_event),
    .dropped              (dropped)
  );

  // block sequencing
  logic        cancel_start;
  logic        cancel_buffer;
  logic        cancel_done;
  logic        corr_start;
  logic        corr_buffer;
  logic        corr_done;
  logic        window_hold;
  logic        window_buffer;
  logic [15:0] window_block;
  logic        window_valid;
  logic [15:0] blocks_done;

  pic_block_ctrl u_block_ctrl (
    .clk           (clk),
    .rst_n         (reset_n),
    .fill_done     (fill_done),
    .fill_buffer   (fill_buffer),
    .raw_free      (raw_free),
    .strong_closed (strong_closed),
    .cancel_start  (cancel_start),
    .cancel_buffer (cancel_buffer),
    .cancel_done   (cancel_done),
    .corr_start    (corr_start),
    .corr_buffer   (corr_buffer),
    .corr_done     (corr_done),
    .window_hold   (window_hold),
    .window_buffer (window_buffer),
    .window_block  (window_block),
    .window_valid  (window_valid),
    .blocks_done   (blocks_done)
  );

  assign strong_load = cancel_start;

  // replica lanes and their code memory
  logic                   replica_advance;
  logic [LANES-1:0]       lane_active;
  logic [LANES-1:0]       lane_ready;
  logic [LANES-1:0]       rep_fetch_req;
  logic [LANES*9-1:0]     rep_fetch_addr;
  logic [LANES-1:0]       rep_fetch_grant;
  logic                   rep_code_valid;
  logic [2:0]             rep_code_lane;
  logic [63:0]            rep_code_word;
  logic [LANES*17-1:0]    replica_i;
  logic [LANES*17-1:0]    replica_q;

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    pic_replica_lane #(
      .LANE_ID   (i),
      .LANE_BITS (3)
    ) u_lane (
      .clk              (clk),
      .rst_n            (reset_n),
      .scan_en          (scan_en),
      .load             (strong_load),
      .enable_in        (strong_valid[i]),
      .amplitude_in     (strong_amplitude[8*i +: 8]),
      .carrier_phase_in (strong_carrier_phase[32*i +: 32]),
      .carrier_freq_in  (strong_carrier_freq[32*i +: 32]),
      .code_slot_in     (strong_code_slot[4*i +: 4]),
      .code_length_in   (strong_code_length[12*i +: 12]),
      .code_phase_in    (strong_code_phase[32*i +: 32]),
      .code_rate_in     (strong_code_rate[32*i +: 32]),
      .advance          (replica_advance),
      .fetch_grant      (rep_fetch_grant[i]),
      .code_valid       (rep_code_valid),
      .code_lane        (rep_code_lane),
      .code_word        (rep_code_word),
      .active           (lane_active[i]),
      .ready            (lane_ready[i]),
      .fetch_req        (rep_fetch_req[i]),
      .fetch_addr       (rep_fetch_addr[9*i +: 9]),
      .replica_i        (replica_i[17*i +: 17]),
      .replica_q        (replica_q[17*i +: 17])
    );
  end

  logic        rep_host_req;
  logic        cor_host_req;
  logic        host_we;
  logic [8:0]  host_addr;
  logic [63:0] host_wdata;
  logic        rep_host_done;
  logic [63:0] rep_host_rdata;
  logic        rep_men;
  logic        rep_wen;
  logic        rep_ren;
  logic [8:0]  rep_addr;
  logic [63:0] rep_din;
  logic [63:0] rep_dout;

  pic_code_reader #(
    .REQUESTERS (LANES),
    .LANE_BITS  (3)
  ) u_code_rep_rd (
    .clk         (clk),
    .rst_n       (reset_n),
    .fetch_req   (rep_fetch_req),
    .fetch_addr  (rep_fetch_addr),
    .host_req    (rep_host_req),
    .host_we     (host_we),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .mem_dout    (rep_dout),
    .fetch_grant (rep_fetch_grant),
    .code_valid  (rep_code_valid),
    .code_lane   (rep_code_lane),
    .code_word   (rep_code_word),
    .host_done   (rep_host_done),
    .host_rdata  (rep_host_rdata),
    .mem_men     (rep_men),
    .mem_wen     (rep_wen),
    .mem_ren     (rep_ren),
    .mem_addr    (rep_addr),
    .mem_din     (rep_din)
  );

  pic_sram_512x64 u_code_rep (
    .clk  (clk),
    .men  (rep_men),
    .wen  (rep_wen),
    .ren  (rep_ren),
    .addr (rep_addr),
    .din  (rep_din),
    .dout (rep_dout)
  );

  // weighted sum and cancellation
  logic [7:0]        block_weight;
  logic signed [9:0] cancel_i;
  logic signed [9:0] cancel_q;

  pic_combiner #(
    .LANES (LANES)
  ) u_combiner (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .advance     (replica_advance),
    .lane_active (lane_active),
    .replica_i   (replica_i),
    .replica_q   (replica_q),
    .weight      (block_weight),
    .cancel_i    (cancel_i),
    .cancel_q    (cancel_q)
  );

  logic [7:0]  weight;
  logic        res_read_valid;
  logic        res_read_buffer;
  logic [8:0]  res_read_addr;
  logic        res0_men;
  logic        res0_wen;
  logic        res0_ren;
  logic [8:0]  res0_addr;
  logic [31:0] res0_din;
  logic [31:0] res0_dout;
  logic        res1_men;
  logic        res1_wen;
  logic        res1_ren;
  logic [8:0]  res1_addr;
  logic [31:0] res1_din;
  logic [31:0] res1_dout;

  pic_canceller #(
    .LANES (LANES)
  ) u_canceller (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .cancel_start    (cancel_start),
    .cancel_buffer   (cancel_buffer),
    .cancel_done     (cancel_done),
    .weight_in       (weight),
    .weight          (block_weight),
    .lane_ready      (lane_ready),
    .advance         (replica_advance),
    .raw_read_valid  (raw_read_valid),
    .raw_read_buffer (raw_read_buffer),
    .raw_read_addr   (raw_read_addr),
    .raw0_dout       (raw0_dout),
    .raw1_dout       (raw1_dout),
    .cancel_i        (cancel_i),
    .cancel_q        (cancel_q),
    .res_read_valid  (res_read_valid),
    .res_read_buffer (res_read_buffer),
    .res_read_addr   (res_read_addr),
    .res0_men        (res0_men),
    .res0_wen        (res0_wen),
    .res0_ren        (res0_ren),
    .res0_addr       (res0_addr),
    .res0_din        (res0_din),
    .res1_men        (res1_men),
    .res1_wen        (res1_wen),
    .res1_ren        (res1_ren),
    .res1_addr       (res1_addr),
    .res1_din        (res1_din)
  );

  pic_sram_512x32 u_res0 (
    .clk  (clk),
    .men  (res0_men),
    .wen  (res0_wen),
    .ren  (res0_ren),
    .addr (res0_addr),
    .din  (res0_din),
    .dout (res0_dout)
  );

  pic_sram_512x32 u_res1 (
    .clk  (clk),
    .men  (res1_men),
    .wen  (res1_wen),
    .ren  (res1_ren),
    .addr (res1_addr),
    .din  (res1_din),
    .dout (res1_dout)
  );

  // correlator lanes and their code memory
  logic                    corr_advance;
  logic [7:0]              residual_i;
  logic [7:0]              residual_q;
  logic                    dump;
  logic [CORR_LANES-1:0]   corr_active;
  logic [CORR_LANES-1:0]   corr_ready;
  logic [CORR_LANES-1:0]   cor_fetch_req;
  logic [CORR_LANES*9-1:0] cor_fetch_addr;
  logic [CORR_LANES-1:0]   cor_fetch_grant;
  logic                    cor_code_valid;
  logic [1:0]              cor_code_lane;
  logic [63:0]             cor_code_word;
  logic [CORR_LANES*144-1:0] dump_data;

  for (genvar j = 0; j < CORR_LANES; j++) begin : gen_corr
    pic_correlator_lane #(
      .LANE_ID   (j),
      .LANE_BITS (2)
    ) u_corr (
      .clk              (clk),
      .rst_n            (reset_n),
      .scan_en          (scan_en),
      .load             (weak_load),
      .enable_in        (weak_valid[j]),
      .carrier_phase_in (weak_carrier_phase[32*j +: 32]),
      .carrier_freq_in  (weak_carrier_freq[32*j +: 32]),
      .code_slot_in     (weak_code_slot[4*j +: 4]),
      .code_length_in   (weak_code_length[12*j +: 12]),
      .code_phase_in    (weak_code_phase[32*j +: 32]),
      .code_rate_in     (weak_code_rate[32*j +: 32]),
      .advance          (corr_advance),
      .residual_i       (residual_i),
      .residual_q       (residual_q),
      .dump             (dump),
      .fetch_grant      (cor_fetch_grant[j]),
      .code_valid       (cor_code_valid),
      .code_lane        (cor_code_lane),
      .code_word        (cor_code_word),
      .active           (corr_active[j]),
      .ready            (corr_ready[j]),
      .fetch_req        (cor_fetch_req[j]),
      .fetch_addr       (cor_fetch_addr[9*j +: 9]),
      .dump_data        (dump_data[144*j +: 144])
    );
  end

  logic        cor_host_done;
  logic [63:0] cor_host_rdata;
  logic        cor_men;
  logic        cor_wen;
  logic        cor_ren;
  logic [8:0]  cor_addr;
  logic [63:0] cor_din;
  logic [63:0] cor_dout;

  pic_code_reader #(
    .REQUESTERS (CORR_LANES),
    .LANE_BITS  (2)
  ) u_code_cor_rd (
    .clk         (clk),
    .rst_n       (reset_n),
    .fetch_req   (cor_fetch_req),
    .fetch_addr  (cor_fetch_addr),
    .host_req    (cor_host_req),
    .host_we     (host_we),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .mem_dout    (cor_dout),
    .fetch_grant (cor_fetch_grant),
    .code_valid  (cor_code_valid),
    .code_lane   (cor_code_lane),
    .code_word   (cor_code_word),
    .host_done   (cor_host_done),
    .host_rdata  (cor_host_rdata),
    .mem_men     (cor_men),
    .mem_wen     (cor_wen),
    .mem_ren     (cor_ren),
    .mem_addr    (cor_addr),
    .mem_din     (cor_din)
  );

  pic_sram_512x64 u_code_cor (
    .clk  (clk),
    .men  (cor_men),
    .wen  (cor_wen),
    .ren  (cor_ren),
    .addr (cor_addr),
    .din  (cor_din),
    .dout (cor_dout)
  );

  // correlation sequencing and results
  logic        dump_post;
  logic [1:0]  dump_pass;
  logic [2:0]  dump_mask;
  logic        dump_empty;
  logic        window_start;
  logic [8:0]  window_addr;
  logic        window_done;
  logic [31:0] window_rdata;

  pic_corr_sequencer u_corr_seq (
    .clk             (clk),
    .rst_n           (reset_n),
    .corr_start      (corr_start),
    .corr_buffer     (corr_buffer),
    .corr_done       (corr_done),
    .weak_load       (weak_load),
    .weak_pass       (weak_pass),
    .weak_valid      (weak_valid),
    .lane_ready      (corr_ready),
    .lane_active     (corr_active),
    .advance         (corr_advance),
    .residual_i      (residual_i),
    .residual_q      (residual_q),
    .dump            (dump),
    .dump_post       (dump_post),
    .dump_pass       (dump_pass),
    .dump_mask       (dump_mask),
    .dump_empty      (dump_empty),
    .res_read_valid  (res_read_valid),
    .res_read_buffer (res_read_buffer),
    .res_read_addr   (res_read_addr),
    .res0_dout       (res0_dout),
    .res1_dout       (res1_dout),
    .window_start    (window_start),
    .window_addr     (window_addr),
    .window_buffer   (window_buffer),
    .window_done     (window_done),
    .window_rdata    (window_rdata)
  );

  pic_result_out u_result_out (
    .clk        (clk),
    .rst_n      (reset_n),
    .dump_post  (dump_post),
    .dump_pass  (dump_pass),
    .dump_mask  (dump_mask),
    .dump_data  (dump_data),
    .dump_empty (dump_empty),
    .acc_data   (acc_data),
    .acc_valid  (acc_valid),
    .acc_ready  (acc_ready)
  );

  // register port
  logic        req_level;
  logic        held_we;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_level;
  logic [31:0] read_data;

  pic_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (clk),
    .rst_n          (reset_n),
    .cfg_reset_n    (cfg_reset_n),
    .req_level      (req_level),
    .held_we        (held_we),
    .held_addr      (held_addr),
    .held_wdata     (held_wdata),
    .ack_level      (ack_level),
    .read_data      (read_data),
    .range_event    (range_event),
    .kind_event     (kind_event),
    .dropped        (dropped),
    .blocks_done    (blocks_done),
    .window_block   (window_block),
    .window_valid   (window_valid),
    .weight         (weight),
    .window_hold    (window_hold),
    .rep_host_req   (rep_host_req),
    .cor_host_req   (cor_host_req),
    .host_we        (host_we),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .rep_host_done  (rep_host_done),
    .rep_host_rdata (rep_host_rdata),
    .cor_host_done  (cor_host_done),
    .cor_host_rdata (cor_host_rdata),
    .window_start   (window_start),
    .window_addr    (window_addr),
    .window_done    (window_done),
    .window_rdata   (window_rdata)
  );

  pic_reg_port u_reg_port (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_reset_n),
    .compute_reset_n (reset_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .req_level       (req_level),
    .held_we         (held_we),
    .held_addr       (held_addr),
    .held_wdata      (held_wdata),
    .ack_level       (ack_level),
    .read_data       (read_data)
  );

  // checks
  a_lanes_in_range: assert property (@(posedge clk) REPLICA_LANES >= 4 && REPLICA_LANES <= 8);

endmodule
