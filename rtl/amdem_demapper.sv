// Decisions and max-log LLRs with CSI and blanked-fraction weights, one axis a cycle.
module amdem_demapper (
    input  logic        clk,
    input  logic [8:0]  blanked,
    input  logic [4:0]  z_shift,
    input  logic [4:0]  llr_shift,
    input  logic [7:0]  noise_code,           // stage 4
    input  logic        carrier_lead,         // stage 10, a carrier or pair is here
    input  logic [29:0] combined_real,        // stage 10
    input  logic [29:0] combined_imag,
    input  logic [24:0] combined_power,
    input  logic        decide_tertiary,      // stage 12
    input  logic        decide_secondary,
    output logic [3:0]  decision_real,        // sign and level, stage 15
    output logic [3:0]  decision_imag,
    input  logic        pack_tertiary,        // stage 17
    input  logic        pack_secondary,
    input  logic        pack_zero,
    output logic [35:0] beat_data             // stage 17, not registered
);

  // HELPERS
  function automatic logic [4:0] limit_shift(input logic [5:0] value);
    return (value > 6'd17) ? 5'd17 : value[4:0];
  endfunction

  function automatic logic [7:0] reciprocal(input logic [3:0] fraction);
    case (fraction)
      4'd0:    return 8'd128;
      4'd1:    return 8'd120;
      4'd2:    return 8'd114;
      4'd3:    return 8'd108;
      4'd4:    return 8'd102;
      4'd5:    return 8'd98;
      4'd6:    return 8'd93;
      4'd7:    return 8'd89;
      4'd8:    return 8'd85;
      4'd9:    return 8'd82;
      4'd10:   return 8'd79;
      4'd11:   return 8'd76;
      4'd12:   return 8'd73;
      4'd13:   return 8'd71;
      4'd14:   return 8'd68;
      default: return 8'd66;
    endcase
  endfunction

  function automatic logic signed [19:0] normalize(input logic signed [29:0] value,
                                                   input logic [4:0] amount);
    logic signed [31:0] shifted;
    shifted = ((32'(value) <<< 1) >>> amount) + 32'sd1;
    shifted = shifted >>> 1;
    if (shifted > 32'sd524287) begin
      return 20'sh7FFFF;
    end
    if (shifted < -32'sd524288) begin
      return 20'sh80000;
    end
    return shifted[19:0];
  endfunction

  function automatic logic [2:0] level(input logic [19:0] magnitude, input logic [20:0] q2,
                                       input logic [20:0] q4, input logic [20:0] q6,
                                       input logic tertiary, input logic secondary);
    if (tertiary || 21'(magnitude) < q2) begin
      return 3'd1;
    end
    if (secondary || 21'(magnitude) < q4) begin
      return 3'd3;
    end
    if (21'(magnitude) < q6) begin
      return 3'd5;
    end
    return 3'd7;
  endfunction

  // The shifted value is clamped to 8 bits, which keeps rnd and the 6-bit
  // saturation of the next stage exact.
  function automatic logic [7:0] shift_llr(input logic signed [29:0] value,
                                           input logic [4:0] amount);
    logic signed [31:0] shifted;
    shifted = (32'(value) <<< 1) >>> amount;
    if (shifted > 32'sd127) begin
      return 8'h7F;
    end
    if (shifted < -32'sd128) begin
      return 8'h80;
    end
    return shifted[7:0];
  endfunction

  function automatic logic [5:0] round_llr(input logic signed [7:0] shifted);
    logic signed [8:0] rounded;
    rounded = (9'(shifted) + 9'sd1) >>> 1;
    if (rounded > 9'sd31) begin
      return 6'd31;
    end
    if (rounded < -9'sd32) begin
      return 6'h20;
    end
    return rounded[5:0];
  endfunction

  // AXIS ORDER
  // A carrier or pair arrives at most every second cycle, so one datapath
  // takes its real axis with the carrier and its imaginary axis one cycle
  // later. lead[s] marks the cycle in which the carrier is at stage s, that
  // is the imaginary axis at stage s - 1. Registers that serve both axes
  // hold in that cycle.
  logic lead [11:15];

  always_ff @(posedge clk) begin
    lead[11] <= carrier_lead;
    for (int stage = 12; stage <= 15; stage++) begin
      lead[stage] <= lead[stage-1];
    end
  end

  // CSI WEIGHT
  logic [8:0]  kept;
  logic [16:0] weight_product;
  logic [7:0]  weight [5:12];
  logic [3:0]  noise_exponent [5:11];

  assign kept = 9'd256 - blanked;
  assign weight_product = 17'(reciprocal(noise_code[3:0])) * 17'(kept);

  always_ff @(posedge clk) begin
    weight[5] <= weight_product[15:8];
    noise_exponent[5] <= noise_code[7:4];
    for (int stage = 6; stage <= 11; stage++) begin
      weight[stage] <= weight[stage-1];
      noise_exponent[stage] <= noise_exponent[stage-1];
    end
    weight[12] <= weight[11];
  end

  // NORMALIZATION
  logic [4:0]         z_amount;
  logic signed [29:0] imag_held;
  logic signed [29:0] axis_value;
  logic signed [19:0] v;
  logic [17:0]        q;
  logic [25:0]        power_shifted;

  assign z_amount = limit_shift({1'b0, z_shift});
  assign power_shifted = ((26'(combined_power) << 1) >> z_amount) + 26'd1;
  assign axis_value = lead[11] ? imag_held : combined_real;

  always_ff @(posedge clk) begin
    imag_held <= combined_imag;
    v <= normalize(axis_value, z_amount);
    q <= (power_shifted[25:1] > 25'((1 << 18) - 1)) ? 18'h3FFFF : power_shifted[18:1];
  end

  // DECISION INPUTS AND WEIGHTING
  logic [7:0]         axis_weight;
  logic [19:0]        magnitude_v;
  logic [20:0]        q2;
  logic [20:0]        q4;
  logic [20:0]        q6;
  logic               sign_v;
  logic signed [28:0] weighted_v;
  logic [25:0]        weighted_q;
  logic [4:0]         llr_amount [12:15];

  assign axis_weight = lead[12] ? weight[12] : weight[11];

  always_ff @(posedge clk) begin
    magnitude_v <= v[19] ? 20'(-v) : v;
    sign_v <= v[19];
    weighted_v <= 29'(v) * 29'(signed'({1'b0, axis_weight}));
    if (!lead[12]) begin
      q2 <= 21'(q) << 1;
      q4 <= 21'(q) << 2;
      q6 <= (21'(q) << 2) + (21'(q) << 1);
    end
    weighted_q <= 26'(q) * 26'(weight[11]);
    llr_amount[12] <= limit_shift(6'(noise_exponent[11]) + 6'(llr_shift));
    for (int stage = 13; stage <= 14; stage++) begin
      llr_amount[stage] <= llr_amount[stage-1];
    end
    if (!lead[15]) begin
      llr_amount[15] <= llr_amount[14];
    end
  end

  // DECISIONS
  // The real axis decides at stage 12 and the imaginary axis one cycle
  // later, and both leave together at stage 15.
  logic       tertiary_held;
  logic       secondary_held;
  logic       axis_tertiary;
  logic       axis_secondary;
  logic [3:0] axis_decision;
  logic [3:0] real_decision;

  assign axis_tertiary = lead[13] ? tertiary_held : decide_tertiary;
  assign axis_secondary = lead[13] ? secondary_held : decide_secondary;

  always_ff @(posedge clk) begin
    tertiary_held <= decide_tertiary;
    secondary_held <= decide_secondary;
    axis_decision <= {sign_v, level(magnitude_v, q2, q4, q6, axis_tertiary, axis_secondary)};
    real_decision <= axis_decision;
    decision_real <= real_decision;
    decision_imag <= axis_decision;
  end

  // LLRS
  // The weight g is never negative, so L g is formed from u g and Q g.
  logic signed [29:0] l0 [13:15];
  logic [26:0]        abs_v;
  logic [27:0]        q_weight_2 [13:14];
  logic [27:0]        q_weight_4;
  logic               llr_secondary;
  logic signed [29:0] l1 [14:15];
  logic signed [29:0] t;
  logic signed [29:0] l2;

  always_ff @(posedge clk) begin
    l0[13] <= 30'(weighted_v);
    abs_v <= weighted_v[28] ? 27'(-weighted_v) : 27'(weighted_v);
    llr_secondary <= axis_secondary;
    if (!lead[13]) begin
      q_weight_2[13] <= 28'(weighted_q) << 1;
      q_weight_4 <= 28'(weighted_q) << 2;
    end
  end

  always_ff @(posedge clk) begin
    l0[14] <= l0[13];
    if (!lead[14]) begin
      q_weight_2[14] <= q_weight_2[13];
    end
    if (llr_secondary) begin
      l1[14] <= signed'(30'(q_weight_2[13])) - signed'(30'(abs_v));
    end else begin
      l1[14] <= signed'(30'(q_weight_4)) - signed'(30'(abs_v));
    end
    t <= signed'(30'(abs_v)) - signed'(30'(q_weight_4));
  end

  always_ff @(posedge clk) begin
    l0[15] <= l0[14];
    l1[15] <= l1[14];
    l2 <= signed'(30'(q_weight_2[14])) - (t[29] ? -t : t);
  end

  // BEAT
  logic [7:0] shifted [3];
  logic [5:0] llr [3];
  logic [5:0] real_llr [3];

  always_ff @(posedge clk) begin
    shifted[0] <= shift_llr(l0[15], llr_amount[15]);
    shifted[1] <= shift_llr(l1[15], llr_amount[15]);
    shifted[2] <= shift_llr(l2, llr_amount[15]);
  end

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      llr[index] = round_llr(shifted[index]);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      real_llr[index] <= llr[index];
    end
  end

  // The beat goes straight into the FIFO entry, so that a beat is pushed at
  // stage 17 as with two axes and the FIFO credit covers the same cycles.
  always_comb begin
    if (pack_zero) begin
      beat_data = '0;
    end else if (pack_tertiary) begin
      beat_data = {24'd0, llr[0], real_llr[0]};
    end else if (pack_secondary) begin
      beat_data = {12'd0, llr[1], llr[0], real_llr[1], real_llr[0]};
    end else begin
      beat_data = {llr[2], llr[1], llr[0], real_llr[2], real_llr[1], real_llr[0]};
    end
  end

endmodule
