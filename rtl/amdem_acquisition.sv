// First-symbol acquisition: exponents, pilot seeds and data seeds extrapolated outward from the pilots.
module amdem_acquisition (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        follow,               // no blanked window sample
    input  logic [7:0]  spectrum_exponent,    // eS, signed
    input  logic [11:0] group_shift,
    output logic        done,

    // Transform bank, read data three cycles after the request
    output logic        read_en,
    output logic [7:0]  read_bin,
    input  logic [31:0] read_data,

    // The canceller's alignment, two cycles after the read data
    output logic        align_left,
    output logic [4:0]  align_amount,
    input  logic [31:0] spectrum,             // Sa, {imag, real}

    // Estimate words
    output logic        write_en,
    output logic [6:0]  write_index,
    output logic [63:0] write_word,

    // Shared multiplier and the equalizer's squarers
    output logic [31:0] mul_a,
    output logic [33:0] mul_b,
    input  logic [67:0] mul_product,        // two cycles after the operands
    output logic [23:0] square_seed,
    input  logic [23:0] seed_power,         // one cycle after square_seed

    // Signs of the pair error in the equalizer's combination of the two
    // products before
    input  logic        pair_scale_low,       // sr = -1
    input  logic        pair_turn_low         // si = -1
);

  localparam int STEPS = 75;
  localparam int TERTIARY_STEPS = 25;
  localparam int LAST_COUNT = 15 + 4 * (STEPS - 1);
  localparam logic [7:0] SEED_NOISE = 8'h20;   // enc(64)

  // HELPERS
  function automatic logic signed [15:0] saturate_16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sh7FFF;
    end
    if (value < -20'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [11:0] saturate_12(input logic signed [19:0] value);
    if (value > 20'sd2047) begin
      return 12'sh7FF;
    end
    if (value < -20'sd2048) begin
      return 12'sh800;
    end
    return value[11:0];
  endfunction

  // A pilot component is at most the peak that sets m, so v 2^m lies within
  // +-1024 and neither saturation can act. It is formed as rnd(v 2^(m + 6), 6)
  // with one left shift into 18 bits.
  function automatic logic signed [11:0] pilot_align(input logic signed [15:0] value,
                                                     input logic signed [4:0] amount);
    logic signed [17:0] widened;
    logic [12:0]        shifted;
    widened = 18'(value) <<< 4'(amount + 5'sd6);
    shifted = widened[17:5] + 13'd1;
    return shifted[12:1];
  endfunction

  function automatic logic [15:0] magnitude(input logic signed [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  // The flow maps a plain sum onto a ripple carry, which leaves stage 3 no
  // room for the decision and X in one cycle. Its sums, and those of the
  // pair signs, are therefore reduced with 3:2 rows and finished by a
  // log-depth carry.
  function automatic logic [63:0] compress(input logic [31:0] first, input logic [31:0] second,
                                           input logic [31:0] third);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = first ^ second ^ third;
    carry = (first & second) | (first & third) | (second & third);
    return {carry[30:0], 1'b0, sum};
  endfunction

  function automatic logic [31:0] prefix_add(input logic [63:0] row, input logic carry_in);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] group_generate;
    logic [31:0] group_propagate;
    logic [31:0] next_generate;
    logic [31:0] next_propagate;
    generate_bits = row[63:32] & row[31:0];
    propagate_bits = row[63:32] ^ row[31:0];
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    group_generate[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 32; span = span * 2) begin
      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int index = span; index < 32; index++) begin
        next_generate[index] = group_generate[index]
                             | (group_propagate[index] & group_generate[index-span]);
        next_propagate[index] = group_propagate[index] & group_propagate[index-span];
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    return propagate_bits ^ {group_generate[30:0], carry_in};
  endfunction

  // SEQUENCE
  // Reads of bins +1 and -1 in counts 1 and 2 and of bin 0 in 4, exponents
  // in 6, pilot seeds in 7, word 0 in 7 and word 1 in 8, chain start in 12.
  // Step n reads its carriers in 4n + 7 and 4n + 8 and runs them through
  // four stages from 4n + 13 and 4n + 14. A tertiary step's pair signs are
  // registered in 4n + 17.
  logic       busy;
  logic [8:0] count;
  logic       busy_next;
  logic [8:0] count_next;

  assign busy_next = start || (busy && count != 9'(LAST_COUNT));
  assign count_next = start ? 9'd0 : count + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        count <= '0;
      end else if (busy) begin
        count <= count + 1'b1;
        if (count == 9'(LAST_COUNT)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // STEP DECODE
  // Step n is carrier 2 + n (tertiary), 3 + n (secondary) or 7 + n (primary).
  function automatic logic [6:0] step_carrier(input logic [6:0] step);
    if (step < 7'd25) begin
      return step + 7'd2;
    end
    if (step < 7'd50) begin
      return step + 7'd3;
    end
    return step + 7'd7;
  endfunction

  function automatic logic [3:0] step_shift(input logic [6:0] step, input logic [11:0] fields);
    if (step < 7'd25) begin
      return fields[11:8];
    end
    if (step < 7'd50) begin
      return fields[7:4];
    end
    return fields[3:0];
  endfunction

  function automatic logic [1:0] step_group(input logic [6:0] step);
    if (step < 7'd25) begin
      return 2'd0;
    end
    if (step < 7'd50) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  // STROBES
  // Every strobe is decoded from the next count and registered, so that no
  // comparison of the count reaches the datapath or the memories.
  logic [8:0] read_offset;
  logic [6:0] read_step;
  logic [8:0] next_read_offset;
  logic [6:0] next_read_step;
  logic       next_step_read;
  logic [6:0] next_read_carrier;
  logic [8:0] next_loop_offset;
  logic [6:0] next_loop_step;
  logic       next_loop_valid;
  logic [8:0] next_word_offset;
  logic [6:0] next_word_step;
  logic       next_word_write;
  logic [8:0] next_pair_offset;
  logic [6:0] next_pair_step;
  logic       next_pair_measure;

  assign read_offset = count - 9'd5;
  assign read_step = read_offset[8:2];

  assign next_read_offset = count_next - 9'd5;
  assign next_read_step = next_read_offset[8:2];
  assign next_step_read = (count_next >= 9'd5) && next_read_offset[1] && (next_read_step < 7'(STEPS));
  assign next_read_carrier = step_carrier(next_read_step);

  assign next_loop_offset = count_next - 9'd13;
  assign next_loop_step = next_loop_offset[8:2];
  assign next_loop_valid = (count_next >= 9'd13) && !next_loop_offset[1]
                        && (next_loop_step < 7'(STEPS));

  assign next_word_offset = count_next - 9'd15;
  assign next_word_step = next_word_offset[8:2];
  assign next_word_write = (count_next >= 9'd15) && (next_word_offset[1:0] == 2'd0)
                        && (next_word_step < 7'(STEPS));

  // Pair signs of tertiary step n: the products return in 4n + 15 and
  // 4n + 16, the equalizer combines them at the end of 4n + 16, and the signs
  // are registered in 4n + 17, ahead of both corrections of step n + 1.
  assign next_pair_offset = count_next - 9'd17;
  assign next_pair_step = next_pair_offset[8:2];
  assign next_pair_measure = (count_next >= 9'd17) && (next_pair_offset[1:0] == 2'd0)
                          && (next_pair_step < 7'(TERTIARY_STEPS));

  logic       at_4;
  logic       at_5;
  logic       at_6;
  logic       at_7;
  logic       at_8;
  logic       at_12;
  logic       at_13;
  logic       pair_measure;
  logic       valid_1;
  logic       side_1;
  logic [1:0] group_1;                     // 0 tertiary, 1 secondary, 2 primary
  logic [1:0] gap_1;                       // next carrier 1, 2 or 5 out
  logic [6:0] word_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_4 <= 1'b0;
      at_5 <= 1'b0;
      at_6 <= 1'b0;
      at_7 <= 1'b0;
      at_8 <= 1'b0;
      at_12 <= 1'b0;
      at_13 <= 1'b0;
      pair_measure <= 1'b0;
      read_en <= 1'b0;
      write_en <= 1'b0;
      valid_1 <= 1'b0;
    end else begin
      at_4 <= busy_next && (count_next == 9'd4);
      at_5 <= busy_next && (count_next == 9'd5);
      at_6 <= busy_next && (count_next == 9'd6);
      at_7 <= busy_next && (count_next == 9'd7);
      at_8 <= busy_next && (count_next == 9'd8);
      at_12 <= busy_next && (count_next == 9'd12);
      at_13 <= busy_next && (count_next == 9'd13);
      pair_measure <= busy_next && next_pair_measure;
      read_en <= busy_next && ((count_next == 9'd1) || (count_next == 9'd2) || (count_next == 9'd4)
                               || next_step_read);
      write_en <= busy_next && ((count_next == 9'd7) || (count_next == 9'd8) || next_word_write);
      valid_1 <= busy_next && next_loop_valid;
    end
  end

  always_ff @(posedge clk) begin
    case (count_next)
      9'd1:    read_bin <= 8'd1;
      9'd2:    read_bin <= 8'd255;
      9'd4:    read_bin <= 8'd0;
      default: read_bin <= next_read_offset[0] ? 8'(-next_read_carrier) : {1'b0, next_read_carrier};
    endcase
    word_index <= step_carrier(next_word_step);
    side_1 <= next_loop_offset[0];
    group_1 <= step_group(next_loop_step);
    gap_1 <= (next_loop_step == 7'd24) ? 2'd1 : (next_loop_step == 7'd49) ? 2'd2 : 2'd0;
  end

  // A read reaches the canceller's alignment five cycles after it is
  // issued, so the group shift of the data follows it in a short lane.
  logic [3:0] lane_shift [1:4];

  always_ff @(posedge clk) begin
    lane_shift[1] <= step_shift(read_step, group_shift);
    for (int stage = 2; stage <= 4; stage++) begin
      lane_shift[stage] <= lane_shift[stage-1];
    end
  end

  // EXPONENTS AND PILOT SEEDS
  logic signed [15:0] plus_real;
  logic signed [15:0] plus_imag;
  logic signed [15:0] minus_real;
  logic signed [15:0] minus_imag;
  logic [15:0]        peak;
  logic signed [4:0]  data_shift;          // m, eD = eS - m
  logic signed [5:0]  data_exponent;
  logic signed [11:0] pilot_plus_real;
  logic signed [11:0] pilot_plus_imag;
  logic signed [11:0] pilot_minus_real;
  logic signed [11:0] pilot_minus_imag;

  always_ff @(posedge clk) begin
    if (at_4) begin
      plus_real <= read_data[15:0];
      plus_imag <= read_data[31:16];
    end
    if (at_5) begin
      minus_real <= read_data[15:0];
      minus_imag <= read_data[31:16];
    end
  end

  // The OR of the magnitudes has the leading one of the largest.
  assign peak = magnitude(plus_real) | magnitude(plus_imag) | magnitude(minus_real)
              | magnitude(minus_imag);

  // m = 9 - floor(log2(peak)), 9 for a peak of 0
  always_ff @(posedge clk) begin
    if (at_6) begin
      data_shift <= 5'sd9;
      for (int bit_index = 1; bit_index < 16; bit_index++) begin
        if (peak[bit_index]) begin
          data_shift <= 5'(9 - bit_index);
        end
      end
    end
  end

  assign data_exponent = 6'(spectrum_exponent) - 6'(data_shift);

  always_ff @(posedge clk) begin
    if (at_7) begin
      pilot_plus_real <= pilot_align(plus_real, data_shift);
      pilot_plus_imag <= pilot_align(plus_imag, data_shift);
      pilot_minus_real <= -pilot_align(minus_real, data_shift);
      pilot_minus_imag <= -pilot_align(minus_imag, data_shift);
    end
  end

  // SPECTRUM OF THE STEP
  // Sa is ready in stage 1 for the shared multiplier.
  logic signed [15:0] spectrum_real;
  logic signed [15:0] spectrum_imag;
  logic signed [15:0] spectrum_real_2;
  logic signed [15:0] spectrum_imag_2;
  logic signed [5:0]  spectrum_amount;

  // Sa = align(S, m + s). The canceller caps a left shift at 17, which
  // saturates every nonzero 16-bit value just as a longer one would.
  assign spectrum_amount = 6'(data_shift) + 6'(lane_shift[4]);

  always_ff @(posedge clk) begin
    align_left <= !spectrum_amount[5];
    if (spectrum_amount[5]) begin
      align_amount <= 5'(-spectrum_amount);
    end else if (spectrum_amount > 6'sd17) begin
      align_amount <= 5'd17;
    end else begin
      align_amount <= spectrum_amount[4:0];
    end
  end

  assign spectrum_real = spectrum[15:0];
  assign spectrum_imag = spectrum[31:16];

  // STAGE 1: SEED
  // The prediction G + n T and its seed are registered by stage 4 of the
  // side's previous step, or from the pilots for step 0, so the shared
  // multiplier and the squarers start from flops.
  logic signed [15:0] predicted_real;
  logic signed [15:0] predicted_imag;
  logic signed [11:0] seed_real;
  logic signed [11:0] seed_imag;
  logic signed [15:0] next_predicted_real;
  logic signed [15:0] next_predicted_imag;
  logic signed [11:0] next_seed_real;
  logic signed [11:0] next_seed_imag;
  logic               valid_4;

  // The pilot loads never meet stage 4, which comes first so that its result
  // passes a single multiplexer.
  always_ff @(posedge clk) begin
    if (valid_4) begin
      predicted_real <= next_predicted_real;
      predicted_imag <= next_predicted_imag;
      seed_real <= next_seed_real;
      seed_imag <= next_seed_imag;
    end else if (at_12) begin
      predicted_real <= 16'(pilot_plus_real);
      predicted_imag <= 16'(pilot_plus_imag);
      seed_real <= pilot_plus_real;
      seed_imag <= pilot_plus_imag;
    end else if (at_13) begin
      predicted_real <= 16'(pilot_minus_real);
      predicted_imag <= 16'(pilot_minus_imag);
      seed_real <= pilot_minus_real;
      seed_imag <= pilot_minus_imag;
    end
  end

  // Sa conj(H) is formed as (Si + j Sr) H, whose real part is Im(Sa conj(H))
  // and whose imaginary part is Re(Sa conj(H)), so no operand is negated.
  assign mul_a = {spectrum_real, spectrum_imag};
  assign mul_b = {17'(seed_imag), 17'(seed_real)};
  assign square_seed = {seed_imag, seed_real};

  // Stage 2 holds Sa for the odd multiples, or the seed on a tertiary step,
  // whose X is formed from it.
  always_ff @(posedge clk) begin
    spectrum_real_2 <= (group_1 == 2'd0) ? 16'(seed_real) : spectrum_real;
    spectrum_imag_2 <= (group_1 == 2'd0) ? 16'(seed_imag) : spectrum_imag;
  end

  logic               valid_2;
  logic               side_2;
  logic [1:0]         group_2;
  logic [1:0]         gap_2;
  logic signed [15:0] predicted_real_2;
  logic signed [15:0] predicted_imag_2;
  logic signed [11:0] seed_real_2;
  logic signed [11:0] seed_imag_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    side_2 <= side_1;
    group_2 <= group_1;
    gap_2 <= gap_1;
    predicted_real_2 <= predicted_real;
    predicted_imag_2 <= predicted_imag;
    seed_real_2 <= seed_real;
    seed_imag_2 <= seed_imag;
  end

  // STAGE 2: PRODUCTS
  logic               valid_3;
  logic               side_3;
  logic [1:0]         group_3;
  logic [1:0]         gap_3;
  logic signed [15:0] predicted_real_3;
  logic signed [15:0] predicted_imag_3;
  logic signed [28:0] z_real;
  logic signed [28:0] z_imag;
  logic [23:0]        power;
  logic signed [18:0] received_real_times [4];   // Sr times 1, 3, 5, 7
  logic signed [18:0] received_imag_times [4];
  logic signed [17:0] seed_real_times [4];       // Hr times 1, 9, 25, 49
  logic signed [17:0] seed_imag_times [4];

  function automatic logic signed [18:0] times_odd(input logic signed [15:0] value,
                                                   input logic [1:0] index);
    logic signed [18:0] wide;
    wide = 19'(value);
    case (index)
      2'd0:    return wide;
      2'd1:    return (wide <<< 1) + wide;
      2'd2:    return (wide <<< 2) + wide;
      default: return (wide <<< 3) - wide;
    endcase
  endfunction

  // 9 H, then 25 H = 16 H + 9 H and 49 H = 2 (25 H) - H, one adder each.
  function automatic logic signed [71:0] times_squares(input logic signed [11:0] value);
    logic signed [17:0] wide;
    logic signed [17:0] nine;
    logic signed [17:0] twenty_five;
    logic signed [17:0] forty_nine;
    wide = 18'(value);
    nine = (wide <<< 3) + wide;
    twenty_five = (wide <<< 4) + nine;
    forty_nine = (twenty_five <<< 1) - wide;
    return {forty_nine, twenty_five, nine, wide};
  endfunction

  logic signed [71:0] seed_real_squares;
  logic signed [71:0] seed_imag_squares;

  assign seed_real_squares = times_squares(seed_real_2);
  assign seed_imag_squares = times_squares(seed_imag_2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    side_3 <= side_2;
    group_3 <= group_2;
    gap_3 <= gap_2;
    predicted_real_3 <= predicted_real_2;
    predicted_imag_3 <= predicted_imag_2;
    for (int index = 0; index < 4; index++) begin
      received_real_times[index] <= times_odd(spectrum_real_2, 2'(index));
      received_imag_times[index] <= times_odd(spectrum_imag_2, 2'(index));
      seed_real_times[index] <= seed_real_squares[18*index +: 18];
      seed_imag_times[index] <= seed_imag_squares[18*index +: 18];
    end
    // no energy in a tertiary X
    if (group_2 == 2'd0) begin
      seed_real_times[0] <= '0;
      seed_imag_times[0] <= '0;
    end
  end

  // The shared multiplier and the squarers deliver at the end of stage 2.
  // Both products fit 29 bits, so the upper bits are only sign.
  assign z_real = mul_product[62:34];
  assign z_imag = mul_product[28:0];
  assign power = seed_power;

  // PAIR SIGNS
  // The equalizer forms the signs from its pair combination, which holds the
  // step's two products at the end of 4n + 16.
  logic        pair_measured;          // signs held for the next tertiary step
  logic        sign_negative_real;     // sr = -1
  logic        sign_negative_imag;     // si = -1

  // Step 0 has no pair before it, so its chains take no correction.
  always_ff @(posedge clk) begin
    if (at_8) begin
      pair_measured <= 1'b0;
    end else if (pair_measure) begin
      pair_measured <= 1'b1;
      sign_negative_real <= pair_scale_low;
      sign_negative_imag <= pair_turn_low;
    end
  end

  // STAGE 3: DECISION AND ERROR
  // Each axis is decided on the full product against 2, 4 and 6 times the
  // seed's power. With m = z or ~z and s the sign, |z| >= kq is tested as
  // m + s - kq >= 0, so no magnitude is formed ahead of the comparison.
  function automatic logic [1:0] level_index(input logic signed [28:0] value, input logic [23:0] q,
                                             input logic [1:0] group);
    logic        sign;
    logic [31:0] magnitude_less;
    logic [31:0] not_q2;
    logic [31:0] not_q4;
    logic [63:0] row_6;
    logic [31:0] difference_2;
    logic [31:0] difference_4;
    logic [31:0] difference_6;
    logic        above_2;
    logic        above_4;
    logic        above_6;
    sign = value[28];
    magnitude_less = 32'(value[27:0] ^ {28{sign}});
    not_q2 = ~32'({q, 1'b0});
    not_q4 = ~32'({q, 2'b00});
    difference_2 = prefix_add(compress(magnitude_less, not_q2, 32'(sign)), 1'b1);
    difference_4 = prefix_add(compress(magnitude_less, not_q4, 32'(sign)), 1'b1);
    row_6 = compress(magnitude_less, not_q4, not_q2);
    row_6[32] = sign;
    difference_6 = prefix_add(compress(row_6[31:0], row_6[63:32], 32'd1), 1'b1);
    above_2 = !difference_2[31];
    above_4 = !difference_4[31];
    above_6 = !difference_6[31];
    if (group == 2'd0 || !above_2) begin
      return 2'd0;
    end
    if (group == 2'd1 || !above_4) begin
      return 2'd1;
    end
    if (!above_6) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // X = (+-first) + (+-second) - first energy - second energy. A negated
  // term is its complement plus one, and so is each energy.
  function automatic logic signed [21:0] error_sum(input logic signed [18:0] first,
                                                   input logic first_negative,
                                                   input logic signed [18:0] second,
                                                   input logic second_negative,
                                                   input logic signed [17:0] first_energy,
                                                   input logic signed [17:0] second_energy);
    logic [31:0] first_term;
    logic [31:0] second_term;
    logic [63:0] row_1;
    logic [63:0] row_2;
    logic [31:0] total;
    first_term = 32'(22'(signed'(first ^ {19{first_negative}})));
    second_term = 32'(22'(signed'(second ^ {19{second_negative}})));
    row_1 = compress(first_term, second_term, ~32'(22'(first_energy)));
    row_1[32] = first_negative;
    row_2 = compress(row_1[31:0], row_1[63:32], ~32'(22'(second_energy)));
    row_2[32] = second_negative;
    total = prefix_add(compress(row_2[31:0], row_2[63:32], 32'd1), 1'b1);
    return total[21:0];
  endfunction

  // k T for the gap to the side's next carrier
  function automatic logic signed [18:0] times_gap(input logic signed [15:0] value,
                                                   input logic [1:0] gap);
    logic signed [18:0] wide;
    wide = 19'(value);
    case (gap)
      2'd0:    return wide;
      2'd1:    return wide <<< 1;
      default: return (wide <<< 2) + wide;
    endcase
  endfunction

  logic               side_4;
  logic [1:0]         group_4;
  logic [1:0]         gap_4;
  logic signed [15:0] predicted_real_4;
  logic signed [15:0] predicted_imag_4;
  logic [1:0]         index_real;
  logic [1:0]         index_imag;
  logic               negative_real;
  logic               negative_imag;
  logic signed [21:0] x_real;              // X = S conj(D) - |D|^2 H
  logic signed [21:0] x_imag;
  logic signed [18:0] side_slope_real_3;
  logic signed [18:0] side_slope_imag_3;
  logic signed [18:0] scaled_slope_real;   // k T
  logic signed [18:0] scaled_slope_imag;
  logic signed [19:0] trend_real;          // P + k T
  logic signed [19:0] trend_imag;
  logic signed [15:0] slope_real [2];      // per side, + then -
  logic signed [15:0] slope_imag [2];

  assign index_real = level_index(z_real, power, group_3);
  assign index_imag = level_index(z_imag, power, group_3);

  // A tertiary carrier is decided by the previous pair's signs, (sr, -si) on
  // the plus side and (sr, si) on the minus side. Stages 1 and 2 have put H
  // in place of Sa and left out the energy, so X is the seed turned by the
  // signs.
  assign negative_real = (group_3 == 2'd0) ? sign_negative_real : z_real[28];
  assign negative_imag = (group_3 == 2'd0) ? (sign_negative_imag ^ !side_3) : z_imag[28];
  assign side_slope_real_3 = times_gap(slope_real[side_3], gap_3);
  assign side_slope_imag_3 = times_gap(slope_imag[side_3], gap_3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    side_4 <= side_3;
    group_4 <= group_3;
    gap_4 <= gap_3;
    predicted_real_4 <= predicted_real_3;
    predicted_imag_4 <= predicted_imag_3;
    x_real <= error_sum(received_real_times[index_real], negative_real,
                        received_imag_times[index_imag], negative_imag,
                        seed_real_times[index_real], seed_real_times[index_imag]);
    x_imag <= error_sum(received_imag_times[index_real], negative_real,
                        received_real_times[index_imag], !negative_imag,
                        seed_imag_times[index_real], seed_imag_times[index_imag]);
    scaled_slope_real <= side_slope_real_3;
    scaled_slope_imag <= side_slope_imag_3;
    trend_real <= 20'(predicted_real_3) + 20'(side_slope_real_3);
    trend_imag <= 20'(predicted_imag_3) + 20'(side_slope_imag_3);
  end

  // STAGE 4: CORRECTION AND NEXT PREDICTION
  // level += rnd(X, a), slope += rnd(X, b), each saturated to 16 bits, and the
  // next prediction sat(level + k slope). Each group has its own fixed
  // shifts, so no shifter is variable.
  logic [3:0] level_shift;
  logic [3:0] slope_shift;

  assign level_shift = (group_4 == 2'd2) ? 4'd8 : 4'd6;
  assign slope_shift = (group_4 == 2'd0) ? 4'd8 : (group_4 == 2'd1) ? 4'd7 : 4'd9;

  function automatic logic signed [19:0] shift_down(input logic signed [21:0] value,
                                                    input logic [3:0] amount);
    case (amount)
      4'd6:    return 20'(value >>> 6);
      4'd7:    return 20'(value >>> 7);
      4'd8:    return 20'(value >>> 8);
      default: return 20'(value >>> 9);
    endcase
  endfunction

  function automatic logic round_bit(input logic signed [21:0] value, input logic [3:0] amount);
    case (amount)
      4'd6:    return value[5];
      4'd7:    return value[6];
      4'd8:    return value[7];
      default: return value[8];
    endcase
  endfunction

  // The saturations cannot be waited for, so the next prediction is summed
  // for each case in parallel and chosen afterwards. A correction with the
  // sign of X can only push level and slope out on that side.
  function automatic logic signed [43:0] correct(input logic signed [21:0] x,
                                                 input logic signed [15:0] predicted,
                                                 input logic signed [15:0] slope,
                                                 input logic signed [18:0] scaled_slope,
                                                 input logic signed [19:0] trend,
                                                 input logic [3:0] shift_a,
                                                 input logic [3:0] shift_b,
                                                 input logic [1:0] gap,
                                                 input logic follow_on);
    logic signed [19:0] level_part;
    logic signed [19:0] slope_part;
    logic               level_carry;
    logic               slope_carry;
    logic signed [19:0] slope_first;
    logic signed [19:0] slope_second;
    logic [19:0]        carry_first;
    logic [19:0]        carry_second;
    logic signed [19:0] limit;
    logic signed [19:0] scaled_limit;
    logic signed [19:0] level;
    logic signed [19:0] new_slope;
    logic signed [19:0] both_free;
    logic signed [19:0] level_held;
    logic signed [19:0] slope_held;
    logic               level_over;
    logic               slope_over;
    logic signed [15:0] next_slope;
    logic signed [15:0] next_predicted;
    logic signed [11:0] next_seed;

    level_part = shift_down(x, shift_a);
    slope_part = shift_down(x, shift_b);
    level_carry = round_bit(x, shift_a);
    slope_carry = round_bit(x, shift_b);
    case (gap)
      2'd0: begin
        slope_first = slope_part;
        carry_first = 20'(slope_carry);
      end
      2'd1: begin
        slope_first = slope_part <<< 1;
        carry_first = 20'({slope_carry, 1'b0});
      end
      default: begin
        slope_first = slope_part <<< 2;
        carry_first = 20'({slope_carry, 2'b00});
      end
    endcase
    slope_second = (gap == 2'd2) ? slope_part : 20'sd0;
    carry_second = (gap == 2'd2) ? 20'(slope_carry) : 20'd0;
    limit = x[21] ? -20'sd32768 : 20'sd32767;
    case (gap)
      2'd0:    scaled_limit = limit;
      2'd1:    scaled_limit = limit <<< 1;
      default: scaled_limit = x[21] ? -20'sd163840 : 20'sd163835;
    endcase

    level = 20'(predicted) + level_part + 20'(level_carry);
    new_slope = 20'(slope) + slope_part + 20'(slope_carry);
    both_free = trend + level_part + 20'(level_carry) + slope_first + slope_second + carry_first
              + carry_second;
    level_held = limit + 20'(scaled_slope) + slope_first + slope_second + carry_first + carry_second;
    slope_held = 20'(predicted) + level_part + 20'(level_carry) + scaled_limit;
    level_over = (level > 20'sd32767) || (level < -20'sd32768);
    slope_over = (new_slope > 20'sd32767) || (new_slope < -20'sd32768);

    if (!follow_on) begin
      next_slope = slope;
      next_predicted = saturate_16(trend);
      next_seed = saturate_12(trend);
    end else begin
      next_slope = saturate_16(new_slope);
      if (level_over && slope_over) begin
        next_predicted = x[21] ? 16'sh8000 : 16'sh7FFF;
        next_seed = x[21] ? 12'sh800 : 12'sh7FF;
      end else if (level_over) begin
        next_predicted = saturate_16(level_held);
        next_seed = saturate_12(level_held);
      end else if (slope_over) begin
        next_predicted = saturate_16(slope_held);
        next_seed = saturate_12(slope_held);
      end else begin
        next_predicted = saturate_16(both_free);
        next_seed = saturate_12(both_free);
      end
    end
    return {next_slope, next_predicted, next_seed};
  endfunction

  logic signed [43:0] corrected_real;
  logic signed [43:0] corrected_imag;

  logic follow_step;

  assign follow_step = follow && (pair_measured || (group_4 != 2'd0));
  assign corrected_real = correct(x_real, predicted_real_4, slope_real[side_4], scaled_slope_real,
                                  trend_real, level_shift, slope_shift, gap_4, follow_step);
  assign corrected_imag = correct(x_imag, predicted_imag_4, slope_imag[side_4], scaled_slope_imag,
                                  trend_imag, level_shift, slope_shift, gap_4, follow_step);
  assign next_predicted_real = corrected_real[27:12];
  assign next_predicted_imag = corrected_imag[27:12];
  assign next_seed_real = corrected_real[11:0];
  assign next_seed_imag = corrected_imag[11:0];

  always_ff @(posedge clk) begin
    if (at_8) begin
      slope_real[0] <= '0;
      slope_imag[0] <= '0;
      slope_real[1] <= '0;
      slope_imag[1] <= '0;
    end else if (valid_4) begin
      slope_real[side_4] <= corrected_real[43:28];
      slope_imag[side_4] <= corrected_imag[43:28];
    end
  end

  // ESTIMATE WORDS
  // Word 0 in count 7, word 1 in count 8, word k of step n in count 4n + 15.
  logic [23:0] held_seed;

  always_ff @(posedge clk) begin
    if (valid_2 && !side_2) begin
      held_seed <= {seed_imag_2, seed_real_2};
    end
  end

  always_comb begin
    if (at_7) begin
      write_index = 7'd0;
      write_word = {4'd0, data_exponent, spectrum_exponent[5:0], SEED_NOISE, read_data[31:16], 4'd0,
                    read_data[15:0], 4'd0};
    end else if (at_8) begin
      write_index = 7'd1;
      write_word = {SEED_NOISE, SEED_NOISE, pilot_minus_imag, pilot_minus_real, pilot_plus_imag,
                    pilot_plus_real};
    end else begin
      write_index = word_index;
      write_word = {SEED_NOISE, SEED_NOISE, seed_imag_2, seed_real_2, held_seed};
    end
  end

endmodule
