// Raw-to-residual latency of one block, seen at the buffer macros' pins
`timescale 1ns / 1ps

module latency_tb;

  localparam real CLK_PERIOD_NS = 8.6957;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam int RAW_WORDS = 256;
  localparam int RESIDUAL_WORDS = 512;
  localparam int WATCHDOG_CYCLES = 20000;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [31:0] smp_data = '0;
  logic smp_valid = 1'b0;
  wire smp_ready;
  logic [63:0] est_data = '0;
  logic est_valid = 1'b0;
  wire est_ready;
  wire [53:0] acc_data;
  wire acc_valid;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;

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
    .acc_ready(1'b1),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Macro pins, by hierarchical reference; the check writes the names
  wire raw_men [2];
  wire raw_wen [2];
  wire raw_ren [2];
  wire [7:0] raw_addr [2];
  wire res_men [2];
  wire res_wen [2];
  wire [8:0] res_addr [2];
  wire [31:0] res_din [2];
  `include "latency_probes.svh"

  // Register port, four-phase
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge cfg_clk);
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    do @(negedge cfg_clk); while (reg_ack !== 1'b1);
    reg_req = 1'b0;
    do @(negedge cfg_clk); while (reg_ack !== 1'b0);
  endtask

  task automatic send_estimate(input logic [63:0] beat);
    @(negedge clk);
    est_data = beat;
    est_valid = 1'b1;
    do @(posedge clk); while (est_ready !== 1'b1);
    @(negedge clk);
    est_valid = 1'b0;
  endtask

  task automatic send_samples();
    for (int word = 0; word < RAW_WORDS; word++) begin
      @(negedge clk);
      smp_data = $urandom;
      smp_valid = 1'b1;
      do @(posedge clk); while (smp_ready !== 1'b1);
    end
    @(negedge clk);
    smp_valid = 1'b0;
  endtask

  // Edge numbers of the canceller's raw reads and residual writes. Macro pins
  // are sampled half a period before the edge that captures them.
  int edge_count = 0;
  int read_edge [RAW_WORDS];
  int write_edge [RESIDUAL_WORDS];
  int reads = 0;
  int writes = 0;
  int order_errors = 0;
  int raw_writes = 0;
  int unknown_data = 0;

  always @(negedge clk) begin
    edge_count++;
    for (int m = 0; m < 2; m++) begin
      if (raw_men[m] === 1'b1 && raw_ren[m] === 1'b1 && raw_wen[m] === 1'b0) begin
        if (reads < RAW_WORDS) begin
          if (raw_addr[m] !== 8'(reads)) begin
            order_errors++;
            $display("latency: raw read %0d at edge %0d of u_raw%0d has address %0d", reads, edge_count, m, raw_addr[m]);
          end
          read_edge[reads] = edge_count;
        end
        reads++;
      end
      if (raw_men[m] === 1'b1 && raw_wen[m] === 1'b1) begin
        raw_writes++;
      end
      if (res_men[m] === 1'b1 && res_wen[m] === 1'b1) begin
        if (writes < RESIDUAL_WORDS) begin
          if (res_addr[m] !== 9'(writes)) begin
            order_errors++;
            $display("latency: residual write %0d at edge %0d of u_res%0d has address %0d", writes, edge_count, m, res_addr[m]);
          end
          write_edge[writes] = edge_count;
          if ($isunknown(res_din[m])) unknown_data++;
        end
        writes++;
      end
    end
  end

  // A strong lane on code slot 0 (64 chips, one word) and a full sample block
  initial begin
    int worst;
    int worst_word;
    int best;
    int latency;
    repeat (10) @(posedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (10) @(posedge cfg_clk);

    reg_write(12'h400, 32'h9c35_a5e1);
    reg_write(12'h401, 32'h4b7d_10f2);
    reg_write(12'h002, 32'h0000_00c0);
    reg_write(12'h003, 32'h0000_000f);

    send_estimate({2'd1, 2'd0, 4'd0, 4'd0, 4'd0, 4'd0, 12'd64, 24'd0, 8'd200});
    send_estimate({32'h0004_0000, 32'h1234_5678});
    send_estimate({32'h0002_0000, 32'h0000_0000});
    send_estimate(64'd0);
    send_samples();

    while (writes < RESIDUAL_WORDS && edge_count < WATCHDOG_CYCLES) @(posedge clk);
    repeat (20) @(posedge clk);

    if (raw_writes != RAW_WORDS || reads != RAW_WORDS || writes != RESIDUAL_WORDS) begin
      $display("latency: FAIL saw %0d raw writes, %0d raw reads and %0d residual writes, expected %0d, %0d and %0d",
               raw_writes, reads, writes, RAW_WORDS, RAW_WORDS, RESIDUAL_WORDS);
      $finish;
    end
    if (unknown_data != 0) begin
      $display("latency: FAIL %0d residual writes carry unknown data", unknown_data);
      $finish;
    end
    if (order_errors != 0) begin
      $display("latency: FAIL %0d reads or writes out of order", order_errors);
      $finish;
    end

    worst = 0;
    worst_word = 0;
    best = WATCHDOG_CYCLES;
    for (int word = 0; word < RAW_WORDS; word++) begin
      latency = write_edge[2 * word + 1] - read_edge[word];
      if (write_edge[2 * word] < read_edge[word]) begin
        $display("latency: FAIL residual word %0d written before raw word %0d was read", 2 * word, word);
        $finish;
      end
      if (latency > worst) begin
        worst = latency;
        worst_word = word;
      end
      if (latency < best) best = latency;
    end
    $display("latency_cycles %0d", worst);
    $display("latency: PASS measured over %0d raw words, least %0d cycles, most %0d at raw word %0d (read at edge %0d)",
             RAW_WORDS, best, worst, worst_word, read_edge[worst_word]);
    $finish;
  end

endmodule
