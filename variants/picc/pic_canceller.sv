// Cancellation of one block. After the lanes have loaded their code windows, the canceller steps them once per
// cycle for 1,024 samples and reads the raw buffer one word every four cycles, timed so that each raw sample meets
// the weighted replica sum for the same sample. The residual pairs are written to the residual buffer through one
// spare register stage, which also holds the input flops of both residual buffers and merges in the reads. The
// sample path's stages and the buffers' input flops sit behind clock gates that open only for a sample or an access.
module pic_canceller
  import pic_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             cancel_start,
  input  logic             cancel_buffer,
  output logic             cancel_done,

  input  logic [7:0]       weight_in,
  output logic [7:0]       weight,

  input  logic [LANES-1:0] lane_ready,
  output logic             advance,

  output logic             raw_read_valid,
  output logic             raw_read_buffer,
  output logic [7:0]       raw_read_addr,
  input  logic [31:0]      raw0_dout,
  input  logic [31:0]      raw1_dout,

  input  logic signed [9:0] cancel_i,
  input  logic signed [9:0] cancel_q,

  input  logic             res_read_valid,
  input  logic             res_read_buffer,
  input  logic [8:0]       res_read_addr,

  output logic             res0_men,
  output logic             res0_wen,
  output logic             res0_ren,
  output logic [8:0]       res0_addr,
  output logic [31:0]      res0_din,
  output logic             res1_men,
  output logic             res1_wen,
  output logic             res1_ren,
  output logic [8:0]       res1_addr,
  output logic [31:0]      res1_din
);

  // The read request register runs this many cycles after the matching advance, so that sample n leaves the
  // select stage in the cycle in which the combiner shows sample n.
  localparam int READ_LEAD = LANE_LATENCY + COMBINER_LATENCY - 4;
  localparam int SAMPLES = 1024;

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    WAIT_LANES,
    RUN
  } state_t;

  state_t      state;
  logic        buffer_sel;
  logic [11:0] step;
  logic [11:0] read_step;
  logic        last_write;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      buffer_sel <= 1'b0;
      step <= 12'd0;
      cancel_done <= 1'b0;
    end else begin
      cancel_done <= last_write;
      case (state)
        IDLE: begin
          if (cancel_start) begin
            state <= SETTLE;
            buffer_sel <= cancel_buffer;
          end
        end
        SETTLE: begin
          state <= WAIT_LANES;
        end
        WAIT_LANES: begin
          step <= 12'd0;
          if (&lane_ready) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (step != 12'hfff) begin
            step <= step + 12'd1;
          end
          if (cancel_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (cancel_start) begin
      weight <= weight_in;
    end
  end

  assign advance = (state == RUN) && (step < 12'(SAMPLES));

  // raw reads, one word every four samples
  assign read_step = step - 12'(READ_LEAD - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_read_valid <= 1'b0;
    end else begin
      raw_read_valid <= (state == RUN) && (step >= 12'(READ_LEAD - 1)) && (read_step < 12'(SAMPLES)) && (read_step[1:0] == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    raw_read_buffer <= buffer_sel;
    raw_read_addr <= read_step[9:2];
  end

  // Read data is in the wrapper register three cycles after the request register and stays there for four.
  logic [2:0]  read_delay;
  logic        word_first;
  logic        word_more;
  logic [1:0]  word_part;
  logic [31:0] raw_word;

  assign word_first = read_delay[2];
  assign raw_word = buffer_sel ? raw1_dout : raw0_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= 3'd0;
      word_more <= 1'b0;
      word_part <= 2'd0;
    end else begin
      read_delay <= {read_delay[1:0], raw_read_valid};
      if (word_first) begin
        word_more <= 1'b1;
        word_part <= 2'd1;
      end else if (word_more) begin
        word_part <= word_part + 2'd1;
        if (word_part == 2'd3) begin
          word_more <= 1'b0;
        end
      end
    end
  end

  // sample select
  logic             select_valid;
  logic [9:0]       select_index;
  logic signed [3:0] select_i;
  logic signed [3:0] select_q;
  logic [1:0]       part;
  logic [7:0]       raw_sample;

  assign part = word_first ? 2'd0 : word_part;
  assign raw_sample = raw_word[8 * part +: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_index <= 10'd0;
    end else begin
      select_valid <= word_first | word_more;
      if (state == SETTLE) begin
        select_index <= 10'd0;
      end else if (select_valid) begin
        select_index <= select_index + 10'd1;
      end
    end
  end

  logic select_clk;

  pic_clock_gate u_gate_select (
    .clk(clk),
    .enable(word_first | word_more),
    .scan_en(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_i <= raw_sample[3:0];
    select_q <= raw_sample[7:4];
  end

  // subtract
  logic              diff_valid;
  logic [9:0]        diff_index;
  logic signed [10:0] diff_i;
  logic signed [10:0] diff_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= select_valid;
    end
  end

  logic diff_clk;

  pic_clock_gate u_gate_diff (
    .clk(clk),
    .enable(select_valid),
    .scan_en(scan_en),
    .gated_clk(diff_clk)
  );

  always_ff @(posedge diff_clk) begin
    diff_index <= select_index;
    diff_i <= 11'(16 * select_i) - 11'(cancel_i);
    diff_q <= 11'(16 * select_q) - 11'(cancel_q);
  end

  // saturate
  function automatic logic [7:0] saturate8(input logic signed [10:0] value);
    if (value > 11'sd127) begin
      return 8'h7f;
    end else if (value < -11'sd128) begin
      return 8'h80;
    end else begin
      return value[7:0];
    end
  endfunction

  logic       sat_valid;
  logic [9:0] sat_index;
  logic [7:0] sat_i;
  logic [7:0] sat_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_valid <= 1'b0;
    end else begin
      sat_valid <= diff_valid;
    end
  end

  logic sat_clk;

  pic_clock_gate u_gate_sat (
    .clk(clk),
    .enable(diff_valid),
    .scan_en(scan_en),
    .gated_clk(sat_clk)
  );

  always_ff @(posedge sat_clk) begin
    sat_index <= diff_index;
    sat_i <= saturate8(diff_i);
    sat_q <= saturate8(diff_q);
  end

  // pack pairs on the odd sample
  logic [15:0] even_pair;
  logic        pack_valid;
  logic [8:0]  pack_addr;
  logic [31:0] pack_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= sat_valid & sat_index[0];
    end
  end

  logic pair_clk;
  logic pack_clk;

  pic_clock_gate u_gate_pair (
    .clk(clk),
    .enable(sat_valid & !sat_index[0]),
    .scan_en(scan_en),
    .gated_clk(pair_clk)
  );

  pic_clock_gate u_gate_pack (
    .clk(clk),
    .enable(sat_valid & sat_index[0]),
    .scan_en(scan_en),
    .gated_clk(pack_clk)
  );

  always_ff @(posedge pair_clk) begin
    even_pair <= {sat_q, sat_i};
  end

  always_ff @(posedge pack_clk) begin
    pack_addr <= sat_index[9:1];
    pack_word <= {sat_q, sat_i, even_pair};
  end

  // Spare register stage on the long route to the residual buffers. It also holds the buffers' input flops, so
  // the write latency is ten cycles from the raw read with one cycle left of the limit.
  logic own0;
  logic own1;
  logic write0;
  logic write1;
  logic read0;
  logic read1;

  assign own0 = (state != IDLE) && !buffer_sel;
  assign own1 = (state != IDLE) && buffer_sel;
  assign write0 = own0 & pack_valid;
  assign write1 = own1 & pack_valid;
  assign read0 = !own0 & res_read_valid & !res_read_buffer;
  assign read1 = !own1 & res_read_valid & res_read_buffer;

  // Macro enables are cleared at the clock edge, so that a reset never moves them just after one. The clear comes
  // from a local flop that the reset sets, which keeps the reset tree off their data path.
  logic macro_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_clear <= 1'b1;
    end else begin
      macro_clear <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (macro_clear) begin
      res0_men <= 1'b0;
      res0_wen <= 1'b0;
      res0_ren <= 1'b0;
      res1_men <= 1'b0;
      res1_wen <= 1'b0;
      res1_ren <= 1'b0;
    end else begin
      res0_men <= write0 | read0;
      res0_wen <= write0;
      res0_ren <= read0;
      res1_men <= write1 | read1;
      res1_wen <= write1;
      res1_ren <= read1;
    end
  end

  // A buffer's address flops take a value only for its next access, and its data flops only for its next write.
  logic memory0_clk;
  logic memory1_clk;
  logic data0_clk;
  logic data1_clk;

  pic_clock_gate u_gate_memory0 (
    .clk(clk),
    .enable(write0 | read0),
    .scan_en(scan_en),
    .gated_clk(memory0_clk)
  );

  pic_clock_gate u_gate_memory1 (
    .clk(clk),
    .enable(write1 | read1),
    .scan_en(scan_en),
    .gated_clk(memory1_clk)
  );

  pic_clock_gate u_gate_data0 (
    .clk(clk),
    .enable(write0),
    .scan_en(scan_en),
    .gated_clk(data0_clk)
  );

  pic_clock_gate u_gate_data1 (
    .clk(clk),
    .enable(write1),
    .scan_en(scan_en),
    .gated_clk(data1_clk)
  );

  always_ff @(posedge memory0_clk) begin
    res0_addr <= own0 ? pack_addr : res_read_addr;
  end

  always_ff @(posedge memory1_clk) begin
    res1_addr <= own1 ? pack_addr : res_read_addr;
  end

  always_ff @(posedge data0_clk) begin
    res0_din <= pack_word;
  end

  always_ff @(posedge data1_clk) begin
    res1_din <= pack_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_write <= 1'b0;
    end else begin
      last_write <= pack_valid && (pack_addr == 9'd511);
    end
  end

  // checks
  logic [9:0] write_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= 10'd0;
    end else if (cancel_start) begin
      write_count <= 10'd0;
    end else if (pack_valid) begin
      write_count <= write_count + 10'd1;
    end
  end

  a_read_lead: assert property (@(posedge clk) READ_LEAD >= 1);
  a_pack_only_running: assert property (@(posedge clk) disable iff (!rst_n) pack_valid |-> state == RUN);
  a_all_words_written: assert property (@(posedge clk) disable iff (!rst_n) cancel_done |-> write_count == 10'd512);
  a_select_matches_advance: assert property (@(posedge clk) disable iff (!rst_n) (select_valid && state == RUN) |-> 12'(select_index) + 12'(LANE_LATENCY + COMBINER_LATENCY) == step);
  a_pairs_in_order: assert property (@(posedge clk) disable iff (!rst_n) pack_valid |-> pack_addr == write_count[8:0]);
  a_start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) cancel_start |-> state == IDLE);
  a_read_not_dropped: assert property (@(posedge clk) disable iff (!rst_n) res_read_valid |-> (res_read_buffer ? !own1 : !own0));

endmodule
