// Both resets at their minimum length from an unknown start, then release
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 8.6957;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam real RESET_MIN_NS = 120.0;
  localparam real RESET_START_NS = 103.3;
  localparam int CYCLES_AFTER = 50;
  localparam logic [11:0] ADDR_STATUS = 12'h003;
  localparam logic [31:0] STATUS_AFTER_RESET = 32'h0000_0004;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  wire smp_ready;
  wire est_ready;
  wire [53:0] acc_data;
  wire acc_valid;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;

  // Inputs idle: no transfer offered, the result sink ready, test pins off
  pic dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .smp_data(32'd0),
    .smp_valid(1'b0),
    .smp_ready(smp_ready),
    .est_data(64'd0),
    .est_valid(1'b0),
    .est_ready(est_ready),
    .acc_data(acc_data),
    .acc_valid(acc_valid),
    .acc_ready(1'b1),
    .reg_req(reg_req),
    .reg_we(1'b0),
    .reg_addr(ADDR_STATUS),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  int samples = 0;
  int unknown = 0;
  bit watching = 1'b0;
  logic [11:0] ever_unknown = '0;
  string names[12] = '{"smp_ready", "est_ready", "acc_valid", "reg_ack", "scan_out[7]", "scan_out[6]",
                       "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};

  task automatic look(input string when);
    logic [11:0] outputs;
    outputs = {smp_ready, est_ready, acc_valid, reg_ack, scan_out};
    samples++;
    if ($isunknown(outputs)) begin
      unknown++;
      for (int i = 0; i < 12; i++) begin
        if ($isunknown(outputs[11 - i])) ever_unknown[11 - i] = 1'b1;
      end
      if (unknown <= 20) begin
        $display("reset_x: at %0.3f ns (%s) smp_ready=%b est_ready=%b acc_valid=%b reg_ack=%b scan_out=%b",
                 $realtime, when, smp_ready, est_ready, acc_valid, reg_ack, scan_out);
      end
    end
  endtask

  always @(negedge clk) begin
    if (watching) look("clk");
  end

  always @(negedge cfg_clk) begin
    if (watching) look("cfg_clk");
  end

  initial begin
    #(RESET_START_NS);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(RESET_MIN_NS - 0.01);
    watching = 1'b1;
    look("end of minimum reset");
    #0.01;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (CYCLES_AFTER) @(posedge cfg_clk);
    @(negedge cfg_clk);
    watching = 1'b0;

    // STATUS read after reset: every bit known, CODE_LOST alone set
    reg_req = 1'b1;
    fork
      wait (reg_ack === 1'b1);
      repeat (200) @(posedge cfg_clk);
    join_any
    disable fork;
    if (reg_ack !== 1'b1) begin
      $display("reset_x: FAIL the STATUS read after reset was not acknowledged");
      $finish;
    end
    @(negedge cfg_clk);
    if (reg_rdata !== STATUS_AFTER_RESET) begin
      $display("reset_x: FAIL STATUS read 0x%08h after reset, not 0x%08h", reg_rdata, STATUS_AFTER_RESET);
      $finish;
    end
    reg_req = 1'b0;

    if (unknown == 0) begin
      $display("reset_x: PASS control outputs known at all %0d samples from %0.1f ns of reset to %0d cycles after release, STATUS 0x%08h",
               samples, RESET_MIN_NS, CYCLES_AFTER, STATUS_AFTER_RESET);
    end else begin
      string which;
      which = "";
      for (int i = 0; i < 12; i++) begin
        if (ever_unknown[11 - i]) which = {which, " ", names[i]};
      end
      $display("reset_x: FAIL %0d of %0d samples had an unknown control output:%s", unknown, samples, which);
    end
    $finish;
  end

endmodule
