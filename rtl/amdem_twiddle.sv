// Quarter-wave twiddle table and selection of the Q14 twiddle for index k.
module amdem_twiddle (
    input  logic        clk,
    input  logic [6:0]  index,
    input  logic        inverse,
    output logic [15:0] twiddle_re,
    output logic [15:0] twiddle_im
);

  // QUARTER-WAVE TABLE
  // round(16384 sin(2 pi j / 256)) for j = 0..64, read as sine (j) and as
  // cosine (64 - j) so that neither lookup needs a subtractor.
  function automatic logic [14:0] quarter_sine(input logic [5:0] j);
    case (j)
      6'd0: quarter_sine = 15'd0;
      6'd1: quarter_sine = 15'd402;
      6'd2: quarter_sine = 15'd804;
      6'd3: quarter_sine = 15'd1205;
      6'd4: quarter_sine = 15'd1606;
      6'd5: quarter_sine = 15'd2006;
      6'd6: quarter_sine = 15'd2404;
      6'd7: quarter_sine = 15'd2801;
      6'd8: quarter_sine = 15'd3196;
      6'd9: quarter_sine = 15'd3590;
      6'd10: quarter_sine = 15'd3981;
      6'd11: quarter_sine = 15'd4370;
      6'd12: quarter_sine = 15'd4756;
      6'd13: quarter_sine = 15'd5139;
      6'd14: quarter_sine = 15'd5520;
      6'd15: quarter_sine = 15'd5897;
      6'd16: quarter_sine = 15'd6270;
      6'd17: quarter_sine = 15'd6639;
      6'd18: quarter_sine = 15'd7005;
      6'd19: quarter_sine = 15'd7366;
      6'd20: quarter_sine = 15'd7723;
      6'd21: quarter_sine = 15'd8076;
      6'd22: quarter_sine = 15'd8423;
      6'd23: quarter_sine = 15'd8765;
      6'd24: quarter_sine = 15'd9102;
      6'd25: quarter_sine = 15'd9434;
      6'd26: quarter_sine = 15'd9760;
      6'd27: quarter_sine = 15'd10080;
      6'd28: quarter_sine = 15'd10394;
      6'd29: quarter_sine = 15'd10702;
      6'd30: quarter_sine = 15'd11003;
      6'd31: quarter_sine = 15'd11297;
      6'd32: quarter_sine = 15'd11585;
      6'd33: quarter_sine = 15'd11866;
      6'd34: quarter_sine = 15'd12140;
      6'd35: quarter_sine = 15'd12406;
      6'd36: quarter_sine = 15'd12665;
      6'd37: quarter_sine = 15'd12916;
      6'd38: quarter_sine = 15'd13160;
      6'd39: quarter_sine = 15'd13395;
      6'd40: quarter_sine = 15'd13623;
      6'd41: quarter_sine = 15'd13842;
      6'd42: quarter_sine = 15'd14053;
      6'd43: quarter_sine = 15'd14256;
      6'd44: quarter_sine = 15'd14449;
      6'd45: quarter_sine = 15'd14635;
      6'd46: quarter_sine = 15'd14811;
      6'd47: quarter_sine = 15'd14978;
      6'd48: quarter_sine = 15'd15137;
      6'd49: quarter_sine = 15'd15286;
      6'd50: quarter_sine = 15'd15426;
      6'd51: quarter_sine = 15'd15557;
      6'd52: quarter_sine = 15'd15679;
      6'd53: quarter_sine = 15'd15791;
      6'd54: quarter_sine = 15'd15893;
      6'd55: quarter_sine = 15'd15986;
      6'd56: quarter_sine = 15'd16069;
      6'd57: quarter_sine = 15'd16143;
      6'd58: quarter_sine = 15'd16207;
      6'd59: quarter_sine = 15'd16261;
      6'd60: quarter_sine = 15'd16305;
      6'd61: quarter_sine = 15'd16340;
      6'd62: quarter_sine = 15'd16364;
      6'd63: quarter_sine = 15'd16379;
    endcase
  endfunction

  function automatic logic [14:0] quarter_cosine(input logic [5:0] j);
    case (j)
      6'd0: quarter_cosine = 15'd16384;
      6'd1: quarter_cosine = 15'd16379;
      6'd2: quarter_cosine = 15'd16364;
      6'd3: quarter_cosine = 15'd16340;
      6'd4: quarter_cosine = 15'd16305;
      6'd5: quarter_cosine = 15'd16261;
      6'd6: quarter_cosine = 15'd16207;
      6'd7: quarter_cosine = 15'd16143;
      6'd8: quarter_cosine = 15'd16069;
      6'd9: quarter_cosine = 15'd15986;
      6'd10: quarter_cosine = 15'd15893;
      6'd11: quarter_cosine = 15'd15791;
      6'd12: quarter_cosine = 15'd15679;
      6'd13: quarter_cosine = 15'd15557;
      6'd14: quarter_cosine = 15'd15426;
      6'd15: quarter_cosine = 15'd15286;
      6'd16: quarter_cosine = 15'd15137;
      6'd17: quarter_cosine = 15'd14978;
      6'd18: quarter_cosine = 15'd14811;
      6'd19: quarter_cosine = 15'd14635;
      6'd20: quarter_cosine = 15'd14449;
      6'd21: quarter_cosine = 15'd14256;
      6'd22: quarter_cosine = 15'd14053;
      6'd23: quarter_cosine = 15'd13842;
      6'd24: quarter_cosine = 15'd13623;
      6'd25: quarter_cosine = 15'd13395;
      6'd26: quarter_cosine = 15'd13160;
      6'd27: quarter_cosine = 15'd12916;
      6'd28: quarter_cosine = 15'd12665;
      6'd29: quarter_cosine = 15'd12406;
      6'd30: quarter_cosine = 15'd12140;
      6'd31: quarter_cosine = 15'd11866;
      6'd32: quarter_cosine = 15'd11585;
      6'd33: quarter_cosine = 15'd11297;
      6'd34: quarter_cosine = 15'd11003;
      6'd35: quarter_cosine = 15'd10702;
      6'd36: quarter_cosine = 15'd10394;
      6'd37: quarter_cosine = 15'd10080;
      6'd38: quarter_cosine = 15'd9760;
      6'd39: quarter_cosine = 15'd9434;
      6'd40: quarter_cosine = 15'd9102;
      6'd41: quarter_cosine = 15'd8765;
      6'd42: quarter_cosine = 15'd8423;
      6'd43: quarter_cosine = 15'd8076;
      6'd44: quarter_cosine = 15'd7723;
      6'd45: quarter_cosine = 15'd7366;
      6'd46: quarter_cosine = 15'd7005;
      6'd47: quarter_cosine = 15'd6639;
      6'd48: quarter_cosine = 15'd6270;
      6'd49: quarter_cosine = 15'd5897;
      6'd50: quarter_cosine = 15'd5520;
      6'd51: quarter_cosine = 15'd5139;
      6'd52: quarter_cosine = 15'd4756;
      6'd53: quarter_cosine = 15'd4370;
      6'd54: quarter_cosine = 15'd3981;
      6'd55: quarter_cosine = 15'd3590;
      6'd56: quarter_cosine = 15'd3196;
      6'd57: quarter_cosine = 15'd2801;
      6'd58: quarter_cosine = 15'd2404;
      6'd59: quarter_cosine = 15'd2006;
      6'd60: quarter_cosine = 15'd1606;
      6'd61: quarter_cosine = 15'd1205;
      6'd62: quarter_cosine = 15'd804;
      6'd63: quarter_cosine = 15'd402;
    endcase
  endfunction

  // SELECTION
  // In the second quadrant S[k] = Q[64 - r] and C[k] = -Q[r], with r = k - 64.
  logic [14:0] sine_value;
  logic [14:0] cosine_value;
  logic [15:0] sine;
  logic [15:0] cosine;

  assign sine_value = quarter_sine(index[5:0]);
  assign cosine_value = quarter_cosine(index[5:0]);

  assign sine = index[6] ? {1'b0, cosine_value} : {1'b0, sine_value};
  assign cosine = index[6] ? -{1'b0, sine_value} : {1'b0, cosine_value};

  // OUTPUT REGISTER
  // The forward twiddle is C - jS and the inverse one C + jS.
  always_ff @(posedge clk) begin
    twiddle_re <= cosine;
    twiddle_im <= inverse ? sine : -sine;
  end

endmodule
