// Block sequencing and buffer ownership. Block k fills raw buffer k mod 2, is cancelled into residual buffer
// k mod 2 and is then correlated from it, so one block can be cancelled while the one before is correlated. The
// residual window follows the last cancelled block unless the hold bit freezes it, and the canceller never starts
// on the held buffer.
module pic_block_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fill_done,
  input  logic        fill_buffer,
  output logic [1:0]  raw_free,

  input  logic        strong_closed,
  output logic        cancel_start,
  output logic        cancel_buffer,
  input  logic        cancel_done,

  output logic        corr_start,
  output logic        corr_buffer,
  input  logic        corr_done,

  input  logic        window_hold,
  output logic        window_buffer,
  output logic [15:0] window_block,
  output logic        window_valid,
  output logic [15:0] blocks_done
);

  logic [1:0]  raw_full;
  logic [1:0]  res_busy;
  logic        cancel_sel;
  logic        cancel_busy;
  logic [15:0] cancel_block;
  logic        corr_sel;
  logic        corr_busy;
  logic [1:0]  corr_pending;
  logic        last_buffer;
  logic [15:0] last_block;
  logic        last_valid;
  logic        start_ok;
  logic        held_clash;

  assign raw_free = ~raw_full;

  // The held buffer is kept from the canceller, so the unit stalls there until the hold is released.
  assign held_clash = window_hold & window_valid & (window_buffer == cancel_sel);
  assign start_ok = ~cancel_busy & ~cancel_start & raw_full[cancel_sel] & strong_closed & ~res_busy[cancel_sel] & ~held_clash;

  // raw buffers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_full <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (fill_done && fill_buffer == b[0]) begin
          raw_full[b] <= 1'b1;
        end else if (cancel_done && cancel_sel == b[0]) begin
          raw_full[b] <= 1'b0;
        end
      end
    end
  end

  // cancellation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_start <= 1'b0;
      cancel_busy <= 1'b0;
      cancel_sel <= 1'b0;
      cancel_block <= 16'd0;
    end else begin
      cancel_start <= start_ok;
      if (cancel_start) begin
        cancel_busy <= 1'b1;
      end
      if (cancel_done) begin
        cancel_busy <= 1'b0;
        cancel_sel <= ~cancel_sel;
        cancel_block <= cancel_block + 16'd1;
      end
    end
  end

  assign cancel_buffer = cancel_sel;

  // residual buffers, owned from the start of cancellation to the end of correlation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_busy <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (cancel_start && cancel_sel == b[0]) begin
          res_busy[b] <= 1'b1;
        end else if (corr_done && corr_sel == b[0]) begin
          res_busy[b] <= 1'b0;
        end
      end
    end
  end

  // correlation, in block order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_start <= 1'b0;
      corr_busy <= 1'b0;
      corr_sel <= 1'b0;
      corr_pending <= 2'd0;
    end else begin
      corr_start <= 1'b0;
      if (!corr_busy && !corr_start && corr_pending != 2'd0) begin
        corr_start <= 1'b1;
        corr_busy <= 1'b1;
      end
      if (corr_done) begin
        corr_busy <= 1'b0;
        corr_sel <= ~corr_sel;
      end
      if (cancel_done && !(corr_start)) begin
        corr_pending <= corr_pending + 2'd1;
      end else if (!cancel_done && corr_start) begin
        corr_pending <= corr_pending - 2'd1;
      end
    end
  end

  assign corr_buffer = corr_sel;

  // residual window and block count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_buffer <= 1'b0;
      last_block <= 16'd0;
      last_valid <= 1'b0;
      window_buffer <= 1'b0;
      window_block <= 16'd0;
      window_valid <= 1'b0;
      blocks_done <= 16'd0;
    end else begin
      if (cancel_done) begin
        last_buffer <= cancel_sel;
        last_block <= cancel_block;
        last_valid <= 1'b1;
        blocks_done <= blocks_done + 16'd1;
      end
      if (!window_hold) begin
        if (cancel_done) begin
          window_buffer <= cancel_sel;
          window_block <= cancel_block;
          window_valid <= 1'b1;
        end else begin
          window_buffer <= last_buffer;
          window_block <= last_block;
          window_valid <= last_valid;
        end
      end
    end
  end

  // checks
  a_cancel_not_on_corr: assert property (@(posedge clk) disable iff (!rst_n) (cancel_busy && corr_busy) |-> (cancel_sel != corr_sel));
  a_cancel_not_on_held: assert property (@(posedge clk) disable iff (!rst_n) (cancel_busy && window_hold && window_valid) |-> (cancel_sel != window_buffer));
  a_cancel_needs_raw: assert property (@(posedge clk) disable iff (!rst_n) cancel_busy |-> raw_full[cancel_sel]);
  a_pending_bound: assert property (@(posedge clk) disable iff (!rst_n) corr_pending != 2'd3);
  a_fill_into_free: assert property (@(posedge clk) disable iff (!rst_n) fill_done |-> !raw_full[fill_buffer]);

endmodule
