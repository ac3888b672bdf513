// One strong-satellite replica: carrier and code NCOs, sine and cosine, code
// chip and amplitude multiply, one sample per advance. The chip comes from a
// two-word code window on the code phase, which fetches the following word when
// the phase enters the second word. The rate limit leaves that fetch at least
// 60 cycles to arrive. Each pipeline stage has its own clock gate, opened by the
// advance that its sample came from, so an idle lane and an idle stage take no
// clock edges.
module pic_replica_lane
  import pic_pkg::*;
#(
  parameter int LANE_ID = 0,
  parameter int LANE_BITS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 load,
  input  logic                 enable_in,
  input  logic [7:0]           amplitude_in,
  input  logic [31:0]          carrier_phase_in,
  input  logic [31:0]          carrier_freq_in,
  input  logic [3:0]           code_slot_in,
  input  logic [11:0]          code_length_in,
  input  logic [31:0]          code_phase_in,
  input  logic [31:0]          code_rate_in,
  input  logic                 advance,
  input  logic                 fetch_grant,
  input  logic                 code_valid,
  input  logic [LANE_BITS-1:0] code_lane,
  input  logic [63:0]          code_word,
  output logic                 active,
  output logic                 ready,
  output logic                 fetch_req,
  output logic [8:0]           fetch_addr,
  output logic signed [16:0]   replica_i,
  output logic signed [16:0]   replica_q
);

  logic nco_clk;
  logic active_next;
  logic [11:0] length_minus_one;

  // Block enable
  assign active_next = load ? enable_in : active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= active_next;
    end
  end

  // Stage valids, one per sample in flight
  logic [3:0] step;
  logic [3:1] step_delayed;

  assign step[0] = active & advance;
  assign step[3:1] = step_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_delayed <= 3'd0;
    end else begin
      step_delayed <= step[2:0];
    end
  end

  // Clock gates
  logic [4:1] stage_clk;

  pic_clock_gate u_gate_nco (
    .clk(clk),
    .enable(load | step[0]),
    .scan_en(scan_en),
    .gated_clk(nco_clk)
  );

  pic_clock_gate u_gate_stage1 (
    .clk(clk),
    .enable(step[0]),
    .scan_en(scan_en),
    .gated_clk(stage_clk[1])
  );

  pic_clock_gate u_gate_stage2 (
    .clk(clk),
    .enable(step[1]),
    .scan_en(scan_en),
    .gated_clk(stage_clk[2])
  );

  pic_clock_gate u_gate_stage3 (
    .clk(clk),
    .enable(step[2]),
    .scan_en(scan_en),
    .gated_clk(stage_clk[3])
  );

  pic_clock_gate u_gate_stage4 (
    .clk(clk),
    .enable(step[3]),
    .scan_en(scan_en),
    .gated_clk(stage_clk[4])
  );

  // NCOs
  logic [31:0] carrier_phase;
  logic [31:0] code_phase;

  pic_carrier_nco u_carrier_nco (
    .clk(nco_clk),
    .load(load),
    .advance(advance),
    .phase_in(carrier_phase_in),
    .freq_in(carrier_freq_in),
    .phase(carrier_phase)
  );

  pic_code_nco u_code_nco (
    .clk(nco_clk),
    .load(load),
    .advance(advance),
    .phase_in(code_phase_in),
    .rate_in(code_rate_in),
    .length_in(code_length_in),
    .phase(code_phase)
  );

  // Record constants
  logic [7:0] amplitude;
  logic [3:0] slot;
  logic [4:0] last_word;

  assign length_minus_one = code_length_in - 12'd1;

  always_ff @(posedge nco_clk) begin
    if (load) begin
      amplitude <= amplitude_in;
      slot <= code_slot_in;
      last_word <= length_minus_one[10:6];
    end
  end

  // Code window
  logic [4:0] phase_word;
  logic [4:0] current_index;
  logic [4:0] next_index;
  logic [63:0] current_word;
  logic [63:0] next_word;
  logic current_valid;
  logic next_valid;

  assign phase_word = code_phase[31:27];

  pic_code_window #(
    .LANE_ID(LANE_ID),
    .LANE_BITS(LANE_BITS)
  ) u_window (
    .clk(clk),
    .lane_clk(clk),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .load(load),
    .enable_in(enable_in),
    .active(active),
    .code_slot_in(code_slot_in),
    .start_word_in(code_phase_in[31:27]),
    .slot(slot),
    .last_word(last_word),
    .phase_word(phase_word),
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

  // Stage 1: sine, cosine and code chip
  logic signed [7:0] sine;
  logic signed [7:0] cosine;
  logic chip;

  pic_sincos u_sincos (
    .clk(stage_clk[1]),
    .index(carrier_phase[31:24]),
    .sin_out(sine),
    .cos_out(cosine)
  );

  always_ff @(posedge stage_clk[1]) begin
    if (phase_word == current_index) begin
      chip <= current_word[code_phase[26:21]];
    end else begin
      chip <= next_word[code_phase[26:21]];
    end
  end

  // Stage 2: chip applied to the table values, exact because they stay within +-127
  logic signed [7:0] cosine_signed;
  logic signed [7:0] sine_signed;

  always_ff @(posedge stage_clk[2]) begin
    cosine_signed <= chip ? -cosine : cosine;
    sine_signed <= chip ? -sine : sine;
  end

  // Stage 3: amplitude multiply in two 4-bit halves
  logic signed [4:0] amplitude_high;
  logic signed [4:0] amplitude_low;
  logic signed [12:0] partial_i_high;
  logic signed [12:0] partial_i_low;
  logic signed [12:0] partial_q_high;
  logic signed [12:0] partial_q_low;

  assign amplitude_high = {1'b0, amplitude[7:4]};
  assign amplitude_low = {1'b0, amplitude[3:0]};

  always_ff @(posedge stage_clk[3]) begin
    partial_i_high <= amplitude_high * cosine_signed;
    partial_i_low <= amplitude_low * cosine_signed;
    partial_q_high <= amplitude_high * sine_signed;
    partial_q_low <= amplitude_low * sine_signed;
  end

  // Stage 4: replica output
  always_ff @(posedge stage_clk[4]) begin
    replica_i <= {partial_i_high[12:0], 4'b0000} + {{4{partial_i_low[12]}}, partial_i_low};
    replica_q <= {partial_q_high[12:0], 4'b0000} + {{4{partial_q_low[12]}}, partial_q_low};
  end

  // Every advanced sample takes its chip from a loaded word
  assert property (@(posedge clk) disable iff (!rst_n)
    !(active & advance) | ((phase_word == current_index) & current_valid) | ((phase_word == next_index) & next_valid));

endmodule
