// One weak-channel correlator: carrier and code NCOs, early, prompt and late
// code taps, and six accumulate-and-dump sums of the residual times the carrier.
// The code window holds the word of the late tap and the word after it, so the
// prompt and early taps, half a chip and one chip later, always fall inside it.
// Each mixed product is rounded and saturated to 14 bits, so the 24-bit sums
// cannot overflow over a block and the accumulate loop holds only its adder.
module pic_correlator_lane
  import pic_pkg::*;
#(
  parameter int LANE_ID = 0,
  parameter int LANE_BITS = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 load,
  input  logic                 enable_in,
  input  logic [31:0]          carrier_phase_in,
  input  logic [31:0]          carrier_freq_in,
  input  logic [3:0]           code_slot_in,
  input  logic [11:0]          code_length_in,
  input  logic [31:0]          code_phase_in,
  input  logic [31:0]          code_rate_in,
  input  logic                 advance,
  input  logic signed [7:0]    residual_i,
  input  logic signed [7:0]    residual_q,
  input  logic                 dump,
  input  logic                 fetch_grant,
  input  logic                 code_valid,
  input  logic [LANE_BITS-1:0] code_lane,
  input  logic [63:0]          code_word,
  output logic                 active,
  output logic                 ready,
  output logic                 fetch_req,
  output logic [8:0]           fetch_addr,
  output logic [143:0]         dump_data
);

  logic lane_clk;
  logic active_next;
  logic [11:0] length_minus_one;

  // Block enable and clock gate
  assign active_next = load ? enable_in : active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= active_next;
    end
  end

  pic_clock_gate u_clock_gate (
    .clk(clk),
    .enable(active | load),
    .scan_en(scan_en),
    .gated_clk(lane_clk)
  );

  // NCOs, the code NCO on the late tap
  logic [31:0] carrier_phase;
  logic [31:0] code_phase;

  pic_carrier_nco u_carrier_nco (
    .clk(lane_clk),
    .load(load),
    .advance(advance),
    .phase_in(carrier_phase_in),
    .freq_in(carrier_freq_in),
    .phase(carrier_phase)
  );

  pic_code_nco u_code_nco (
    .clk(lane_clk),
    .load(load),
    .advance(advance),
    .phase_in(code_phase_in),
    .rate_in(code_rate_in),
    .length_in(code_length_in),
    .phase(code_phase)
  );

  // Record constants
  logic [3:0] slot;
  logic [4:0] last_word;
  logic [10:0] last_chip;
  logic [12:0] negative_length;

  assign length_minus_one = code_length_in - 12'd1;

  always_ff @(posedge lane_clk) begin
    if (load) begin
      slot <= code_slot_in;
      last_word <= length_minus_one[10:6];
      last_chip <= length_minus_one[10:0];
      negative_length <= 13'd0 - {1'b0, code_length_in};
    end
  end

  // Code window on the late tap
  logic [4:0] current_index;
  logic [4:0] next_index;
  logic [63:0] current_word;
  logic [63:0] next_word;
  logic current_valid;
  logic next_valid;

  pic_code_window #(
    .LANE_ID(LANE_ID),
    .LANE_BITS(LANE_BITS)
  ) u_window (
    .clk(clk),
    .lane_clk(lane_clk),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .load(load),
    .enable_in(enable_in),
    .active(active),
    .code_slot_in(code_slot_in),
    .start_word_in(code_phase_in[31:27]),
    .slot(slot),
    .last_word(last_word),
    .phase_word(code_phase[31:27]),
    .fetch_grant(fetch_grant),
    .code_valid(code_valid),
    .code_lane(code_lane),
    .code_word(code_word),
    .ready(ready),
    .fetch_req(fetch_req),
    .fetch_addr(fetch_addr),
    .current_index(current_index),
    .next_index(next_index),
    .current_word(current_word),
    .next_word(next_word),
    .current_valid(current_valid),
    .next_valid(next_valid)
  );

  // Tap chip indices: prompt wraps like the NCO, early one chip after late
  logic [31:0] prompt_stepped;
  logic [33:0] prompt_wrapped;
  logic [10:0] late_chip;

  assign late_chip = code_phase[31:21];
  assign prompt_stepped = code_phase + 32'h0010_0000;
  assign prompt_wrapped = {2'b00, code_phase} + {negative_length, 1'b1, 20'd0};

  // Stage 1: sine, cosine, residual and tap indices
  logic signed [7:0] sine;
  logic signed [7:0] cosine;
  logic signed [7:0] residual_i_1;
  logic signed [7:0] residual_q_1;
  logic [10:0] early_1;
  logic [10:0] prompt_1;
  logic [10:0] late_1;
  logic valid_1;

  pic_sincos u_sincos (
    .clk(lane_clk),
    .index(carrier_phase[31:24]),
    .sin_out(sine),
    .cos_out(cosine)
  );

  always_ff @(posedge lane_clk) begin
    residual_i_1 <= residual_i;
    residual_q_1 <= residual_q;
    late_1 <= late_chip;
    prompt_1 <= prompt_wrapped[33] ? prompt_stepped[31:21] : prompt_wrapped[31:21];
    early_1 <= (late_chip == last_chip) ? 11'd0 : late_chip + 11'd1;
  end

  // Stage 2: tap chips and the four mixing products
  logic [2:0] chips_2;
  logic signed [15:0] product_ic;
  logic signed [15:0] product_qs;
  logic signed [15:0] product_qc;
  logic signed [15:0] product_is;
  logic valid_2;

  function automatic logic window_chip(input logic [10:0] chip_index, input logic [4:0] index_current,
                                       input logic [63:0] word_current, input logic [63:0] word_next);
    if (chip_index[10:6] == index_current) begin
      window_chip = word_current[chip_index[5:0]];
    end else begin
      window_chip = word_next[chip_index[5:0]];
    end
  endfunction

  always_ff @(posedge lane_clk) begin
    chips_2[0] <= window_chip(early_1, current_index, current_word, next_word);
    chips_2[1] <= window_chip(prompt_1, current_index, current_word, next_word);
    chips_2[2] <= window_chip(late_1, current_index, current_word, next_word);
    product_ic <= residual_i_1 * cosine;
    product_qs <= residual_q_1 * sine;
    product_qc <= residual_q_1 * cosine;
    product_is <= residual_i_1 * sine;
  end

  // Stage 3: mixed I and Q
  logic [2:0] chips_3;
  logic signed [16:0] mixed_i;
  logic signed [16:0] mixed_q;
  logic valid_3;

  always_ff @(posedge lane_clk) begin
    chips_3 <= chips_2;
    mixed_i <= 17'(product_ic) + 17'(product_qs);
    mixed_q <= 17'(product_qc) - 17'(product_is);
  end

  // Stage 4: round to 14 bits and saturate symmetrically
  logic [17:0] mixed_i_half;
  logic [17:0] mixed_q_half;
  logic [2:0] chips_4;
  logic signed [13:0] rounded_i;
  logic signed [13:0] rounded_q;
  logic valid_4;

  function automatic logic signed [13:0] saturate14(input logic [17:0] value);
    logic signed [16:0] halved;
    halved = value[17:1];
    if (halved > 17'sd8191) begin
      saturate14 = 14'sd8191;
    end else if (halved < -17'sd8191) begin
      saturate14 = -14'sd8191;
    end else begin
      saturate14 = halved[13:0];
    end
  endfunction

  assign mixed_i_half = {mixed_i[16], mixed_i} + 18'd1;
  assign mixed_q_half = {mixed_q[16], mixed_q} + 18'd1;

  always_ff @(posedge lane_clk) begin
    chips_4 <= chips_3;
    rounded_i <= saturate14(mixed_i_half);
    rounded_q <= saturate14(mixed_q_half);
  end

  // Stage 5: tap signs, zero for a sample that was not advanced
  logic signed [13:0] tap_i [3];
  logic signed [13:0] tap_q [3];

  always_ff @(posedge lane_clk) begin
    for (int t = 0; t < 3; t++) begin
      if (!valid_4 || load) begin
        tap_i[t] <= 14'sd0;
        tap_q[t] <= 14'sd0;
      end else if (chips_4[t]) begin
        tap_i[t] <= -rounded_i;
        tap_q[t] <= -rounded_q;
      end else begin
        tap_i[t] <= rounded_i;
        tap_q[t] <= rounded_q;
      end
    end
  end

  // Sample valid pipeline
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else if (load) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= advance;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  // Stage 6: single-cycle accumulate loops, cleared at load
  logic [23:0] sum_i [3];
  logic [23:0] sum_q [3];

  always_ff @(posedge lane_clk) begin
    for (int t = 0; t < 3; t++) begin
      if (load) begin
        sum_i[t] <= 24'd0;
        sum_q[t] <= 24'd0;
      end else begin
        sum_i[t] <= sum_i[t] + 24'(tap_i[t]);
        sum_q[t] <= sum_q[t] + 24'(tap_q[t]);
      end
    end
  end

  // Dump registers on the free-running clock
  always_ff @(posedge clk) begin
    if (dump) begin
      dump_data <= {sum_q[2], sum_i[2], sum_q[1], sum_i[1], sum_q[0], sum_i[0]};
    end
  end

  // Every advanced sample takes its three chips from loaded words
  function automatic logic word_loaded(input logic [4:0] chip_word, input logic [4:0] index_current, input logic valid_current,
                                       input logic [4:0] index_next, input logic valid_next);
    word_loaded = ((chip_word == index_current) & valid_current) | ((chip_word == index_next) & valid_next);
  endfunction

  logic taps_loaded;

  assign taps_loaded = word_loaded(early_1[10:6], current_index, current_valid, next_index, next_valid)
                     & word_loaded(prompt_1[10:6], current_index, current_valid, next_index, next_valid)
                     & word_loaded(late_1[10:6], current_index, current_valid, next_index, next_valid);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(active & valid_1) | taps_loaded);

endmodule
