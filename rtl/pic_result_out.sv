// Result link. After each pass the sums of the channels that had a record are read from the correlator lanes'
// dump registers, early, prompt and late for each channel in order, into a two-entry queue ahead of the output
// register. acc_ready goes only to the output register's hold multiplexer and to a plain capture flop, so the
// queue learns one cycle late whether its offered entry was loaded and offers the entry behind it meanwhile.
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
  logic        more;
  logic        step;
  logic        push;

  assign dump_empty = ~busy;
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
      end else if (step) begin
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

  // Queue in front of the output register. The entry offered in a cycle is the front, or the skid entry when
  // the front was loaded at the last edge. The offered entry becomes the front at the next edge, which drops the
  // loaded one.
  logic        front_valid;
  logic [53:0] front_data;
  logic        skid_valid;
  logic [53:0] skid_data;
  logic        ready_seen;
  logic        shown;
  logic        offered;
  logic        taken;
  logic        offer_valid;
  logic [53:0] offer_data;
  logic        kept_skid;

  assign taken = (ready_seen | ~shown) & offered;
  assign offer_valid = taken ? skid_valid : front_valid;
  assign offer_data = taken ? skid_data : front_data;

  assign kept_skid = ~taken & skid_valid;
  assign step = more & ~kept_skid;
  assign push = step & lane_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_seen <= 1'b0;
      shown <= 1'b0;
      offered <= 1'b0;
    end else begin
      ready_seen <= acc_ready;
      shown <= acc_valid;
      offered <= offer_valid;
      if (offer_valid) begin
        front_valid <= 1'b1;
        skid_valid <= kept_skid | push;
      end else begin
        front_valid <= push;
        skid_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offer_valid) begin
      front_data <= offer_data;
      skid_data <= kept_skid ? skid_data : item;
    end else begin
      front_data <= item;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= acc_ready ? offer_valid : (acc_valid | offer_valid);
    end
  end

  always_ff @(posedge clk) begin
    acc_data <= acc_ready ? offer_data : (acc_valid ? acc_data : offer_data);
  end

  // checks
  a_post_when_empty: assert property (@(posedge clk) disable iff (!rst_n) dump_post |-> !busy);
  a_hold_until_taken: assert property (@(posedge clk) disable iff (!rst_n) (acc_valid && !acc_ready) |=> (acc_valid && $stable(acc_data)));
  a_queue_in_order: assert property (@(posedge clk) disable iff (!rst_n) skid_valid |-> front_valid);
  a_offer_is_front: assert property (@(posedge clk) disable iff (!rst_n) (offered && !taken) |-> front_valid);

endmodule
