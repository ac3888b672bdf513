// Register-port reads of both code memories while the lanes fetch from them.
// The interface gives lane fetches priority, so a register access waits for a
// cycle without one and must still return the word as stored. The bench loads
// slot 0 of both memories, runs two blocks with every replica lane and all
// twelve weak channels on slot 0 at the highest code rate, and reads code
// words back to back through both blocks, checking each against what was
// written. The data check is made at the ports; the count of reads that met a
// lane fetch is taken from the code readers, so that the run is seen to
// exercise the wait.
`timescale 1ns / 1ps

module code_wait_tb;

  // The compute clock's period, from +period_ns= (default pic's 115 MHz)
  real clk_period_ns = 8.6957;
  initial void'($value$plusargs("period_ns=%f", clk_period_ns));
  localparam real CFG_PERIOD_NS = 20.0;
  localparam int RAW_WORDS = 256;
  localparam int BLOCKS = 8;
  localparam int WEAK_CHANNELS = 12;
  localparam int RESULTS = BLOCKS * WEAK_CHANNELS * 3;
  localparam int CODE_WORDS = 32;
  localparam int MIN_WAITED = 4;
  localparam int WATCHDOG_CYCLES = 100000;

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

  always #(clk_period_ns / 2.0) clk = ~clk;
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

  // The word that the bench stores at a register address of a code memory
  function automatic logic [31:0] pattern(input logic [11:0] address);
    return {address, 4'ha, ~address[7:0], 8'h5c} ^ {address[3:0], 28'h0};
  endfunction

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

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge cfg_clk);
    reg_we = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    do @(negedge cfg_clk); while (reg_ack !== 1'b1);
    data = reg_rdata;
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

  // One set: every replica lane and every weak channel on slot 0, 2,048
  // chips, at the highest code rate (2^20 - 1), each at its own code phase
  localparam logic [31:0] RATE = 32'h000F_FFFF;
  task automatic send_set(input int block);
    for (int lane = 0; lane < dut.REPLICA_LANES; lane++) begin
      send_estimate({2'd1, 2'd0, 4'(lane), 4'd0, 4'd0, 4'd0, 12'd2048, 24'd0, 8'd60});
      send_estimate({32'h0100_0000 * (lane + 1), 32'h0345_6789 * (lane + 3)});
      send_estimate({RATE, 11'(97 * lane + 31 * block), 21'h0A_5A5A});
    end
    for (int channel = 0; channel < WEAK_CHANNELS; channel++) begin
      send_estimate({2'd2, 2'd0, 4'(channel), 4'd0, 4'd0, 4'd0, 12'd2048, 32'd0});
      send_estimate({32'h0080_0000 * (channel + 1), 32'h0111_1111 * (channel + 2)});
      send_estimate({RATE, 11'(151 * channel + 17 * block), 21'h13_3333});
    end
    send_estimate(64'd0);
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

  // Result beats, and the host requests that found a lane fetch waiting in
  // their first cycle (the code readers' arbitration, read by reference)
  int results = 0;
  int cycles = 0;
  int waited_rep = 0;
  int waited_cor = 0;
  logic rep_req_last = 1'b0;
  logic cor_req_last = 1'b0;
  always @(posedge clk) begin
    cycles++;
    if (acc_valid === 1'b1) results++;
    if (dut.u_code_rep_rd.host_req === 1'b1 && rep_req_last !== 1'b1 && dut.u_code_rep_rd.lane_pick === 1'b1)
      waited_rep++;
    if (dut.u_code_cor_rd.host_req === 1'b1 && cor_req_last !== 1'b1 && dut.u_code_cor_rd.lane_pick === 1'b1)
      waited_cor++;
    rep_req_last <= dut.u_code_rep_rd.host_req;
    cor_req_last <= dut.u_code_cor_rd.host_req;
  end

  logic [11:0] address_base [2] = '{12'h400, 12'h800};
  int reads = 0;
  int wrong = 0;
  bit done = 1'b0;

  initial begin
    logic [31:0] data;
    logic [11:0] address;
    repeat (10) @(posedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (10) @(posedge cfg_clk);

    // Both memories' slot 0, low half before high half of each word
    foreach (address_base[m]) begin
      for (int half = 0; half < 2 * CODE_WORDS; half++) begin
        address = address_base[m] + 12'(half);
        reg_write(address, pattern(address));
      end
    end
    reg_write(12'h002, 32'h0000_0040);
    reg_write(12'h003, 32'h0000_000f);

    fork
      begin
        for (int block = 0; block < BLOCKS; block++) send_set(block);
      end
      begin
        for (int block = 0; block < BLOCKS; block++) send_samples();
      end
      begin
        // Reads back to back, both memories in turn, every half of slot 0
        while (!done) begin
          address = address_base[reads % 2] + 12'((reads / 2) % (2 * CODE_WORDS));
          reg_read(address, data);
          if (data !== pattern(address)) begin
            wrong++;
            if (wrong <= 10)
              $display("code_wait: read %0d of 0x%03h returned 0x%08h, stored 0x%08h (clk cycle %0d)",
                       reads, address, data, pattern(address), cycles);
          end
          reads++;
        end
      end
      begin
        while (results < RESULTS && cycles < WATCHDOG_CYCLES) @(posedge clk);
        repeat (50) @(posedge clk);
        done = 1'b1;
      end
    join

    if (results != RESULTS) begin
      $display("code_wait: FAIL %0d result beats in %0d cycles, expected %0d", results, cycles, RESULTS);
    end else if (wrong != 0) begin
      $display("code_wait: FAIL %0d of %0d code reads returned another word than the one stored", wrong, reads);
    end else if (waited_rep < MIN_WAITED || waited_cor < MIN_WAITED) begin
      $display("code_wait: FAIL only %0d reads of CODE_REP and %0d of CODE_COR met a lane fetch, fewer than %0d",
               waited_rep, waited_cor, MIN_WAITED);
    end else begin
      $display("code_wait: PASS %0d code reads over %0d blocks (%0d result beats) returned their stored words; %0d of CODE_REP and %0d of CODE_COR met a lane fetch in their first cycle",
               reads, BLOCKS, results, waited_rep, waited_cor);
    end
    $finish;
  end

endmodule
