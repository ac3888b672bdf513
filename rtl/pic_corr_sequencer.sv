// Correlation of one block in four passes of three channels. Each pass loads part W of the weak staging into the
// correlator lanes, waits for their code windows, reads the residual buffer one word every other cycle and feeds
// the lanes one sample a cycle. At the end of a pass the sums are copied to the dump registers once the result
// queue has emptied them, and register window reads use the cycles that the correlator leaves free.
module pic_corr_sequencer
  import pic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        corr_start,
  input  logic        corr_buffer,
  output logic        corr_done,

  output logic        weak_load,
  output logic [1:0]  weak_pass,
  input  logic [2:0]  weak_valid,
  input  logic [2:0]  lane_ready,
  input  logic [2:0]  lane_active,

  output logic        advance,
  output logic [7:0]  residual_i,
  output logic [7:0]  residual_q,

  output logic        dump,
  output logic        dump_post,
  output logic [1:0]  dump_pass,
  output logic [2:0]  dump_mask,
  input  logic        dump_empty,

  output logic        res_read_valid,
  output logic        res_read_buffer,
  output logic [8:0]  res_read_addr,
  input  logic [31:0] res0_dout,
  input  logic [31:0] res1_dout,

  input  logic        window_start,
  input  logic [8:0]  window_addr,
  input  logic        window_buffer,
  output logic        window_done,
  output logic [31:0] window_rdata
);

  // The last read request is six cycles ahead of its second advance, and the sums hold that advance
  // CORR_LATENCY cycles later. The drain ends two cycles before the earliest dump.
  localparam int READ_TO_LAST_ADVANCE = 6;
  localparam int DRAIN_CYCLES = READ_TO_LAST_ADVANCE + CORR_LATENCY - 3;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SETTLE,
    WAIT_LANES,
    RUN,
    DRAIN,
    DUMP_WAIT,
    DUMP
  } state_t;

  state_t     state;
  logic       buffer_sel;
  logic [9:0] read_count;
  logic       slot;
  logic [4:0] drain;
  logic       corr_issue;
  logic       window_issue;
  logic       window_pending;

  assign corr_issue = (state == RUN) && !slot && (read_count != 10'd512);
  assign window_issue = window_pending && !corr_issue;

  // passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      buffer_sel <= 1'b0;
      weak_pass <= 2'd0;
      weak_load <= 1'b0;
      read_count <= 10'd0;
      slot <= 1'b0;
      drain <= 5'd0;
      dump <= 1'b0;
      dump_post <= 1'b0;
      dump_pass <= 2'd0;
      dump_mask <= 3'd0;
      corr_done <= 1'b0;
    end else begin
      weak_load <= 1'b0;
      dump <= 1'b0;
      dump_post <= 1'b0;
      corr_done <= 1'b0;
      case (state)
        IDLE: begin
          if (corr_start) begin
            state <= LOAD;
            buffer_sel <= corr_buffer;
            weak_pass <= 2'd0;
            weak_load <= 1'b1;
          end
        end
        LOAD: begin
          // lanes take their records and enables at the end of this cycle
          state <= SETTLE;
          dump_mask <= weak_valid;
        end
        SETTLE: begin
          state <= WAIT_LANES;
        end
        WAIT_LANES: begin
          read_count <= 10'd0;
          slot <= 1'b0;
          if (&lane_ready) begin
            state <= RUN;
          end
        end
        RUN: begin
          slot <= ~slot;
          drain <= 5'd0;
          if (corr_issue) begin
            read_count <= read_count + 10'd1;
          end
          if (read_count == 10'd512) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          drain <= drain + 5'd1;
          if (drain == 5'(DRAIN_CYCLES - 1)) begin
            state <= DUMP_WAIT;
          end
        end
        DUMP_WAIT: begin
          if (dump_empty) begin
            state <= DUMP;
            dump <= 1'b1;
            dump_post <= 1'b1;
            dump_pass <= weak_pass;
          end
        end
        DUMP: begin
          if (weak_pass == 2'd3) begin
            state <= IDLE;
            corr_done <= 1'b1;
          end else begin
            state <= LOAD;
            weak_pass <= weak_pass + 2'd1;
            weak_load <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // residual reads, correlator first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_read_valid <= 1'b0;
      window_pending <= 1'b0;
    end else begin
      res_read_valid <= corr_issue | window_issue;
      if (window_start) begin
        window_pending <= 1'b1;
      end else if (window_issue) begin
        window_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    res_read_buffer <= corr_issue ? buffer_sel : window_buffer;
    res_read_addr <= corr_issue ? read_count[8:0] : window_addr;
  end

  // Read data is in the wrapper register three cycles after the read register and holds only one cycle, because a
  // window read may follow on the same buffer.
  logic [3:0]  corr_delay;
  logic [3:0]  window_delay;
  logic        window_read_buffer;
  logic        corr_word_here;
  logic [31:0] corr_word;
  logic [15:0] odd_sample;
  logic        second;

  assign corr_word_here = corr_delay[3];
  assign corr_word = buffer_sel ? res1_dout : res0_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_delay <= 4'd0;
      window_delay <= 4'd0;
      advance <= 1'b0;
      second <= 1'b0;
      window_done <= 1'b0;
    end else begin
      corr_delay <= {corr_delay[2:0], corr_issue};
      window_delay <= {window_delay[2:0], window_issue};
      advance <= corr_word_here | second;
      second <= corr_word_here;
      window_done <= window_delay[3];
    end
  end

  always_ff @(posedge clk) begin
    if (window_issue) begin
      window_read_buffer <= window_buffer;
    end
    if (corr_word_here) begin
      residual_i <= corr_word[7:0];
      residual_q <= corr_word[15:8];
      odd_sample <= corr_word[31:16];
    end else begin
      residual_i <= odd_sample[7:0];
      residual_q <= odd_sample[15:8];
    end
    if (window_delay[3]) begin
      window_rdata <= window_read_buffer ? res1_dout : res0_dout;
    end
  end

  // checks
  logic [10:0] advance_count;
  logic [3:0]  since_advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_advance <= 4'hf;
    end else if (advance) begin
      since_advance <= 4'd0;
    end else if (since_advance != 4'hf) begin
      since_advance <= since_advance + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_count <= 11'd0;
    end else if (weak_load) begin
      advance_count <= 11'd0;
    end else if (advance) begin
      advance_count <= advance_count + 11'd1;
    end
  end

  a_dump_after_pass: assert property (@(posedge clk) disable iff (!rst_n) dump |-> advance_count == 11'd1024);
  a_dump_into_empty: assert property (@(posedge clk) disable iff (!rst_n) dump |-> $past(dump_empty));
  a_dump_after_latency: assert property (@(posedge clk) disable iff (!rst_n) dump |-> !advance && since_advance >= 4'(CORR_LATENCY - 1));
  a_lanes_as_staged: assert property (@(posedge clk) disable iff (!rst_n) (state == RUN) |-> lane_active == dump_mask);
  a_corr_every_other: assert property (@(posedge clk) disable iff (!rst_n) corr_issue |=> !corr_issue);
  a_one_window_read: assert property (@(posedge clk) disable iff (!rst_n) window_start |-> !window_pending && window_delay == 4'd0);
  a_start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) corr_start |-> state == IDLE);

endmodule
