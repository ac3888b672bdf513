// Carrier phase accumulator, one step per advance
module pic_carrier_nco (
  input  logic        clk,
  input  logic        load,
  input  logic        advance,
  input  logic [31:0] phase_in,
  input  logic [31:0] freq_in,
  output logic [31:0] phase
);

  logic [31:0] freq;

  always_ff @(posedge clk) begin
    if (load) begin
      freq <= freq_in;
    end
  end

  // Single-cycle loop: phase register, adder, phase register
  always_ff @(posedge clk) begin
    if (load) begin
      phase <= phase_in;
    end else if (advance) begin
      phase <= phase + freq;
    end
  end

endmodule
