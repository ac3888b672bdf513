// Scan shift of every chain at once, in shift mode at 50 ns
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD_NS = 50.0;

  // Clocks start high, so the first event is a falling edge
  logic clk = 1'b1;
  logic cfg_clk = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire smp_ready;
  wire est_ready;
  wire [53:0] acc_data;
  wire acc_valid;
  wire reg_ack;
  wire [31:0] reg_rdata;

  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;
  always #(SHIFT_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;

  // Shift mode: resets inactive, the synchronizers bypassed
  pic dut (
    .clk(clk),
    .rst_n(1'b1),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b1),
    .smp_data(32'd0),
    .smp_valid(1'b0),
    .smp_ready(smp_ready),
    .est_data(64'd0),
    .est_valid(1'b0),
    .est_ready(est_ready),
    .acc_data(acc_data),
    .acc_valid(acc_valid),
    .acc_ready(1'b0),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 0011 repeated, with a run of five ones and one of five zeros every 64
  // bits, so that a chain one or more flops off cannot match
  function automatic bit pattern(input int position);
    int phase;
    phase = position % 64;
    if (phase >= 20 && phase < 25) return 1'b1;
    if (phase >= 40 && phase < 45) return 1'b0;
    return position[1];
  endfunction

  // Each chain gets its own offset into the pattern, so that chains that are
  // swapped or shorted together do not match either
  function automatic bit chain_bit(input int chain, input int position);
    return pattern(position + 13 * chain);
  endfunction

  int longest;
  int errors [CHAINS];
  int compared [CHAINS];

  initial begin
    int failed;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
      errors[chain] = 0;
      compared[chain] = 0;
    end

    for (int step = 0; step < longest + PATTERN_BITS; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = step - LENGTH[chain];
        if (position >= 0 && position < PATTERN_BITS) begin
          compared[chain]++;
          if (scan_out[chain] !== (chain_bit(chain, position) ^ INVERTED[chain])) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("scan_shift: chain %0d bit %0d out %b, expected %b", chain, position, scan_out[chain],
                       chain_bit(chain, position) ^ INVERTED[chain]);
            end
          end
        end
        scan_in[chain] = chain_bit(chain, step);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d: %0d of %0d bits wrong", chain, LENGTH[chain], errors[chain],
               compared[chain]);
      if (errors[chain] != 0 || compared[chain] != PATTERN_BITS) failed++;
    end
    if (failed == 0) begin
      $display("scan_shift: PASS %0d chains each passed %0d bits", CHAINS, PATTERN_BITS);
    end else begin
      $display("scan_shift: FAIL %0d of %0d chains did not pass the pattern", failed, CHAINS);
    end
    $finish;
  end

endmodule
