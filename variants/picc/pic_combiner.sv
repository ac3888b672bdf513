// Sum of the replica lanes, scaled by the partial-cancellation weight.
// Each lane is masked with its block enable, so an idle or gated lane adds
// exactly zero whatever its registers hold. The tree is padded to eight lanes
// and split over three stages, and the weight multiply has its own stage
// before the round and saturate to 10 bits. Each stage's clock gate opens only
// in the cycle that a sample enters it, four to eight cycles after its advance.
module pic_combiner #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   advance,
  input  logic [LANES-1:0]       lane_active,
  input  logic [LANES*17-1:0]    replica_i,
  input  logic [LANES*17-1:0]    replica_q,
  input  logic [7:0]             weight,
  output logic signed [9:0]      cancel_i,
  output logic signed [9:0]      cancel_q
);

  // Sample valids, advance delayed by 1 to 8 cycles
  logic [8:1] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 8'd0;
    end else begin
      step <= {step[7:1], advance};
    end
  end

  // Clock gates
  logic [5:1] stage_clk;

  pic_clock_gate u_gate_stage1 (
    .clk(clk),
    .enable(step[4]),
    .scan_en(scan_en),
    .gated_clk(stage_clk[1])
  );

  pic_clock_gate u_gate_stage2 (
    .clk(clk),
    .enable(step[5]),
    .scan_en(scan_en),
    .gated_clk(stage_clk[2])
  );

  pic_clock_gate u_gate_stage3 (
    .clk(clk),
    .enable(step[6]),
    .scan_en(scan_en),
    .gated_clk(stage_clk[3])
  );

  pic_clock_gate u_gate_stage4 (
    .clk(clk),
    .enable(step[7]),
    .scan_en(scan_en),
    .gated_clk(stage_clk[4])
  );

  pic_clock_gate u_gate_stage5 (
    .clk(clk),
    .enable(step[8]),
    .scan_en(scan_en),
    .gated_clk(stage_clk[5])
  );

  // Lane masks
  logic [16:0] masked_i [8];
  logic [16:0] masked_q [8];

  for (genvar lane = 0; lane < 8; lane++) begin : gen_mask
    if (lane < LANES) begin : gen_used
      assign masked_i[lane] = lane_active[lane] ? replica_i[17*lane +: 17] : 17'd0;
      assign masked_q[lane] = lane_active[lane] ? replica_q[17*lane +: 17] : 17'd0;
    end else begin : gen_unused
      assign masked_i[lane] = 17'd0;
      assign masked_q[lane] = 17'd0;
    end
  end

  // Stage 1: pairs
  logic [17:0] pair_i [4];
  logic [17:0] pair_q [4];

  always_ff @(posedge stage_clk[1]) begin
    for (int k = 0; k < 4; k++) begin
      pair_i[k] <= {masked_i[2*k][16], masked_i[2*k]} + {masked_i[2*k+1][16], masked_i[2*k+1]};
      pair_q[k] <= {masked_q[2*k][16], masked_q[2*k]} + {masked_q[2*k+1][16], masked_q[2*k+1]};
    end
  end

  // Stage 2: quads
  logic [18:0] quad_i [2];
  logic [18:0] quad_q [2];

  always_ff @(posedge stage_clk[2]) begin
    for (int k = 0; k < 2; k++) begin
      quad_i[k] <= {pair_i[2*k][17], pair_i[2*k]} + {pair_i[2*k+1][17], pair_i[2*k+1]};
      quad_q[k] <= {pair_q[2*k][17], pair_q[2*k]} + {pair_q[2*k+1][17], pair_q[2*k+1]};
    end
  end

  // Stage 3: lane sum
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;

  always_ff @(posedge stage_clk[3]) begin
    sum_i <= {quad_i[0][18], quad_i[0]} + {quad_i[1][18], quad_i[1]};
    sum_q <= {quad_q[0][18], quad_q[0]} + {quad_q[1][18], quad_q[1]};
  end

  // Stage 4: weight multiply
  logic signed [8:0] weight_signed;
  logic signed [27:0] scaled_i;
  logic signed [27:0] scaled_q;

  assign weight_signed = {1'b0, weight};

  always_ff @(posedge stage_clk[4]) begin
    scaled_i <= sum_i * weight_signed;
    scaled_q <= sum_q * weight_signed;
  end

  // Stage 5: add half, drop 16 bits, saturate to 10 bits
  function automatic logic signed [9:0] round_saturate(input logic [27:0] value);
    logic [27:0] biased;
    logic signed [11:0] shifted;
    biased = value + 28'h000_8000;
    shifted = biased[27:16];
    if (shifted > 12'sd511) begin
      round_saturate = 10'sd511;
    end else if (shifted < -12'sd512) begin
      round_saturate = -10'sd512;
    end else begin
      round_saturate = shifted[9:0];
    end
  endfunction

  always_ff @(posedge stage_clk[5]) begin
    cancel_i <= round_saturate(scaled_i);
    cancel_q <= round_saturate(scaled_q);
  end

endmodule
