// Carrier phase accumulator for the 140 MHz grade, one step per advance.
// The phase add is a Brent-Kung prefix adder written out as generate and
// propagate terms, five levels up and four down, so the loop from the phase
// register back to itself holds nine carry levels instead of a 32-bit carry
// chain. It steps exactly as the 115 MHz accumulator does.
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

  // Brent-Kung tree, level 0 from the bits. Groups that reach bit 0 never
  // need their propagate term, so it passes through unused. Synthesis folds an
  // unkept tree back into a carry chain wherever its own estimate shows slack,
  // and that estimate is looser than the layout, so each node's generate term
  // is kept. Bit 31's carry out is unused and stays free, since a kept term
  // that nothing reads would leave its driver idle.
  logic [31:0] generated [10];
  logic [31:0] propagated [10];

  assign generated[0] = phase & freq;
  assign propagated[0] = phase ^ freq;

  for (genvar step = 0; step < 9; step++) begin : gen_level
    localparam int SPAN = step < 5 ? 1 << step : 1 << (8 - step);
    for (genvar i = 0; i < 32; i++) begin : gen_bit
      localparam bit UP = step < 5 && (i + 1) % (2 * SPAN) == 0;
      localparam bit DOWN = step >= 5 && (i + 1) % (2 * SPAN) == SPAN && i >= 2 * SPAN;
      if (UP || DOWN) begin : gen_node
        if (i < 31) begin : gen_kept
          (* keep *) logic node_generate;
          assign node_generate = generated[step][i] | (propagated[step][i] & generated[step][i - SPAN]);
          assign generated[step + 1][i] = node_generate;
        end else begin : gen_free
          assign generated[step + 1][i] = generated[step][i] | (propagated[step][i] & generated[step][i - SPAN]);
        end
        if (UP && i >= 2 * SPAN) begin : gen_group
          assign propagated[step + 1][i] = propagated[step][i] & propagated[step][i - SPAN];
        end else begin : gen_unused
          assign propagated[step + 1][i] = propagated[step][i];
        end
      end else begin : gen_pass
        assign generated[step + 1][i] = generated[step][i];
        assign propagated[step + 1][i] = propagated[step][i];
      end
    end
  end

  // Single-cycle loop: phase register, prefix adder, phase register
  logic [31:0] phase_sum;

  assign phase_sum = propagated[0] ^ {generated[9][30:0], 1'b0};

  always_ff @(posedge clk) begin
    if (load) begin
      phase <= phase_in;
    end else if (advance) begin
      phase <= phase_sum;
    end
  end

endmodule
