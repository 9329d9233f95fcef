// Channel and noise estimates: selection, pair combining, rebuild products and the recursive update.
module amdem_equalizer (
    input  logic        clk,
    input  logic        first_symbol,
    input  logic [11:0] group_shift,
    input  logic [5:0]  estimate_exponent,    // eH
    input  logic [5:0]  data_exponent,        // eD

    // Estimate selection (stage 3)
    input  logic [63:0] estimate_word,
    input  logic        read_negative,
    input  logic        read_analog,
    input  logic        read_primary,
    output logic [7:0]  noise_code,          // CSI code of the slot, stage 4

    // Products (stages 6 to 10)
    input  logic [31:0] aligned,
    output logic [33:0] multiplier_b,
    input  logic [67:0] product,
    input  logic        combine_pair,
    output logic [29:0] combined_real,
    output logic [29:0] combined_imag,
    output logic [24:0] combined_power,
    output logic        pair_scale_low,       // sr = -1, from the combination
    output logic        pair_turn_low,        // si = -1

    // Squarers lent to the acquisition
    input  logic        acquiring,
    input  logic [23:0] square_seed,          // {imag, real}
    output logic [23:0] seed_power,           // next cycle

    // Decisions times estimate (stages 15 to 17)
    input  logic [3:0]  decision_real,
    input  logic [3:0]  decision_imag,
    input  logic        apply_lead,
    input  logic        apply_negative,
    input  logic        apply_analog,
    input  logic        apply_reference,
    input  logic        rebuild_analog,       // stage 16
    input  logic        rebuild_reference,
    input  logic        rebuild_tertiary,
    input  logic        rebuild_secondary,
    output logic [31:0] rebuild_value,

    // Pilot power (stage 8) and the lock test's errors (stage 19)
    input  logic        capture_pilot,
    input  logic        capture_common,       // +1 pilot's lead at stage 9
    output logic [23:0] pilot_power,        // |H(+1)|^2 of the pass
    output logic [19:0] error_power,

    // Update and write word (stages 18 to 23)
    input  logic        step_tertiary,        // stage 18
    input  logic        step_lead,
    input  logic        update_analog,
    input  logic        update_reference,
    input  logic        update_tertiary,
    input  logic        update_secondary,
    input  logic        update_primary,
    input  logic        peak_start,           // carrier -81, the pass's first primary carrier, at stage 19
    input  logic [3:0]  age_next,             // acquisition age written to the bin 0 word
    input  logic        assemble_analog,
    input  logic        assemble_primary,
    input  logic        assemble_negative,
    output logic [63:0] write_word,
    output logic [63:0] write_mask,
    output logic [2:0]  update_octant,      // of the new estimate, stage 21
    output logic        carrier_lost        // a judged primary carrier's noise value >= P1 >> 7, after carrier 81
);

  // HELPERS
  // Decision magnitudes are 0, 1, 3, 5 or 7, so one adder forms each product.
  function automatic logic signed [19:0] times_level(input logic signed [16:0] value,
                                                     input logic [2:0] level);
    logic signed [19:0] wide;
    wide = 20'(value);
    case (level)
      3'd1:    return wide;
      3'd3:    return (wide <<< 1) + wide;
      3'd5:    return (wide <<< 2) + wide;
      3'd7:    return (wide <<< 3) - wide;
      default: return '0;
    endcase
  endfunction

  // ESTIMATE SELECTION
  logic signed [15:0] select_real;
  logic signed [15:0] select_imag;
  logic [7:0]         select_noise;
  logic [7:0]         select_csi;
  logic [7:0]         select_other;
  logic [7:0]         noise_plus;
  logic [7:0]         noise_minus;

  assign noise_plus = estimate_word[55:48];
  assign noise_minus = estimate_word[63:56];

  always_comb begin
    if (read_analog) begin
      select_real = estimate_word[19:4];
      select_imag = estimate_word[39:24];
      select_noise = estimate_word[47:40];
    end else if (read_negative) begin
      select_real = 16'(signed'(estimate_word[35:24]));
      select_imag = 16'(signed'(estimate_word[47:36]));
      select_noise = noise_minus;
    end else begin
      select_real = 16'(signed'(estimate_word[11:0]));
      select_imag = 16'(signed'(estimate_word[23:12]));
      select_noise = noise_plus;
    end
    if (read_primary) begin
      select_csi = select_noise;
    end else begin
      select_csi = (noise_plus > noise_minus) ? noise_plus : noise_minus;
    end
  end

  // Bin 0 carries the four bits below its unit here. A primary carrier
  // writes only its own half of the word, so the other half is not carried.
  assign select_other = {estimate_word[23:20], estimate_word[3:0]};

  // LANES
  logic signed [15:0] h_real [4:19];
  logic signed [15:0] h_imag [4:19];
  logic [7:0]         noise [4:17];
  logic [7:0]         other [4:19];
  logic signed [15:0] ya_real [7:16];
  logic signed [15:0] ya_imag [7:16];

  always_ff @(posedge clk) begin
    h_real[4] <= select_real;
    h_imag[4] <= select_imag;
    noise[4] <= select_noise;
    noise_code <= select_csi;
    other[4] <= select_other;
    for (int stage = 5; stage <= 19; stage++) begin
      h_real[stage] <= h_real[stage-1];
      h_imag[stage] <= h_imag[stage-1];
    end
    for (int stage = 5; stage <= 17; stage++) begin
      noise[stage] <= noise[stage-1];
    end
    for (int stage = 5; stage <= 19; stage++) begin
      other[stage] <= other[stage-1];
    end
    ya_real[7] <= aligned[15:0];
    ya_imag[7] <= aligned[31:16];
    for (int stage = 8; stage <= 16; stage++) begin
      ya_real[stage] <= ya_real[stage-1];
      ya_imag[stage] <= ya_imag[stage-1];
    end
  end

  // RECEIVED TIMES CONJUGATE ESTIMATE
  logic [22:0]        square_real;
  logic [22:0]        square_imag;
  logic [23:0]        power;
  logic [23:0]        power_plus;
  logic signed [29:0] z_plus_real;
  logic signed [29:0] z_plus_imag;
  logic signed [11:0] h6_real;
  logic signed [11:0] h6_imag;

  // No carrier is in the lanes while the acquisition runs.
  assign h6_real = acquiring ? square_seed[11:0] : h_real[6][11:0];
  assign h6_imag = acquiring ? square_seed[23:12] : h_imag[6][11:0];
  assign seed_power = power;

  // The +1 pilot's power sets the thresholds of the tertiary update and of
  // the lock test, which come later in the pass.
  always_ff @(posedge clk) begin
    if (capture_pilot) begin
      pilot_power <= power;
    end
  end

  always_ff @(posedge clk) begin
    multiplier_b[16:0] <= 17'(h_real[5]);
    multiplier_b[33:17] <= -17'(h_imag[5]);
    square_real <= 23'(h6_real * h6_real);
    square_imag <= 23'(h6_imag * h6_imag);
    power <= 24'(square_real) + 24'(square_imag);
    power_plus <= power;
    z_plus_real <= product[29:0];
    z_plus_imag <= product[63:34];
  end

  // COMMON TURN
  // The +1 pilot's estimate steps by an eighth of its lag, which zi / P1 of
  // its z = Ya conj(H) measures, so 16 zi / P1 is the pilot's turn in steps
  // of 1/128 radian. Every tertiary estimate of the pass turns by one such
  // step, with the sign of zi, where zi reaches P1 >> 5, half a step. While
  // the pilot's lead is at stage 9, z_plus holds its z and pilot_power its
  // P1. A negative zi is sized as its complement, -zi - 1.
  logic [28:0] common_size;
  logic        common_turn_on;
  logic        common_turn_negative;

  assign common_size = z_plus_imag[29] ? ~z_plus_imag[28:0] : z_plus_imag[28:0];

  always_ff @(posedge clk) begin
    if (capture_common) begin
      common_turn_on <= common_size >= 29'(pilot_power[23:5]);
      common_turn_negative <= z_plus_imag[29];
    end
  end

  // PAIR COMBINING
  // While the acquisition runs, the second product enters negated and the two
  // sums are registered swapped, since its products hold Im(Sa conj(H)) in the
  // real slot. Both uses then find Re(z+) - Re(z-) in combined_real. A
  // subtracted product is complemented, and its carry enters below bit 0, so
  // that one adder forms each sum.
  logic [30:0] pair_sum_real;
  logic [30:0] pair_sum_imag;

  assign pair_sum_real = {z_plus_real, 1'b1} + {product[29:0] ^ {30{!acquiring}}, !acquiring};
  assign pair_sum_imag = {z_plus_imag, 1'b1} + {product[63:34] ^ {30{acquiring}}, acquiring};

  always_ff @(posedge clk) begin
    if (combine_pair && acquiring) begin
      combined_real <= pair_sum_imag[30:1];
      combined_imag <= pair_sum_real[30:1];
      combined_power <= 25'(power_plus) + 25'(power);
    end else if (combine_pair) begin
      combined_real <= pair_sum_real[30:1];
      combined_imag <= pair_sum_imag[30:1];
      combined_power <= 25'(power_plus) + 25'(power);
    end else begin
      combined_real <= z_plus_real;
      combined_imag <= z_plus_imag;
      combined_power <= 25'(power_plus);
    end
  end

  // DECISION OF THE CARRIER
  logic [3:0] decision_real_held;
  logic [3:0] decision_imag_held;
  logic       sign_real;
  logic       sign_imag;
  logic [2:0] level_real;
  logic [2:0] level_imag;

  always_ff @(posedge clk) begin
    decision_real_held <= decision_real;
    decision_imag_held <= decision_imag;
  end

  // PAIR SIGNS
  // The pair's decision takes the signs of zr and zi, so the scale error
  // Re(z conj(D)) - |D|^2 Q is |zr| + |zi| - 2Q and the turn Im(z conj(D)) is
  // zi dr - zr di. The acquisition registers them for its next tertiary step.
  // In a pass the combination holds a pair while its lead is at stage 10, so
  // the lane from there brings the pair's signs to the update of both
  // carriers.
  logic signed [31:0] turn_part_real;
  logic signed [31:0] turn_part_imag;
  logic signed [32:0] scale_error;
  logic signed [31:0] turn_error;
  logic [19:11]       scale_lane;
  logic [19:11]       turn_lane;

  assign turn_part_real = combined_real[29] ? -32'(signed'(combined_real)) : 32'(signed'(combined_real));
  assign turn_part_imag = combined_imag[29] ? -32'(signed'(combined_imag)) : 32'(signed'(combined_imag));
  assign scale_error = 33'(turn_part_real) + 33'(turn_part_imag) - 33'({combined_power, 1'b0});
  assign turn_error = (combined_real[29] ? -32'(signed'(combined_imag)) : 32'(signed'(combined_imag)))
                    - (combined_imag[29] ? -32'(signed'(combined_real)) : 32'(signed'(combined_real)));
  assign pair_scale_low = scale_error[32];
  assign pair_turn_low = turn_error[31];

  // PAIR TURN
  // A turn t of both estimates leaks the audio A into the combination's
  // error as -2jAt, and conj(z-) holds A - ld. With v = conj(z-) conj(D),
  // the sign products sgn(ei) sgn(vr) and -sgn(er) sgn(vi) are both -sgn(t)
  // under audio, and a turn is taken only where they agree. With
  // c = conj(z-), P = cr + ci and M = cr - ci: for dr di = +1,
  // sgn(vr) = dr sgn(P) and sgn(vi) = -dr sgn(M); for dr di = -1,
  // sgn(vr) = dr sgn(M) and sgn(vi) = dr sgn(P). Only signs are used, so the
  // sums leave out the twelve low bits.
  logic signed [18:0] audio_plus;     // P
  logic signed [18:0] audio_minus;    // M
  logic               same_signs;
  logic               rotated_real_negative;
  logic               rotated_imag_negative;
  logic               common_negative;
  logic               common_on;
  logic [19:11]       common_on_lane;

  // While the combination holds a pair, z_plus holds the minus carrier's z-.
  assign audio_plus = 19'(signed'(z_plus_real[29:12])) - 19'(signed'(z_plus_imag[29:12]));
  assign audio_minus = 19'(signed'(z_plus_real[29:12])) + 19'(signed'(z_plus_imag[29:12]));
  assign same_signs = combined_real[29] == combined_imag[29];
  assign rotated_real_negative = combined_real[29] ^ (same_signs ? audio_plus[18] : audio_minus[18]);
  assign rotated_imag_negative = same_signs ? !(combined_real[29] ^ audio_minus[18])
                                            : combined_real[29] ^ audio_plus[18];
  assign common_negative = turn_error[31] ^ rotated_real_negative;
  assign common_on = common_negative != (scale_error[32] ^ rotated_imag_negative);

  always_ff @(posedge clk) begin
    scale_lane[11] <= pair_scale_low;
    turn_lane[11] <= common_on ? common_negative : pair_turn_low;
    common_on_lane[11] <= common_on;
    for (int stage = 12; stage <= 19; stage++) begin
      scale_lane[stage] <= scale_lane[stage-1];
      turn_lane[stage] <= turn_lane[stage-1];
      common_on_lane[stage] <= common_on_lane[stage-1];
    end
  end

  // The minus carrier of a pair uses -conj(d), one cycle after its lead.
  always_comb begin
    if (apply_analog || apply_reference) begin
      sign_real = apply_reference && apply_negative;
      level_real = 3'd1;
      sign_imag = 1'b0;
      level_imag = 3'd0;
    end else if (apply_lead) begin
      sign_real = decision_real[3];
      level_real = decision_real[2:0];
      sign_imag = decision_imag[3];
      level_imag = decision_imag[2:0];
    end else begin
      sign_real = !decision_real_held[3];
      level_real = decision_real_held[2:0];
      sign_imag = decision_imag_held[3];
      level_imag = decision_imag_held[2:0];
    end
  end

  // DECISIONS TIMES ESTIMATE
  logic signed [19:0] part_rr;
  logic signed [19:0] part_ii;
  logic signed [19:0] part_ri;
  logic signed [19:0] part_ir;
  logic               sign_real_q [16:18];
  logic               sign_imag_q [16:18];
  logic [2:0]         level_real_q [16:17];
  logic [2:0]         level_imag_q [16:17];
  logic signed [19:0] term_rr;
  logic signed [19:0] term_ii;
  logic signed [19:0] term_ri;
  logic signed [19:0] term_ir;
  logic signed [19:0] value_real;
  logic signed [19:0] value_imag;
  logic signed [16:0] error_real;
  logic signed [16:0] error_imag;

  always_ff @(posedge clk) begin
    part_rr <= times_level(17'(h_real[15]), level_real);
    part_ii <= times_level(17'(h_imag[15]), level_imag);
    part_ri <= times_level(17'(h_imag[15]), level_real);
    part_ir <= times_level(17'(h_real[15]), level_imag);
    sign_real_q[16] <= sign_real;
    sign_imag_q[16] <= sign_imag;
    level_real_q[16] <= level_real;
    level_imag_q[16] <= level_imag;
    sign_real_q[17] <= sign_real_q[16];
    sign_imag_q[17] <= sign_imag_q[16];
    level_real_q[17] <= level_real_q[16];
    level_imag_q[17] <= level_imag_q[16];
    sign_real_q[18] <= sign_real_q[17];
    sign_imag_q[18] <= sign_imag_q[17];
  end

  // Vr = Dr Hr - Di Hi, Vi = Dr Hi + Di Hr, E = Ya - V
  assign term_rr = sign_real_q[16] ? -part_rr : part_rr;
  assign term_ii = sign_imag_q[16] ? -part_ii : part_ii;
  assign term_ri = sign_real_q[16] ? -part_ri : part_ri;
  assign term_ir = sign_imag_q[16] ? -part_ir : part_ir;
  assign value_real = term_rr - term_ii;
  assign value_imag = term_ri + term_ir;

  // REBUILD SCALE
  // Each carrier's product moves from its own exponent, eD less the group's
  // shift, to eH. Bin 0 is already there.
  logic signed [11:0] rebuild_difference;
  logic signed [11:0] rebuild_group [4];   // reference, tertiary, secondary, primary
  logic               rebuild_left [4];
  logic [4:0]         rebuild_amount [4];
  logic               scale_left;
  logic [4:0]         scale_amount;

  function automatic logic [4:0] limit_shift(input logic signed [11:0] value);
    logic signed [11:0] size;
    size = value[11] ? -value : value;
    return (size > 12'sd17) ? 5'd17 : size[4:0];
  endfunction

  // Every product of a decision and an estimate lies within +-32768, so the
  // rescale takes 17 bits. A left shift overflows exactly when it is longer
  // than the value's redundant sign bits less the one above bit 15.
  function automatic logic signed [15:0] rescale(input logic signed [16:0] value,
                                                 input logic left,
                                                 input logic [4:0] amount);
    logic [4:0]         redundant;
    logic signed [17:0] doubled;
    logic signed [17:0] shifted;
    doubled = {value, 1'b0};
    if (left) begin
      redundant = 5'd16;
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        if (value[bit_index] != value[16]) begin
          redundant = 5'(15 - bit_index);
        end
      end
      if ((6'(amount) + 6'd1 > 6'(redundant)) && (value != '0)) begin
        return value[16] ? 16'sh8000 : 16'sh7FFF;
      end
      return value[15:0] << amount[3:0];
    end
    shifted = (doubled >>> amount) + 18'sd1;
    return shifted[16:1];
  endfunction

  always_ff @(posedge clk) begin
    rebuild_difference <= 12'(signed'(data_exponent)) - 12'(signed'(estimate_exponent));
    rebuild_group[0] <= rebuild_difference;
    rebuild_group[1] <= rebuild_difference - 12'(group_shift[11:8]);
    rebuild_group[2] <= rebuild_difference - 12'(group_shift[7:4]);
    rebuild_group[3] <= rebuild_difference - 12'(group_shift[3:0]);
    for (int group = 0; group < 4; group++) begin
      rebuild_left[group] <= !rebuild_group[group][11];
      rebuild_amount[group] <= limit_shift(rebuild_group[group]);
    end
  end

  always_comb begin
    if (rebuild_analog) begin
      scale_left = 1'b1;
      scale_amount = 5'd0;
    end else if (rebuild_reference) begin
      scale_left = rebuild_left[0];
      scale_amount = rebuild_amount[0];
    end else if (rebuild_tertiary) begin
      scale_left = rebuild_left[1];
      scale_amount = rebuild_amount[1];
    end else if (rebuild_secondary) begin
      scale_left = rebuild_left[2];
      scale_amount = rebuild_amount[2];
    end else begin
      scale_left = rebuild_left[3];
      scale_amount = rebuild_amount[3];
    end
  end

  always_ff @(posedge clk) begin
    rebuild_value <= {rescale(value_imag[16:0], scale_left, scale_amount),
                      rescale(value_real[16:0], scale_left, scale_amount)};
    error_real <= 17'(ya_real[16]) - 17'(value_real);
    error_imag <= 17'(ya_imag[16]) - 17'(value_imag);
  end

  // ERROR POWER AND STEP
  logic [26:0]        error_square_real;
  logic [26:0]        error_square_imag;
  logic               error_large;
  logic signed [19:0] step_rr;
  logic signed [19:0] step_ii;
  logic signed [19:0] step_ri;
  logic signed [19:0] step_ir;
  logic [19:0]        noise_value;
  logic [19:0]        noise_value_q;
  logic [27:0]        error_sum;
  logic signed [20:0] step_real;
  logic signed [20:0] step_imag;

  always_ff @(posedge clk) begin
    error_square_real <= 27'(signed'(error_real[13:0]) * signed'(error_real[13:0]));
    error_square_imag <= 27'(signed'(error_imag[13:0]) * signed'(error_imag[13:0]));
    error_large <= (error_real[16:13] != {4{error_real[13]}})
                   || (error_imag[16:13] != {4{error_imag[13]}});
    step_rr <= times_level(error_real, level_real_q[17]);
    step_ii <= times_level(error_imag, level_imag_q[17]);
    step_ri <= times_level(error_imag, level_real_q[17]);
    step_ir <= times_level(error_real, level_imag_q[17]);
    noise_value <= 20'({1'b1, noise[17][3:0]}) << noise[17][7:4];
  end

  // A component outside 14 bits gives at least 2**26 and saturates the error
  // power, so 14-bit squarers are enough.
  assign error_sum = 28'(error_square_real) + 28'(error_square_imag);

  // A tertiary carrier whose error is under P1 >> 7 steps by its own error.
  // The others step by H (sr + j m), where m is the pair's turn t where
  // there is one, on both sides, at shift 7, and otherwise si on the plus
  // side and -si on the minus side, at shift 5.
  logic               scale_low;
  logic               turn_low;
  logic               common_step;
  logic               own_step;
  logic               pair_step;
  logic               pair_step_q;
  logic               common_step_q;
  logic signed [12:0] scaled_real;
  logic signed [12:0] scaled_imag;
  logic signed [12:0] turned_real;
  logic signed [12:0] turned_imag;

  assign scale_low = step_lead ? scale_lane[18] : scale_lane[19];
  assign common_step = step_lead ? common_on_lane[18] : common_on_lane[19];
  assign turn_low = step_lead ? turn_lane[18] : turn_lane[19] ^ !common_on_lane[19];
  assign scaled_real = scale_low ? -13'(h_real[18]) : 13'(h_real[18]);
  assign scaled_imag = scale_low ? -13'(h_imag[18]) : 13'(h_imag[18]);
  assign turned_real = turn_low ? -13'(h_real[18]) : 13'(h_real[18]);
  assign turned_imag = turn_low ? -13'(h_imag[18]) : 13'(h_imag[18]);

  // The error power saturates where a component leaves 14 bits, as below.
  assign own_step = !error_large && error_sum[27:26] == 2'd0
                    && error_sum[25:6] < 20'(pilot_power[23:7]);
  assign pair_step = step_tertiary && !own_step;

  // Every tertiary estimate also turns by the common turn m, rnd(j m H, 7)
  // per component. It enters the step moved up by the step's shift, which
  // adds it to the rounded step exactly.
  logic signed [12:0] common_real_in;    // -m Hi
  logic signed [12:0] common_imag_in;    // m Hr
  logic signed [5:0]  common_real;
  logic signed [5:0]  common_imag;
  logic signed [12:0] common_real_rounded;
  logic signed [12:0] common_imag_rounded;
  logic signed [20:0] common_real_step;
  logic signed [20:0] common_imag_step;

  always_comb begin
    common_real_in = common_turn_negative ? 13'(h_imag[18]) : -13'(h_imag[18]);
    common_imag_in = common_turn_negative ? -13'(h_real[18]) : 13'(h_real[18]);
    common_real_rounded = (common_real_in + 13'sd64) >>> 7;
    common_imag_rounded = (common_imag_in + 13'sd64) >>> 7;
    common_real = (step_tertiary && common_turn_on) ? common_real_rounded[5:0] : 6'sd0;
    common_imag = (step_tertiary && common_turn_on) ? common_imag_rounded[5:0] : 6'sd0;
    if (pair_step && common_step) begin
      common_real_step = 21'(common_real) <<< 7;
      common_imag_step = 21'(common_imag) <<< 7;
    end else if (pair_step) begin
      common_real_step = 21'(common_real) <<< 5;
      common_imag_step = 21'(common_imag) <<< 5;
    end else begin
      common_real_step = 21'(common_real) <<< 4;
      common_imag_step = 21'(common_imag) <<< 4;
    end
  end

  // E conj(D): real Er Dr + Ei Di, imaginary Ei Dr - Er Di
  always_ff @(posedge clk) begin
    if (error_large || error_sum[27:26] != 2'd0) begin
      error_power <= 20'hFFFFF;
    end else begin
      error_power <= error_sum[25:6];
    end
    pair_step_q <= pair_step;
    common_step_q <= common_step;
    if (pair_step) begin
      step_real <= 21'(scaled_real) - 21'(turned_imag) + common_real_step;
      step_imag <= 21'(scaled_imag) + 21'(turned_real) + common_imag_step;
    end else begin
      step_real <= 21'(sign_real_q[18] ? -step_rr : step_rr)
                 + 21'(sign_imag_q[18] ? -step_ii : step_ii) + common_real_step;
      step_imag <= 21'(sign_real_q[18] ? -step_ri : step_ri)
                 - 21'(sign_imag_q[18] ? -step_ir : step_ir) + common_imag_step;
    end
    noise_value_q <= noise_value;
  end

  // UPDATE
  logic [3:0]         step_shift;
  logic signed [21:0] doubled_real;
  logic signed [21:0] doubled_imag;
  logic signed [21:0] rounded_real;
  logic signed [21:0] rounded_imag;
  logic signed [21:0] sum_real;
  logic signed [21:0] sum_imag;
  logic signed [15:0] h_new_real;
  logic signed [15:0] h_new_imag;
  logic [3:0]         fraction_new_real;
  logic [3:0]         fraction_new_imag;
  logic signed [23:0] analog_sum_real;
  logic signed [23:0] analog_sum_imag;
  logic signed [21:0] noise_delta;
  logic [19:0]        noise_new;
  logic               keep_estimate;
  logic               keep_noise;

  // A tertiary error the size of a QPSK point at the pilots' level, or a
  // pilot error of a third of the pilot, is analog audio. The noise codes and
  // the pilot's estimate must not follow it.
  assign keep_estimate = update_reference && (error_power >= 20'(pilot_power[23:9]));
  assign keep_noise = keep_estimate || (update_tertiary && (error_power >= 20'(pilot_power[23:5])));

  always_comb begin
    if (update_analog || update_reference) begin
      step_shift = 4'd3;
    end else if (update_tertiary && pair_step_q && common_step_q) begin
      step_shift = 4'd7;
    end else if (update_tertiary && pair_step_q) begin
      step_shift = 4'd5;
    end else if (update_tertiary) begin
      step_shift = 4'd4;
    end else if (update_secondary) begin
      step_shift = 4'd6;
    end else begin
      step_shift = 4'd8;
    end
    doubled_real = {step_real, 1'b0};
    doubled_imag = {step_imag, 1'b0};
    rounded_real = ((doubled_real >>> step_shift) + 22'sd1) >>> 1;
    rounded_imag = ((doubled_imag >>> step_shift) + 22'sd1) >>> 1;
    sum_real = 22'(h_real[19]) + rounded_real;
    sum_imag = 22'(h_imag[19]) + rounded_imag;

    // Bin 0 steps by rnd(16 E conj(D), 3), which is exactly 2 E conj(D), on its 20-bit word.
    analog_sum_real = 24'(signed'({h_real[19], other[19][3:0]})) + (24'(step_real) <<< 1);
    analog_sum_imag = 24'(signed'({h_imag[19], other[19][7:4]})) + (24'(step_imag) <<< 1);
    if (analog_sum_real > 24'sd524287) begin
      analog_sum_real = 24'sd524287;
    end else if (analog_sum_real < -24'sd524288) begin
      analog_sum_real = -24'sd524288;
    end
    if (analog_sum_imag > 24'sd524287) begin
      analog_sum_imag = 24'sd524287;
    end else if (analog_sum_imag < -24'sd524288) begin
      analog_sum_imag = -24'sd524288;
    end
    fraction_new_real = analog_sum_real[3:0];
    fraction_new_imag = analog_sum_imag[3:0];

    if (update_analog) begin
      h_new_real = analog_sum_real[19:4];
      h_new_imag = analog_sum_imag[19:4];
    end else if (keep_estimate) begin
      h_new_real = h_real[19];
      h_new_imag = h_imag[19];
    end else begin
      h_new_real = (sum_real > 22'sd2047) ? 16'sh07FF
                 : (sum_real < -22'sd2048) ? 16'shF800 : sum_real[15:0];
      h_new_imag = (sum_imag > 22'sd2047) ? 16'sh07FF
                 : (sum_imag < -22'sd2048) ? 16'shF800 : sum_imag[15:0];
    end
    noise_delta = (signed'(22'(error_power)) - signed'(22'(noise_value_q))) >>> 3;
    if (keep_noise) begin
      noise_new = noise_value_q;
    end else if (first_symbol) begin
      noise_new = error_power;
    end else begin
      noise_new = 20'(signed'(22'(noise_value_q)) + noise_delta);
    end
  end

  // CARRIER LOST
  // A primary carrier whose noise value stays above P1 >> 7 is decided
  // wrong in a good part of its symbols, which the side's sum of errors can
  // hide. A carrier is judged on an update symbol after the acquiring one
  // whose error reaches its noise value (err >= n, the sign of noise_delta),
  // while a seed that settles brings its error down. The pass keeps the
  // largest judged noise value, saturated at 2**17, and compares it with its
  // own P1 >> 7 after carrier 81: carriers -81 to -57 pass stage 19 before
  // the +1 pilot reaches stage 8, where pilot_power is captured. The pass
  // unit takes the result as a loss where the channel's acquisition age is
  // at its limit or the data carriers' errors stand far above the pilots'
  // noise. peak_start reloads the peak on carrier -81 in every pass, so no
  // value of an earlier pass, job or power-up reaches the result.
  logic [17:0] carrier_peak;
  logic [17:0] noise_clamped;
  logic        carrier_rising;

  assign noise_clamped = (|noise_new[19:17]) ? 18'h20000 : {1'b0, noise_new[16:0]};
  assign carrier_rising = !first_symbol && !noise_delta[21];

  always_ff @(posedge clk) begin
    if (update_primary) begin
      if (peak_start) begin
        carrier_peak <= carrier_rising ? noise_clamped : 18'd0;
      end else if (carrier_rising && noise_clamped > carrier_peak) begin
        carrier_peak <= noise_clamped;
      end
    end
  end

  assign carrier_lost = carrier_peak > {1'b0, pilot_power[23:7]};

  // NOISE CODE
  function automatic logic [7:0] encode(input logic [19:0] value);
    logic [3:0] exponent;
    logic [19:0] shifted;
    encode = 8'd0;
    for (int bit_index = 4; bit_index < 20; bit_index++) begin
      if (value[bit_index]) begin
        exponent = 4'(bit_index - 4);
        shifted = value >> exponent;
        encode = {exponent, shifted[3:0]};
      end
    end
  endfunction

  logic signed [15:0] h_next_real [20:21];
  logic signed [15:0] h_next_imag [20:21];
  logic [7:0]         fraction_next [20:22];
  logic [19:0]        noise_next;
  logic [7:0]         code_next;

  always_ff @(posedge clk) begin
    h_next_real[20] <= h_new_real;
    h_next_imag[20] <= h_new_imag;
    fraction_next[20] <= {fraction_new_imag, fraction_new_real};
    fraction_next[21] <= fraction_next[20];
    noise_next <= noise_new;
    h_next_real[21] <= h_next_real[20];
    h_next_imag[21] <= h_next_imag[20];
    code_next <= encode(noise_next);
  end

  // OCTANT OF THE NEW ESTIMATE
  // Counted anticlockwise from the positive real axis. Within a quadrant the
  // upper half is the one nearer the next axis.
  logic [11:0] size_real;
  logic [11:0] size_imag;
  logic        negative_real;
  logic        negative_imag;

  assign negative_real = h_next_real[20][11];
  assign negative_imag = h_next_imag[20][11];
  assign size_real = negative_real ? 12'(-h_next_real[20]) : h_next_real[20][11:0];
  assign size_imag = negative_imag ? 12'(-h_next_imag[20]) : h_next_imag[20][11:0];

  always_ff @(posedge clk) begin
    update_octant[2] <= negative_imag;
    update_octant[1] <= negative_real ^ negative_imag;
    update_octant[0] <= (negative_real ^ negative_imag) ? (size_real > size_imag) : (size_imag > size_real);
  end

  // WRITE WORD
  logic [39:0] half_lead;
  logic [39:0] half_current;

  assign half_current = {code_next, h_next_imag[21], h_next_real[21]};

  always_ff @(posedge clk) begin
    half_lead <= half_current;
    fraction_next[22] <= fraction_next[21];
    if (assemble_analog) begin
      write_word <= {age_next, data_exponent, estimate_exponent, half_lead[39:32], half_lead[31:16],
                     fraction_next[22][7:4], half_lead[15:0], fraction_next[22][3:0]};
    end else if (assemble_primary) begin
      write_word <= {half_lead[39:32], half_lead[39:32], half_lead[27:16], half_lead[11:0],
                     half_lead[27:16], half_lead[11:0]};
    end else begin
      write_word <= {half_current[39:32], half_lead[39:32], half_current[27:16],
                     half_current[11:0], half_lead[27:16], half_lead[11:0]};
    end
  end

  // WRITE MASK
  // A primary carrier shares its word with the carrier of opposite sign,
  // which another slot of the pass updates, so only its own estimate and
  // noise code are written.
  always_ff @(posedge clk) begin
    if (assemble_primary && assemble_negative) begin
      write_mask <= {{8{1'b1}}, 8'd0, {24{1'b1}}, 24'd0};
    end else if (assemble_primary) begin
      write_mask <= {8'd0, {8{1'b1}}, 24'd0, {24{1'b1}}};
    end else begin
      write_mask <= {64{1'b1}};
    end
  end

endmodule
