// Code phase accumulator that wraps at the code length.
// Both candidates, phase + rate and phase + rate - (length << 21), are added in
// parallel and the second is taken when it is not negative. The upper part of
// rate - (length << 21) is formed once at load, so the loop holds two adders
// and a multiplexer only.
module pic_code_nco (
  input  logic        clk,
  input  logic        load,
  input  logic        advance,
  input  logic [31:0] phase_in,
  input  logic [31:0] rate_in,
  input  logic [11:0] length_in,
  output logic [31:0] phase
);

  logic [31:0] rate;
  logic [12:0] rate_minus_length;
  logic [31:0] stepped;
  logic [33:0] wrapped;
  logic [31:0] phase_next;

  // Load-time constants
  always_ff @(posedge clk) begin
    if (load) begin
      rate <= rate_in;
      rate_minus_length <= {2'b00, rate_in[31:21]} - {1'b0, length_in};
    end
  end

  // Single-cycle loop: both sums, then select on the sign of the wrapped one
  assign stepped = phase + rate;
  assign wrapped = {2'b00, phase} + {rate_minus_length, rate[20:0]};
  assign phase_next = wrapped[33] ? stepped : wrapped[31:0];

  always_ff @(posedge clk) begin
    if (load) begin
      phase <= phase_in;
    end else if (advance) begin
      phase <= phase_next;
    end
  end

endmodule
