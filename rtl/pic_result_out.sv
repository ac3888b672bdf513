// Result link. After each pass the sums of the channels that had a record are read from the correlator lanes'
// dump registers, early, prompt and late for each channel in order, through a prefetch register into the output
// register. acc_ready only enables those two registers, so that a transfer is never repeated or withdrawn.
module pic_result_out (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         dump_post,
  input  logic [1:0]   dump_pass,
  input  logic [2:0]   dump_mask,
  input  logic [431:0] dump_data,
  output logic         dump_empty,

  output logic [53:0]  acc_data,
  output logic         acc_valid,
  input  logic         acc_ready
);

  logic        busy;
  logic [1:0]  pass;
  logic [2:0]  mask;
  logic [1:0]  lane;
  logic [1:0]  tap;
  logic        next_valid;
  logic [53:0] next_data;
  logic        load_out;
  logic        fill_next;
  logic        more;

  assign dump_empty = ~busy;
  assign load_out = ~acc_valid | acc_ready;
  assign fill_next = ~next_valid | load_out;
  assign more = busy & (lane != 2'd3);

  // one result: channel and tap tag, Q sum, I sum
  logic [143:0] lane_sums;
  logic         lane_valid;
  logic [47:0]  tap_sums;
  logic [3:0]   channel;
  logic [53:0]  item;

  always_comb begin
    case (lane)
      2'd0: lane_sums = dump_data[143:0];
      2'd1: lane_sums = dump_data[287:144];
      default: lane_sums = dump_data[431:288];
    endcase
    case (lane)
      2'd0: lane_valid = mask[0];
      2'd1: lane_valid = mask[1];
      2'd2: lane_valid = mask[2];
      default: lane_valid = 1'b0;
    endcase
    case (tap)
      2'd0: tap_sums = lane_sums[47:0];
      2'd1: tap_sums = lane_sums[95:48];
      default: tap_sums = lane_sums[143:96];
    endcase
  end

  assign channel = 4'(3 * pass) + 4'(lane);
  assign item = {channel, tap, tap_sums[47:24], tap_sums[23:0]};

  // walk the nine sums of the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pass <= 2'd0;
      mask <= 3'd0;
      lane <= 2'd0;
      tap <= 2'd0;
    end else begin
      if (dump_post) begin
        busy <= 1'b1;
        pass <= dump_pass;
        mask <= dump_mask;
        lane <= 2'd0;
        tap <= 2'd0;
      end else if (more && fill_next) begin
        if (tap == 2'd2 || !lane_valid) begin
          tap <= 2'd0;
          lane <= lane + 2'd1;
          if (lane == 2'd2) begin
            busy <= 1'b0;
          end
        end else begin
          tap <= tap + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      if (fill_next) begin
        next_valid <= more & lane_valid;
      end
      if (load_out) begin
        acc_valid <= next_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_next) begin
      next_data <= item;
    end
    if (load_out) begin
      acc_data <= next_data;
    end
  end

  // checks
  a_post_when_empty: assert property (@(posedge clk) disable iff (!rst_n) dump_post |-> !busy);
  a_hold_until_taken: assert property (@(posedge clk) disable iff (!rst_n) (acc_valid && !acc_ready) |=> (acc_valid && $stable(acc_data)));

endmodule
