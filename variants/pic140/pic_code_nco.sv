// Code phase accumulator for the 140 MHz grade, wrapping at the code length.
// The stepped sum phase + rate and the wrapped sum phase + rate - (length << 21)
// share their low 21 bits, so one Brent-Kung prefix adder forms those bits and
// the carry into bit 21. The upper bits of both sums are added beside it in two
// blocks each, with the carry into the second block looked ahead from the low
// carry, and the wrapped sum's sign picks one. The load-time difference
// rate - length takes a prefix adder too. It steps exactly as the 115 MHz
// accumulator does.
module pic_code_nco (
  input  logic        clk,
  input  logic        load,
  input  logic        advance,
  input  logic [31:0] phase_in,
  input  logic [31:0] rate_in,
  input  logic [11:0] length_in,
  output logic [31:0] phase
);

  localparam int LOW = 0;
  localparam int DIFFERENCE = 1;

  logic [31:0] rate;
  logic [12:0] rate_minus_length;

  // Prefix operands: the low bits of phase + rate, and rate - length as
  // rate + ~length + 1, the carry in entering as an extra bit 0 that generates
  logic [31:0] operand_a [2];
  logic [31:0] operand_b [2];

  assign operand_a[LOW] = {11'd0, phase[20:0]};
  assign operand_b[LOW] = {11'd0, rate[20:0]};
  assign operand_a[DIFFERENCE] = {18'd0, 2'b00, rate_in[31:21], 1'b1};
  assign operand_b[DIFFERENCE] = {18'd0, ~{1'b0, length_in}, 1'b1};

  // Brent-Kung trees, five levels up and four down, level 0 from the bits.
  // Groups that reach bit 0 never need their propagate term, so it passes
  // through unused. Synthesis folds an unkept tree back into a carry chain
  // wherever its own estimate shows slack, and that estimate is looser than
  // the layout, so each node's generate term is kept up to the last carry
  // that a sum reads (bit 20 of the low tree, bit 12 of the difference's).
  // A kept term that nothing reads would leave its driver idle.
  logic [31:0] generated [2][10];
  logic [31:0] propagated [2][10];

  for (genvar tree = 0; tree < 2; tree++) begin : gen_tree
    localparam int LAST = tree == LOW ? 20 : 12;

    assign generated[tree][0] = operand_a[tree] & operand_b[tree];
    assign propagated[tree][0] = operand_a[tree] ^ operand_b[tree];

    for (genvar step = 0; step < 9; step++) begin : gen_level
      localparam int SPAN = step < 5 ? 1 << step : 1 << (8 - step);
      for (genvar i = 0; i < 32; i++) begin : gen_bit
        localparam bit UP = step < 5 && (i + 1) % (2 * SPAN) == 0;
        localparam bit DOWN = step >= 5 && (i + 1) % (2 * SPAN) == SPAN && i >= 2 * SPAN;
        if (UP || DOWN) begin : gen_node
          if (i <= LAST) begin : gen_kept
            (* keep *) logic node_generate;
            assign node_generate = generated[tree][step][i] | (propagated[tree][step][i] & generated[tree][step][i - SPAN]);
            assign generated[tree][step + 1][i] = node_generate;
          end else begin : gen_free
            assign generated[tree][step + 1][i] = generated[tree][step][i]
                                                | (propagated[tree][step][i] & generated[tree][step][i - SPAN]);
          end
          if (UP && i >= 2 * SPAN) begin : gen_group
            assign propagated[tree][step + 1][i] = propagated[tree][step][i] & propagated[tree][step][i - SPAN];
          end else begin : gen_unused
            assign propagated[tree][step + 1][i] = propagated[tree][step][i];
          end
        end else begin : gen_pass
          assign generated[tree][step + 1][i] = generated[tree][step][i];
          assign propagated[tree][step + 1][i] = propagated[tree][step][i];
        end
      end
    end
  end

  // Load-time constants
  always_ff @(posedge clk) begin
    if (load) begin
      rate <= rate_in;
      rate_minus_length <= propagated[DIFFERENCE][0][13:1] ^ generated[DIFFERENCE][9][12:0];
    end
  end

  // Shared low bits and the carry into bit 21
  logic [20:0] low_sum;
  logic low_carry;

  assign low_sum = propagated[LOW][0][20:0] ^ {generated[LOW][9][19:0], 1'b0};
  assign low_carry = generated[LOW][9][20];

  // Upper bits of both sums: bits 21 to 27 from the low carry, the rest from a
  // carry looked ahead over bits 21 to 27. The block terms are kept, so that
  // synthesis cannot take that carry from the first block's chain instead.
  logic [7:0] stepped_block;
  logic [6:0] stepped_low;
  logic [3:0] stepped_high;
  logic [7:0] wrapped_block;
  logic [6:0] wrapped_low;
  logic [5:0] wrapped_high;
  (* keep *) logic stepped_generate;
  (* keep *) logic stepped_propagate;
  (* keep *) logic stepped_carry;
  (* keep *) logic wrapped_generate;
  (* keep *) logic wrapped_propagate;
  (* keep *) logic wrapped_carry;

  assign stepped_block = {1'b0, phase[27:21]} + {1'b0, rate[27:21]};
  assign stepped_generate = stepped_block[7];
  assign stepped_propagate = &(phase[27:21] ^ rate[27:21]);
  assign stepped_carry = stepped_generate | (stepped_propagate & low_carry);
  assign stepped_low = phase[27:21] + rate[27:21] + {6'd0, low_carry};
  assign stepped_high = phase[31:28] + rate[31:28] + {3'd0, stepped_carry};

  assign wrapped_block = {1'b0, phase[27:21]} + {1'b0, rate_minus_length[6:0]};
  assign wrapped_generate = wrapped_block[7];
  assign wrapped_propagate = &(phase[27:21] ^ rate_minus_length[6:0]);
  assign wrapped_carry = wrapped_generate | (wrapped_propagate & low_carry);
  assign wrapped_low = phase[27:21] + rate_minus_length[6:0] + {6'd0, low_carry};
  assign wrapped_high = {2'b00, phase[31:28]} + rate_minus_length[12:7] + {5'd0, wrapped_carry};

  // Single-cycle loop: both sums, then select on the sign of the wrapped one
  logic [31:0] phase_next;

  assign phase_next = {wrapped_high[5] ? {stepped_high, stepped_low} : {wrapped_high[3:0], wrapped_low}, low_sum};

  always_ff @(posedge clk) begin
    if (load) begin
      phase <= phase_in;
    end else if (advance) begin
      phase <= phase_next;
    end
  end

endmodule
