// Registered sine and cosine from one quarter-wave table
module pic_sincos (
  input  logic              clk,
  input  logic [7:0]        index,
  output logic signed [7:0] sin_out,
  output logic signed [7:0] cos_out
);

  // Q[k] = round(127 * sin(2 * pi * (k + 0.5) / 256)), k = 0 to 63
  function automatic logic [7:0] quarter(input logic [5:0] k);
    case (k)
      6'd0: quarter = 8'd2;
      6'd1: quarter = 8'd5;
      6'd2: quarter = 8'd8;
      6'd3: quarter = 8'd11;
      6'd4: quarter = 8'd14;
      6'd5: quarter = 8'd17;
      6'd6: quarter = 8'd20;
      6'd7: quarter = 8'd23;
      6'd8: quarter = 8'd26;
      6'd9: quarter = 8'd29;
      6'd10: quarter = 8'd32;
      6'd11: quarter = 8'd35;
      6'd12: quarter = 8'd38;
      6'd13: quarter = 8'd41;
      6'd14: quarter = 8'd44;
      6'd15: quarter = 8'd47;
      6'd16: quarter = 8'd50;
      6'd17: quarter = 8'd53;
      6'd18: quarter = 8'd56;
      6'd19: quarter = 8'd58;
      6'd20: quarter = 8'd61;
      6'd21: quarter = 8'd64;
      6'd22: quarter = 8'd67;
      6'd23: quarter = 8'd69;
      6'd24: quarter = 8'd72;
      6'd25: quarter = 8'd74;
      6'd26: quarter = 8'd77;
      6'd27: quarter = 8'd79;
      6'd28: quarter = 8'd82;
      6'd29: quarter = 8'd84;
      6'd30: quarter = 8'd86;
      6'd31: quarter = 8'd89;
      6'd32: quarter = 8'd91;
      6'd33: quarter = 8'd93;
      6'd34: quarter = 8'd95;
      6'd35: quarter = 8'd97;
      6'd36: quarter = 8'd99;
      6'd37: quarter = 8'd101;
      6'd38: quarter = 8'd103;
      6'd39: quarter = 8'd105;
      6'd40: quarter = 8'd106;
      6'd41: quarter = 8'd108;
      6'd42: quarter = 8'd110;
      6'd43: quarter = 8'd111;
      6'd44: quarter = 8'd113;
      6'd45: quarter = 8'd114;
      6'd46: quarter = 8'd115;
      6'd47: quarter = 8'd117;
      6'd48: quarter = 8'd118;
      6'd49: quarter = 8'd119;
      6'd50: quarter = 8'd120;
      6'd51: quarter = 8'd121;
      6'd52: quarter = 8'd122;
      6'd53: quarter = 8'd123;
      6'd54: quarter = 8'd124;
      6'd55: quarter = 8'd124;
      6'd56: quarter = 8'd125;
      6'd57: quarter = 8'd125;
      6'd58: quarter = 8'd126;
      6'd59: quarter = 8'd126;
      6'd60: quarter = 8'd127;
      6'd61: quarter = 8'd127;
      6'd62: quarter = 8'd127;
      6'd63: quarter = 8'd127;
    endcase
  endfunction

  function automatic logic [7:0] sine(input logic [7:0] i);
    logic [5:0] k;
    logic [7:0] magnitude;
    k = i[6] ? ~i[5:0] : i[5:0];
    magnitude = quarter(k);
    sine = i[7] ? -magnitude : magnitude;
  endfunction

  logic [7:0] cos_index;

  assign cos_index = index + 8'd64;

  always_ff @(posedge clk) begin
    sin_out <= sine(index);
    cos_out <= sine(cos_index);
  end

endmodule
