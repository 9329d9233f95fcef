// Per-carrier pass: carrier order, spectrum and estimate memories, acquisition and LLR output.
module amdem_pass (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Engine control
    input  logic        pass_start,
    output logic        pass_done,
    input  logic [4:0]  pass_chan,
    input  logic        pass_first_symbol,
    input  logic        pass_index_zero,
    input  logic        pass_last,
    input  logic        pass_zero,
    input  logic [8:0]  pass_blanked,
    input  logic [7:0]  pass_bank_exponent,
    input  logic [4:0]  z_shift,
    input  logic [4:0]  llr_shift,
    input  logic [11:0] group_shift,
    output logic [15:0] pass_rebuild_peak,

    // Lock test, with pass_done of a pass that updated the estimates
    output logic        pass_judged,
    output logic        pass_pilots_lost,
    output logic        pass_data_lost,
    output logic        pass_above_noise,

    // Transform banks
    output logic        pass_bank_read_en,
    output logic [7:0]  pass_bank_read_bin,
    input  logic [31:0] bank_read_data,
    output logic        pass_bank_write_en,
    output logic [7:0]  pass_bank_write_bin,
    output logic [31:0] pass_bank_write_data,

    // Shared multiplier
    output logic [31:0] pass_mul_a,
    output logic [33:0] pass_mul_b,
    input  logic [67:0] mul_product,

    // LLR link
    output logic        llr_valid,
    input  logic        llr_ready,
    output logic [35:0] llr_data,
    output logic [4:0]  llr_chan,
    output logic [7:0]  llr_carrier
);

  localparam int STAGES = 24;          // issue (0) to estimate write (23)
  localparam int PRESTEP = 8;
  localparam int FIFO_DEPTH = 10;      // beats reserved from issue to pop, 18 cycles
  localparam int ZERO_BINS = 103;
  localparam logic [5:0] PRIMARY_MARGIN = 6'd10;    // bits over the pilots' noise, less 2 g
  localparam logic [5:0] SECONDARY_MARGIN = 6'd10;

  // PASS STATE
  logic       busy;
  logic       issuing;
  logic       slots_done;
  logic [3:0] prestep_count;
  logic       phase;
  logic [7:0] carrier;                 // signed carrier index of the next slot
  logic       minus_pending;
  logic [4:0] reserved;                // FIFO entries promised to beats in flight
  logic [6:0] zero_left;
  logic [7:0] zero_bin;
  logic [10:0] estimate_base;
  logic       lanes_empty;
  logic       beats_on;
  logic       rebuild_on;
  logic       update_on;
  logic       prestep;
  logic       acquiring;
  logic       datapath_clk;

  assign beats_on = pass_last || pass_zero;
  assign rebuild_on = !pass_last && !pass_zero;
  assign update_on = pass_last && !pass_zero;
  assign prestep = busy && !issuing && !slots_done && !acquiring;

  // CONTROL LANE
  logic       lane_valid [STAGES];
  logic       lane_lead [STAGES];
  logic       lane_negative [STAGES];
  logic       lane_analog [STAGES];
  logic       lane_reference [STAGES];
  logic       lane_tertiary [STAGES];
  logic       lane_secondary [STAGES];
  logic       lane_primary [STAGES];
  logic [7:0] lane_bin [STAGES];

  // SLOT DECODE
  logic       slot_pair;
  logic       slot_beat;
  logic [6:0] slot_magnitude;
  logic [7:0] carrier_next;
  logic       issue_lead;
  logic       issue_minus;

  assign slot_magnitude = carrier[7] ? 7'(-carrier) : carrier[6:0];
  assign slot_pair = !carrier[7] && (carrier != 8'd0) && (slot_magnitude <= 7'd52);
  assign slot_beat = (carrier != 8'd0) && (carrier != 8'd1);

  always_comb begin
    case (carrier)
      8'hC7:   carrier_next = 8'd0;    // -57
      8'd0:    carrier_next = 8'd1;
      8'd26:   carrier_next = 8'd28;
      8'd52:   carrier_next = 8'd57;
      default: carrier_next = carrier + 8'd1;
    endcase
  end

  assign issue_lead = issuing && !phase && !minus_pending
                      && (!beats_on || !slot_beat || reserved < 5'(FIFO_DEPTH));
  assign issue_minus = issuing && minus_pending;

  // SEQUENCER
  logic fifo_pop;
  logic acquire_start;
  logic acquire_done;

  // Pass 0 of a channel's first symbol acquires the estimates before its prestep.
  assign acquire_start = pass_start && pass_index_zero && pass_first_symbol && !pass_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acquiring <= 1'b0;
    end else if (acquire_start) begin
      acquiring <= 1'b1;
    end else if (acquire_done) begin
      acquiring <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      slots_done <= 1'b0;
      prestep_count <= '0;
      phase <= 1'b0;
      carrier <= '0;
      minus_pending <= 1'b0;
      pass_done <= 1'b0;
      pass_judged <= 1'b0;
    end else begin
      pass_done <= 1'b0;
      pass_judged <= 1'b0;
      if (pass_start) begin
        busy <= 1'b1;
        issuing <= 1'b0;
        slots_done <= 1'b0;
        prestep_count <= '0;
        phase <= 1'b0;
        carrier <= 8'hAF;              // -81
        minus_pending <= 1'b0;
      end else if (prestep) begin
        prestep_count <= prestep_count + 1'b1;
        if (prestep_count == 4'(PRESTEP - 1)) begin
          issuing <= 1'b1;
        end
      end else if (issuing) begin
        phase <= !phase;
        if (issue_minus) begin
          minus_pending <= 1'b0;
        end
        if (issue_lead) begin
          minus_pending <= slot_pair;
          carrier <= carrier_next;
          if (carrier == 8'd81) begin
            issuing <= 1'b0;
            slots_done <= 1'b1;
          end
        end
      end else if (busy && !acquiring && lanes_empty && (zero_left == '0 || !rebuild_on)) begin
        busy <= 1'b0;
        pass_done <= 1'b1;
        pass_judged <= update_on;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      estimate_base <= {pass_chan, 6'd0} + {2'd0, pass_chan, 4'd0} + {5'd0, pass_chan, 1'b0};
    end
  end

  // ISSUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        lane_valid[stage] <= 1'b0;
      end
    end else begin
      lane_valid[0] <= issue_lead || issue_minus;
      for (int stage = 1; stage < STAGES; stage++) begin
        lane_valid[stage] <= lane_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_minus) begin
      lane_lead[0] <= 1'b0;
      lane_negative[0] <= 1'b1;
      lane_bin[0] <= 8'(-lane_bin[0]);
    end else begin
      lane_lead[0] <= 1'b1;
      lane_negative[0] <= carrier[7];
      lane_analog[0] <= (carrier == 8'd0);
      lane_reference[0] <= (carrier == 8'd1);
      lane_tertiary[0] <= (slot_magnitude >= 7'd2) && (slot_magnitude <= 7'd26);
      lane_secondary[0] <= (slot_magnitude >= 7'd28) && (slot_magnitude <= 7'd52);
      lane_primary[0] <= (slot_magnitude >= 7'd57);
      lane_bin[0] <= carrier;
    end
    for (int stage = 1; stage < STAGES; stage++) begin
      lane_lead[stage] <= lane_lead[stage-1];
      lane_negative[stage] <= lane_negative[stage-1];
      lane_analog[stage] <= lane_analog[stage-1];
      lane_reference[stage] <= lane_reference[stage-1];
      lane_tertiary[stage] <= lane_tertiary[stage-1];
      lane_secondary[stage] <= lane_secondary[stage-1];
      lane_primary[stage] <= lane_primary[stage-1];
      lane_bin[stage] <= lane_bin[stage-1];
    end
  end

  always_comb begin
    lanes_empty = 1'b1;
    for (int stage = 0; stage < STAGES; stage++) begin
      if (lane_valid[stage]) begin
        lanes_empty = 1'b0;
      end
    end
  end

  // CREDIT
  logic beat_issue;

  assign beat_issue = issue_lead && beats_on && slot_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {4'd0, beat_issue} - {4'd0, fifo_pop};
    end
  end

  // CLOCK GATE
  amdem_clock_gate u_datapath_gate (
      .clk(clk),
      .enable(busy),
      .test_enable(scan_en),
      .gated_clk(datapath_clk)
  );

  // PRESTEP
  // Pass 0 reads the bin 0 estimate word for eH and eD.
  logic        exponent_read;
  logic        capture_exponents;

  assign exponent_read = prestep && pass_index_zero && !pass_zero && (prestep_count == 4'd0);
  assign capture_exponents = prestep && pass_index_zero && !pass_zero && (prestep_count == 4'd3);

  // ACQUISITION
  logic        acquire_read_en;
  logic [7:0]  acquire_read_bin;
  logic        acquire_write_en;
  logic [6:0]  acquire_write_index;
  logic [63:0] acquire_write_word;
  logic [31:0] acquire_mul_a;
  logic        acquire_align_left;
  logic [31:0] aligned;                // Ya from the canceller
  logic [4:0]  acquire_align_amount;
  logic [33:0] acquire_mul_b;
  logic [23:0] acquire_square_seed;
  logic [23:0] acquire_seed_power;
  logic [29:0] combined_real;          // the equalizer's pair combination
  logic [29:0] combined_imag;
  logic [24:0] combined_power;
  logic        pair_scale_low;
  logic        pair_turn_low;

  amdem_acquisition u_acquisition (
      .clk(clk),
      .rst_n(rst_n),
      .start(acquire_start),
      .follow(pass_blanked == 9'd0),
      .spectrum_exponent(pass_bank_exponent),
      .group_shift(group_shift),
      .done(acquire_done),
      .read_en(acquire_read_en),
      .read_bin(acquire_read_bin),
      .read_data(bank_read_data),
      .align_left(acquire_align_left),
      .align_amount(acquire_align_amount),
      .spectrum(aligned),
      .write_en(acquire_write_en),
      .write_index(acquire_write_index),
      .write_word(acquire_write_word),
      .mul_a(acquire_mul_a),
      .mul_b(acquire_mul_b),
      .mul_product(mul_product),
      .square_seed(acquire_square_seed),
      .seed_power(acquire_seed_power),
      .pair_scale_low(pair_scale_low),
      .pair_turn_low(pair_turn_low)
  );

  // BANK READ
  assign pass_bank_read_en = acquire_read_en || (lane_valid[0] && !pass_zero);
  assign pass_bank_read_bin = acquire_read_en ? acquire_read_bin : lane_bin[0];

  // SPECTRUM STORE
  logic        spectrum_read;
  logic        spectrum_write;
  logic [31:0] spectrum_data;

  assign spectrum_read = lane_valid[0] && !pass_zero && !pass_index_zero;
  assign spectrum_write = lane_valid[3] && !pass_zero && pass_index_zero;

  amdem_sram_256x32 u_spectrum (
      .clk(clk),
      .rst_n(rst_n),
      .read_en(spectrum_read),
      .write_en(spectrum_write),
      .address(spectrum_write ? lane_bin[3] : lane_bin[0]),
      .write_data(bank_read_data),
      .read_data(spectrum_data)
  );

  // ESTIMATE MEMORY
  // Leads read in even cycles and words are written 23 cycles later, so the
  // single port never sees a read and a write together.
  logic        estimate_read;
  logic        estimate_write;
  logic [10:0] estimate_address;
  logic [63:0] estimate_word;
  logic [63:0] update_write_word;
  logic [63:0] update_write_mask;

  assign estimate_read = exponent_read || (lane_valid[0] && lane_lead[0] && !pass_zero);
  assign estimate_write = (lane_valid[23] && lane_lead[23] && update_on) || acquire_write_en;

  logic [6:0] read_word_index;
  logic [6:0] write_word_index;

  assign read_word_index = lane_bin[0][7] ? 7'(-lane_bin[0]) : lane_bin[0][6:0];
  assign write_word_index = lane_bin[23][7] ? 7'(-lane_bin[23]) : lane_bin[23][6:0];

  always_comb begin
    if (acquire_write_en) begin
      estimate_address = estimate_base + {4'd0, acquire_write_index};
    end else if (estimate_write) begin
      estimate_address = estimate_base + {4'd0, write_word_index};
    end else if (exponent_read) begin
      estimate_address = estimate_base;
    end else begin
      estimate_address = estimate_base + {4'd0, read_word_index};
    end
  end

  amdem_sram_2048x64 u_estimate (
      .clk(clk),
      .rst_n(rst_n),
      .read_en(estimate_read),
      .write_en(estimate_write),
      .address(estimate_address),
      .write_data(acquire_write_en ? acquire_write_word : update_write_word),
      .write_mask(acquire_write_en ? {64{1'b1}} : update_write_mask),
      .read_data(estimate_word)
  );

  // The bin 0 word's bits 63:60 hold the channel's acquisition age: the
  // acquisition writes 0 and each update pass writes one more, up to 15.
  logic [3:0]  symbol_age;
  logic [3:0]  age_next;

  always_ff @(posedge datapath_clk) begin
    if (capture_exponents) begin
      symbol_age <= estimate_word[63:60];
    end
  end

  assign age_next = symbol_age + {3'd0, symbol_age != 4'd15};

  // REBUILD WRITES
  // Carrier results take the write port when they arrive and the bins that
  // carry nothing are written with zero in the cycles between.
  logic carrier_write;

  assign carrier_write = lane_valid[17] && rebuild_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_bank_write_en <= 1'b0;
      zero_left <= '0;
    end else begin
      pass_bank_write_en <= 1'b0;
      if (pass_start) begin
        zero_left <= 7'(ZERO_BINS);
      end else if (carrier_write) begin
        pass_bank_write_en <= 1'b1;
      end else if (busy && rebuild_on && zero_left != '0) begin
        pass_bank_write_en <= 1'b1;
        zero_left <= zero_left - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      zero_bin <= 8'd27;
    end else if (carrier_write) begin
      pass_bank_write_bin <= lane_bin[17];
    end else if (busy && rebuild_on && zero_left != '0) begin
      pass_bank_write_bin <= zero_bin;
      case (zero_bin)
        8'd27:   zero_bin <= 8'd53;
        8'd56:   zero_bin <= 8'd82;
        8'd174:  zero_bin <= 8'd200;
        8'd203:  zero_bin <= 8'd229;
        default: zero_bin <= zero_bin + 8'd1;
      endcase
    end
  end

  // LOCK TEST
  // The pilot test takes the pair's combination at stage 10, where the
  // analog audio of bins +1 and -1 cancels, and compares it with the pair's
  // power in the next cycle. One sum of the update pass's errors at stage
  // 19 serves, in lane order, the primary side -81 to -57, the two pilots,
  // the 50 secondary carriers and the primary side +57 to +81, each judged
  // in the cycle after its last carrier. The pilots' sum is kept as its bit
  // length, against which each other sum's length tells whether its errors
  // stand far above the pilots' noise.
  logic [23:0]        pilot_power;
  logic [19:0]        error_power;
  logic               pilot_lane;
  logic               pilot_check;
  logic signed [30:0] pilot_error;       // Re(z+) - Re(z-) - P+ - P-
  logic [30:0]        pilot_magnitude;   // |pilot_error|, less one when negative
  logic               pilot_lost;
  logic               judge_lane;
  logic               judge_start;
  logic [25:0]        judged_error;      // 50 carriers of up to 2^20 - 1
  logic [4:0]         error_length;      // bit length of judged_error
  logic               side_check;
  logic               pilots_check;
  logic               secondary_check;
  logic               last_check;
  logic [4:0]         pilot_length;
  logic [4:0]         low_length;
  logic [3:0]         judged_group;
  logic [5:0]         noise_limit;       // pilot_length + 2 g
  logic               low_above;
  logic               secondary_above;
  logic               sum_above;

  assign pilot_lane = lane_valid[10] && lane_lead[10] && lane_reference[10] && update_on;

  always_ff @(posedge clk) begin
    if (pilot_lane) begin
      pilot_error <= 31'(signed'(combined_real)) - 31'(combined_power);
    end
  end

  assign pilot_magnitude = pilot_error[30] ? ~pilot_error : pilot_error;
  assign pilot_lost = pilot_error[30] ? (pilot_magnitude >= 31'(pilot_power[23:2]))
                                      : (pilot_magnitude > 31'(pilot_power[23:2]));

  assign judge_lane = lane_valid[19] && update_on
                      && (lane_primary[19] || lane_reference[19] || lane_secondary[19]);
  assign judge_start = lane_lead[19] && ((lane_bin[19] == 8'hAF) || (lane_bin[19] == 8'd1)
                                         || (lane_bin[19] == 8'd28) || (lane_bin[19] == 8'd57));

  always_ff @(posedge clk) begin
    if (judge_lane) begin
      judged_error <= (judge_start ? 26'd0 : judged_error) + 26'(error_power);
    end
  end

  always_comb begin
    error_length = 5'd0;
    for (int bit_index = 25; bit_index >= 0; bit_index--) begin
      if (error_length == 5'd0 && judged_error[bit_index]) begin
        error_length = 5'(bit_index + 1);
      end
    end
  end

  // SIDE CONTINUITY
  // Along each side, from the pilot outward, two new estimates four carriers
  // apart must lie within an octant of each other. The pass meets the minus
  // side's primary carriers first, from -81 inward, so the octants of -57 to
  // -60 are kept for -49 to -52.
  logic [2:0] update_octant;
  logic       carrier_lost;            // after carrier 81, see the equalizer
  logic       carrier_held;            // carrier_lost, kept for the plus side's far-above test
  logic [2:0] plus_octants [4];        // newest first
  logic [2:0] minus_octants [4];
  logic [2:0] edge_octants [4];        // -57, -58, -59, -60
  logic [2:0] plus_filled;
  logic [2:0] minus_filled;
  logic [2:0] span_step;
  logic [2:0] edge_step;
  logic       continuity_lane;
  logic       side_start;
  logic       span_full;
  logic       edge_lane;
  logic [1:0] edge_index;
  logic       side_jump;
  logic       jump_seen;

  function automatic logic octants_apart(input logic [2:0] step);
    return (step != 3'd7) && (step[2:1] != 2'd0);
  endfunction

  assign continuity_lane = lane_valid[21] && update_on && !lane_analog[21];
  assign side_start = (lane_bin[21] == 8'hAF) || (lane_bin[21] == 8'd1) || (lane_bin[21] == 8'hFF);
  assign span_full = lane_negative[21] ? (minus_filled == 3'd4) : (plus_filled == 3'd4);
  assign span_step = update_octant - (lane_negative[21] ? minus_octants[3] : plus_octants[3]);
  assign edge_lane = (lane_bin[21] >= 8'hCC) && (lane_bin[21] <= 8'hCF);
  assign edge_index = 2'(8'hCF - lane_bin[21]);
  assign edge_step = update_octant - edge_octants[edge_index];
  assign side_jump = continuity_lane && !side_start
                     && ((span_full && octants_apart(span_step)) || (edge_lane && octants_apart(edge_step)));

  always_ff @(posedge clk) begin
    if (continuity_lane && lane_negative[21]) begin
      minus_octants[0] <= update_octant;
      for (int place = 1; place < 4; place++) begin
        minus_octants[place] <= minus_octants[place-1];
      end
      minus_filled <= side_start ? 3'd1 : (minus_filled == 3'd4) ? 3'd4 : minus_filled + 3'd1;
    end
    if (continuity_lane && !lane_negative[21]) begin
      plus_octants[0] <= update_octant;
      for (int place = 1; place < 4; place++) begin
        plus_octants[place] <= plus_octants[place-1];
      end
      plus_filled <= side_start ? 3'd1 : (plus_filled == 3'd4) ? 3'd4 : plus_filled + 3'd1;
    end
    if (continuity_lane && (lane_bin[21] == 8'hC7)) begin
      edge_octants[0] <= update_octant;
      for (int place = 1; place < 4; place++) begin
        edge_octants[place] <= minus_octants[place-1];
      end
    end
  end

  // The sums' bit lengths are registered, so each is judged against the
  // pilots' noise a cycle after its own check.
  logic [4:0] length_q;
  logic       side_late;
  logic       pilots_late;
  logic       secondary_late;
  logic       last_late;
  logic       secondary_over;

  always_ff @(posedge clk) begin
    length_q <= error_length;
    if (last_check) begin
      carrier_held <= carrier_lost;
    end
    if (secondary_check) begin
      secondary_over <= judged_error > 26'(pilot_power);
    end
  end

  assign judged_group = secondary_late ? group_shift[7:4] : group_shift[3:0];
  assign noise_limit = (pilots_late ? 6'(length_q) : 6'(pilot_length)) + {1'b0, judged_group, 1'b0};
  assign sum_above = 7'(pilots_late ? low_length : length_q) > 7'(noise_limit) + 7'(secondary_late ? SECONDARY_MARGIN : PRIMARY_MARGIN);

  always_ff @(posedge clk) begin
    if (side_late && !last_late) begin
      low_length <= length_q;
    end
    if (pilots_late) begin
      pilot_length <= length_q;
      low_above <= sum_above;
    end
    if (secondary_late) begin
      secondary_above <= sum_above;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_check <= 1'b0;
      side_check <= 1'b0;
      pilots_check <= 1'b0;
      secondary_check <= 1'b0;
      last_check <= 1'b0;
      side_late <= 1'b0;
      pilots_late <= 1'b0;
      secondary_late <= 1'b0;
      last_late <= 1'b0;
      pass_pilots_lost <= 1'b0;
      pass_data_lost <= 1'b0;
      pass_above_noise <= 1'b0;
      jump_seen <= 1'b0;
    end else begin
      pilot_check <= pilot_lane;
      side_check <= judge_lane && (lane_bin[19] == 8'hC7 || lane_bin[19] == 8'd81);
      pilots_check <= judge_lane && (lane_bin[19] == 8'hFF);
      secondary_check <= judge_lane && (lane_bin[19] == 8'hCC);
      last_check <= judge_lane && (lane_bin[19] == 8'd81);
      side_late <= side_check;
      pilots_late <= pilots_check;
      secondary_late <= secondary_check;
      last_late <= last_check;
      if (pass_start) begin
        pass_pilots_lost <= 1'b0;
        pass_data_lost <= 1'b0;
        pass_above_noise <= 1'b0;
        jump_seen <= 1'b0;
      end
      if (side_jump) begin
        jump_seen <= 1'b1;
      end
      if (pilot_check) begin
        pass_pilots_lost <= pilot_lost;
      end
      if ((side_check && judged_error > 26'(pilot_power[23:3])) || (secondary_late && sum_above && secondary_over)
          || side_jump || (last_late && carrier_held
                           && (symbol_age == 4'd15 || low_above || secondary_above || sum_above))) begin
        pass_data_lost <= 1'b1;
      end
      if (last_late) begin
        pass_above_noise <= low_above || secondary_above || sum_above || jump_seen;
      end
      if (side_jump) begin
        pass_above_noise <= 1'b1;
      end
    end
  end

  // DATAPATH
  // The pair combination is forced on while the acquisition runs, whose
  // pair signs take its sums. The select is registered a stage early, so
  // that a flop drives it as before.
  logic        combine_pair;

  always_ff @(posedge clk) begin
    combine_pair <= acquiring || !lane_primary[8];
  end

  logic [5:0]  estimate_exponent;
  logic [5:0]  data_exponent;
  logic [33:0] equalizer_mul_b;
  logic [7:0]  noise_code;
  logic [3:0]  decision_real;          // sign and magnitude
  logic [3:0]  decision_imag;
  logic [31:0] rebuild_value;
  logic [35:0] beat_data;

  amdem_canceller u_canceller (
      .clk(datapath_clk),
      .index_zero(pass_index_zero),
      .bank_exponent(pass_bank_exponent),
      .group_shift(group_shift),
      .capture_exponents(capture_exponents),
      .stored_exponent(estimate_word[53:48]),
      .stored_data_exponent(estimate_word[59:54]),
      .estimate_exponent(estimate_exponent),
      .data_exponent(data_exponent),
      .align_analog(lane_analog[5]),
      .align_reference(lane_reference[5]),
      .align_tertiary(lane_tertiary[5]),
      .align_secondary(lane_secondary[5]),
      .acquiring(acquiring),
      .acquire_left(acquire_align_left),
      .acquire_amount(acquire_align_amount),
      .stored(spectrum_data),
      .bank(bank_read_data),
      .aligned(aligned),
      .clear_peak(prestep),
      .rebuild_valid(carrier_write),
      .rebuild_value(rebuild_value),
      .write_data(pass_bank_write_data),
      .peak(pass_rebuild_peak)
  );

  amdem_equalizer u_equalizer (
      .clk(datapath_clk),
      .first_symbol(pass_first_symbol),
      .group_shift(group_shift),
      .estimate_exponent(estimate_exponent),
      .data_exponent(data_exponent),
      .estimate_word(estimate_word),
      .read_negative(lane_negative[3]),
      .read_analog(lane_analog[3]),
      .read_primary(lane_primary[3]),
      .noise_code(noise_code),
      .aligned(aligned),
      .multiplier_b(equalizer_mul_b),
      .product(mul_product),
      .combine_pair(combine_pair),
      .combined_real(combined_real),
      .combined_imag(combined_imag),
      .combined_power(combined_power),
      .pair_scale_low(pair_scale_low),
      .pair_turn_low(pair_turn_low),
      .acquiring(acquiring),
      .square_seed(acquire_square_seed),
      .seed_power(acquire_seed_power),
      .decision_real(decision_real),
      .decision_imag(decision_imag),
      .apply_lead(lane_lead[15]),
      .apply_negative(lane_negative[15]),
      .apply_analog(lane_analog[15]),
      .apply_reference(lane_reference[15]),
      .rebuild_analog(lane_analog[16]),
      .rebuild_reference(lane_reference[16]),
      .rebuild_tertiary(lane_tertiary[16]),
      .rebuild_secondary(lane_secondary[16]),
      .rebuild_value(rebuild_value),
      .capture_pilot(lane_valid[8] && lane_reference[8] && lane_lead[8]),
      .capture_common(lane_valid[9] && lane_reference[9] && lane_lead[9]),
      .pilot_power(pilot_power),
      .error_power(error_power),
      .step_tertiary(lane_tertiary[18]),
      .step_lead(lane_lead[18]),
      .update_analog(lane_analog[19]),
      .update_reference(lane_reference[19]),
      .update_tertiary(lane_tertiary[19]),
      .update_secondary(lane_secondary[19]),
      .update_primary(lane_valid[19] && lane_primary[19]),
      .peak_start(lane_valid[19] && lane_bin[19] == 8'hAF),
      .age_next(age_next),
      .assemble_analog(lane_analog[22]),
      .assemble_primary(lane_primary[22]),
      .assemble_negative(lane_negative[22]),
      .write_word(update_write_word),
      .write_mask(update_write_mask),
      .update_octant(update_octant),
      .carrier_lost(carrier_lost)
  );

  // The acquisition borrows the shared multiplier before pass 0.
  assign pass_mul_a = acquiring ? acquire_mul_a : aligned;
  assign pass_mul_b = acquiring ? acquire_mul_b : equalizer_mul_b;

  amdem_demapper u_demapper (
      .clk(datapath_clk),
      .blanked(pass_blanked),
      .z_shift(z_shift),
      .llr_shift(llr_shift),
      .noise_code(noise_code),
      .carrier_lead(lane_valid[10] && lane_lead[10]),
      .combined_real(combined_real),
      .combined_imag(combined_imag),
      .combined_power(combined_power),
      .decide_tertiary(lane_tertiary[12]),
      .decide_secondary(lane_secondary[12]),
      .decision_real(decision_real),
      .decision_imag(decision_imag),
      .pack_tertiary(lane_tertiary[17]),
      .pack_secondary(lane_secondary[17]),
      .pack_zero(pass_zero),
      .beat_data(beat_data)
  );

  // LLR OUTPUT
  logic beat_push;

  assign beat_push = lane_valid[17] && lane_lead[17] && beats_on
                     && !lane_analog[17] && !lane_reference[17];

  amdem_llr_out #(
      .DEPTH(FIFO_DEPTH)
  ) u_llr_out (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(beat_push),
      .push_data(beat_data),
      .push_chan(pass_chan),
      .push_carrier(lane_bin[17]),
      .pop(fifo_pop),
      .llr_valid(llr_valid),
      .llr_ready(llr_ready),
      .llr_data(llr_data),
      .llr_chan(llr_chan),
      .llr_carrier(llr_carrier)
  );

endmodule
