// Combines the stored and rebuilt spectra, aligns each carrier to its estimate and writes the rebuild input.
module amdem_canceller (
    input  logic        clk,
    input  logic        index_zero,
    input  logic [7:0]  bank_exponent,
    input  logic [11:0] group_shift,
    input  logic        capture_exponents,
    input  logic [5:0]  stored_exponent,      // eH from the bin 0 estimate word
    input  logic [5:0]  stored_data_exponent, // eD from the bin 0 estimate word
    output logic [5:0]  estimate_exponent,
    output logic [5:0]  data_exponent,
    input  logic        align_analog,         // carrier group at stage 5
    input  logic        align_reference,
    input  logic        align_tertiary,
    input  logic        align_secondary,
    input  logic        acquiring,            // alignment set by the acquisition
    input  logic        acquire_left,
    input  logic [4:0]  acquire_amount,
    input  logic [31:0] stored,               // spectrum store, {imag, real}
    input  logic [31:0] bank,
    output logic [31:0] aligned,              // Ya
    input  logic        clear_peak,
    input  logic        rebuild_valid,
    input  logic [31:0] rebuild_value,
    output logic [31:0] write_data,
    output logic [15:0] peak
);

  // ROUNDING SHIFTS
  // rnd(x, n) is formed as ((2x >>> n) + 1) >>> 1, which also holds for n = 0.
  function automatic logic signed [15:0] round_16(input logic signed [15:0] value,
                                                  input logic [4:0] amount);
    logic signed [17:0] doubled;
    logic signed [17:0] shifted;
    doubled = {value[15], value, 1'b0};
    shifted = (doubled >>> amount) + 18'sd1;
    return shifted[16:1];
  endfunction

  function automatic logic signed [16:0] round_17(input logic signed [16:0] value,
                                                  input logic [4:0] amount);
    logic signed [18:0] doubled;
    logic signed [18:0] shifted;
    doubled = {value[16], value, 1'b0};
    shifted = (doubled >>> amount) + 19'sd1;
    return shifted[17:1];
  endfunction

  function automatic logic [4:0] limit_shift(input logic signed [11:0] value);
    if (value > 12'sd17) begin
      return 5'd17;
    end
    return value[4:0];
  endfunction

  // EXPONENTS
  logic signed [11:0] spectrum_exponent;     // eS
  logic signed [11:0] channel_exponent;      // eH
  logic signed [11:0] carrier_exponent;      // eD
  logic signed [11:0] rebuild_exponent;      // eR
  logic signed [11:0] combined_exponent;     // eY
  logic signed [11:0] difference;
  logic signed [11:0] data_difference;
  logic signed [11:0] group_difference [4];   // reference, tertiary, secondary, primary
  logic [4:0]         shift_stored;
  logic [4:0]         shift_rebuild;
  logic               analog_left;
  logic [4:0]         analog_amount;
  logic               group_left [4];
  logic [4:0]         group_amount [4];
  logic               align_left;
  logic [4:0]         align_amount;

  always_ff @(posedge clk) begin
    if (capture_exponents) begin
      spectrum_exponent <= 12'(signed'(bank_exponent));
      channel_exponent <= 12'(signed'(stored_exponent));
      carrier_exponent <= 12'(signed'(stored_data_exponent));
    end
  end

  assign estimate_exponent = channel_exponent[5:0];
  assign data_exponent = carrier_exponent[5:0];

  // The inputs are constant for a pass, so this chain settles in the prestep.
  always_ff @(posedge clk) begin
    rebuild_exponent <= channel_exponent + 12'(signed'(bank_exponent));
    if (index_zero) begin
      combined_exponent <= spectrum_exponent;
    end else if (rebuild_exponent > spectrum_exponent) begin
      combined_exponent <= rebuild_exponent + 12'sd1;
    end else begin
      combined_exponent <= spectrum_exponent + 12'sd1;
    end
    difference <= combined_exponent - channel_exponent;
    data_difference <= combined_exponent - carrier_exponent;
    shift_stored <= index_zero ? 5'd0 : limit_shift(combined_exponent - spectrum_exponent);
    shift_rebuild <= limit_shift(combined_exponent - rebuild_exponent);
    group_difference[0] <= data_difference;
    group_difference[1] <= data_difference + 12'(group_shift[11:8]);
    group_difference[2] <= data_difference + 12'(group_shift[7:4]);
    group_difference[3] <= data_difference + 12'(group_shift[3:0]);
    analog_left <= !difference[11];
    analog_amount <= limit_shift(difference[11] ? -difference : difference);
    for (int group = 0; group < 4; group++) begin
      group_left[group] <= !group_difference[group][11];
      group_amount[group] <= limit_shift(group_difference[group][11] ? -group_difference[group]
                                                                     : group_difference[group]);
    end
  end

  // Bin 0 is aligned to eH and every other carrier to eD less its group's shift.
  always_comb begin
    if (acquiring) begin
      align_left = acquire_left;
      align_amount = acquire_amount;
    end else if (align_analog) begin
      align_left = analog_left;
      align_amount = analog_amount;
    end else if (align_reference) begin
      align_left = group_left[0];
      align_amount = group_amount[0];
    end else if (align_tertiary) begin
      align_left = group_left[1];
      align_amount = group_amount[1];
    end else if (align_secondary) begin
      align_left = group_left[2];
      align_amount = group_amount[2];
    end else begin
      align_left = group_left[3];
      align_amount = group_amount[3];
    end
  end

  // COMBINATION
  logic signed [15:0] source_real;
  logic signed [15:0] source_imag;
  logic signed [15:0] stored_term_real;
  logic signed [15:0] stored_term_imag;
  logic signed [15:0] rebuild_term_real;
  logic signed [15:0] rebuild_term_imag;
  logic signed [16:0] sum_real;
  logic signed [16:0] sum_imag;

  assign source_real = index_zero ? bank[15:0] : stored[15:0];
  assign source_imag = index_zero ? bank[31:16] : stored[31:16];

  always_ff @(posedge clk) begin
    stored_term_real <= round_16(source_real, shift_stored);
    stored_term_imag <= round_16(source_imag, shift_stored);
    if (index_zero) begin
      rebuild_term_real <= '0;
      rebuild_term_imag <= '0;
    end else begin
      rebuild_term_real <= round_16(bank[15:0], shift_rebuild);
      rebuild_term_imag <= round_16(bank[31:16], shift_rebuild);
    end
  end

  always_ff @(posedge clk) begin
    sum_real <= 17'(stored_term_real) + 17'(rebuild_term_real);
    sum_imag <= 17'(stored_term_imag) + 17'(rebuild_term_imag);
  end

  // ALIGNMENT
  function automatic logic signed [15:0] align(input logic signed [16:0] value,
                                               input logic left,
                                               input logic [4:0] amount);
    logic signed [33:0] widened;
    logic signed [16:0] rounded;
    if (left) begin
      widened = 34'(value) <<< amount;
      if (widened > 34'sd32767) begin
        return 16'sh7FFF;
      end
      if (widened < -34'sd32768) begin
        return 16'sh8000;
      end
      return widened[15:0];
    end
    rounded = round_17(value, amount);
    return rounded[15:0];
  endfunction

  always_ff @(posedge clk) begin
    aligned[15:0] <= align(sum_real, align_left, align_amount);
    aligned[31:16] <= align(sum_imag, align_left, align_amount);
  end

  // REBUILD INPUT AND PEAK
  logic [15:0] magnitude_real;
  logic [15:0] magnitude_imag;
  logic [15:0] magnitude;
  logic        magnitude_valid;

  assign magnitude_real = rebuild_value[15] ? 16'(-rebuild_value[15:0]) : rebuild_value[15:0];
  assign magnitude_imag = rebuild_value[31] ? 16'(-rebuild_value[31:16]) : rebuild_value[31:16];

  always_ff @(posedge clk) begin
    write_data <= rebuild_valid ? rebuild_value : 32'd0;
    magnitude <= (magnitude_real > magnitude_imag) ? magnitude_real : magnitude_imag;
    magnitude_valid <= rebuild_valid;
    if (clear_peak) begin
      peak <= '0;
    end else if (magnitude_valid && magnitude > peak) begin
      peak <= magnitude;
    end
  end

endmodule
