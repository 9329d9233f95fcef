// Combines the stored and rebuilt spectra, aligns them to the estimates and writes the rebuild input.
module amdem_canceller (
    input  logic        clk,
    input  logic        index_zero,
    input  logic        first_symbol,
    input  logic [7:0]  bank_exponent,
    input  logic        capture_exponents,
    input  logic [5:0]  stored_exponent,      // eH from the bin 0 estimate word
    output logic [5:0]  estimate_exponent,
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
  logic signed [11:0] rebuild_exponent;      // eR
  logic signed [11:0] combined_exponent;     // eY
  logic signed [11:0] difference;
  logic [4:0]         shift_stored;
  logic [4:0]         shift_rebuild;
  logic               align_left;
  logic [4:0]         align_amount;

  always_ff @(posedge clk) begin
    if (capture_exponents) begin
      spectrum_exponent <= 12'(signed'(bank_exponent));
      if (first_symbol) begin
        channel_exponent <= 12'(signed'(bank_exponent));
      end else begin
        channel_exponent <= 12'(signed'(stored_exponent));
      end
    end
  end

  assign estimate_exponent = channel_exponent[5:0];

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
    shift_stored <= index_zero ? 5'd0 : limit_shift(combined_exponent - spectrum_exponent);
    shift_rebuild <= limit_shift(combined_exponent - rebuild_exponent);
    align_left <= !difference[11];
    align_amount <= limit_shift(difference[11] ? -difference : difference);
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
