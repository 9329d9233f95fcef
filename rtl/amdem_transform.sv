// Radix-2 butterfly sequencer for the 256-point transforms, with block floating point.
module amdem_transform (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic        inverse,               // held for the whole transform
    input  logic        rebuild,               // keep only blanked samples of the inverse output
    input  logic [15:0] start_peak,
    output logic        busy,
    output logic        done,
    output logic [4:0]  exponent,
    output logic [15:0] peak,
    output logic [6:0]  mask_index,
    input  logic [1:0]  mask_pair,
    output logic        bank_read_en,
    output logic [7:0]  bank0_read_address,
    output logic [7:0]  bank1_read_address,
    input  logic [31:0] bank0_read_data,
    input  logic [31:0] bank1_read_data,
    output logic        bank_write_en,
    output logic [7:0]  bank0_write_address,
    output logic [7:0]  bank1_write_address,
    output logic [31:0] bank0_write_data,
    output logic [31:0] bank1_write_data,
    output logic [31:0] mul_a,
    output logic [33:0] mul_b,
    input  logic [67:0] mul_product
);

  // A butterfly issued in cycle t requests its writes in t + WRITE_STAGE. A
  // stage issues 128 butterflies and then waits until the last result has
  // been written, so that the next stage never reads a point still in flight.
  localparam int WRITE_STAGE = 7;
  localparam int STAGE_CYCLES = 128 + WRITE_STAGE;
  localparam int PIPE_DEPTH = WRITE_STAGE + 1;

  // ARITHMETIC HELPERS
  function automatic logic signed [19:0] round_product(input logic signed [33:0] value);
    logic signed [33:0] biased;
    biased = value + 34'sd8192;
    return biased[33:14];
  endfunction

  function automatic logic [15:0] scale(input logic signed [20:0] value, input logic [1:0] shift);
    logic signed [20:0] biased;
    logic signed [20:0] shifted;
    case (shift)
      2'd1: biased = value + 21'sd1;
      2'd2: biased = value + 21'sd2;
      default: biased = value;
    endcase
    shifted = biased >>> shift;
    if (shifted > 21'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -21'sd32768) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    return value[15] ? -value : value;
  endfunction

  function automatic logic [15:0] larger(input logic [15:0] first, input logic [15:0] second);
    return (first > second) ? first : second;
  endfunction

  function automatic logic [1:0] stage_shift(input logic [15:0] value);
    if (value >= 16'd16384) begin
      return 2'd2;
    end else if (value >= 16'd8192) begin
      return 2'd1;
    end else begin
      return 2'd0;
    end
  endfunction

  // CLOCK GATE
  logic gated_clk;

  amdem_clock_gate u_clock_gate (
      .clk(clk),
      .enable(start | busy),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
  );

  // STAGE SEQUENCER
  logic       running;
  logic [7:0] cycle;
  logic [2:0] stage;
  logic       last_stage;
  logic       issue;

  assign last_stage = stage == 3'd7;
  assign issue = running & ~cycle[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      cycle <= 8'd0;
      stage <= 3'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        running <= 1'b1;
        cycle <= 8'd0;
        stage <= 3'd0;
      end else if (running) begin
        if (!last_stage && cycle == 8'(STAGE_CYCLES - 1)) begin
          cycle <= 8'd0;
          stage <= stage + 3'd1;
        end else if (last_stage && cycle == 8'(STAGE_CYCLES)) begin
          running <= 1'b0;
          done <= 1'b1;
        end else begin
          cycle <= cycle + 8'd1;
        end
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

  // PIPELINE CONTROL
  // Bit i of these pipes belongs to the butterfly issued i + 1 cycles ago.
  logic [PIPE_DEPTH-1:0] valid_pipe;
  logic [4:0]            first_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[PIPE_DEPTH-2:0], issue};
      first_pipe <= {first_pipe[3:0], issue & (cycle[6:0] == 7'd0)};
    end
  end

  // BUTTERFLY ADDRESSES
  // The two points differ in bit "position". Their parities differ, so one lies
  // in each bank, and "swap" marks point a in bank 1.
  logic [6:0] butterfly;
  logic [2:0] position;
  logic [7:0] low_mask;
  logic [7:0] point_a;
  logic [7:0] point_b;
  logic [6:0] twiddle_index;
  logic       swap;
  logic [6:0] bank0_word;
  logic [6:0] bank1_word;
  logic       mask_enable;
  logic [1:0] keep;

  assign butterfly = cycle[6:0];
  assign position = inverse ? 3'd7 - stage : stage;
  assign low_mask = (8'd1 << position) - 8'd1;
  assign point_a = (({1'b0, butterfly} & ~low_mask) << 1) | ({1'b0, butterfly} & low_mask);
  assign point_b = point_a | (8'd1 << position);
  assign twiddle_index = (butterfly & low_mask[6:0]) << (3'd7 - position);
  assign swap = ^point_a;
  assign bank0_word = swap ? point_b[7:1] : point_a[7:1];
  assign bank1_word = swap ? point_a[7:1] : point_b[7:1];

  assign bank_read_en = issue;
  assign bank0_read_address = {1'b0, bank0_word};
  assign bank1_read_address = {1'b0, bank1_word};

  // The last inverse stage writes points 2m and 2m+1, which hold window
  // samples rev7(m) and rev7(m) + 128.
  assign mask_index = {butterfly[0], butterfly[1], butterfly[2], butterfly[3], butterfly[4], butterfly[5], butterfly[6]};
  assign mask_enable = rebuild & inverse & last_stage;
  assign keep = ~{2{mask_enable}} | mask_pair;

  // ADDRESS PIPE
  logic [6:0] bank0_word_pipe [PIPE_DEPTH-1];
  logic [6:0] bank1_word_pipe [PIPE_DEPTH-1];
  logic [6:0] twiddle_pipe [3];
  logic [5:0] swap_pipe;
  logic [1:0] b_select_pipe;
  logic       b_select_re;
  logic       b_select_im;
  logic [1:0] keep_pipe [6];

  always_ff @(posedge gated_clk) begin
    bank0_word_pipe[0] <= bank0_word;
    bank1_word_pipe[0] <= bank1_word;
    for (int i = 1; i < PIPE_DEPTH - 1; i++) begin
      bank0_word_pipe[i] <= bank0_word_pipe[i-1];
      bank1_word_pipe[i] <= bank1_word_pipe[i-1];
    end
    swap_pipe <= {swap_pipe[4:0], swap};
    b_select_pipe <= {b_select_pipe[0], ~swap};
    b_select_re <= b_select_pipe[1];
    b_select_im <= ~swap_pipe[1];
    twiddle_pipe[0] <= twiddle_index;
    twiddle_pipe[1] <= twiddle_pipe[0];
    twiddle_pipe[2] <= twiddle_pipe[1];
    keep_pipe[0] <= keep;
    for (int i = 1; i < 6; i++) begin
      keep_pipe[i] <= keep_pipe[i-1];
    end
  end

  // TWIDDLE
  // The forward product starts in the cycle the operands arrive, the inverse
  // one a cycle later behind the difference register.
  logic [15:0] twiddle_re;
  logic [15:0] twiddle_im;

  amdem_twiddle u_twiddle (
      .clk(gated_clk),
      .index(inverse ? twiddle_pipe[2] : twiddle_pipe[1]),
      .inverse(inverse),
      .twiddle_re(twiddle_re),
      .twiddle_im(twiddle_im)
  );

  // OPERANDS
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  // The B operand feeds the multiplier, so each of its components takes its
  // select from its own copy of the inverted swap, which cuts the fanout of
  // swap_pipe[2]. The copies have different inputs because synthesis merges
  // registers that share one.
  assign {a_im, a_re} = swap_pipe[2] ? bank1_read_data : bank0_read_data;
  assign b_re = b_select_re ? bank1_read_data[15:0] : bank0_read_data[15:0];
  assign b_im = b_select_im ? bank1_read_data[31:16] : bank0_read_data[31:16];

  // SUM AND DIFFERENCE
  // The forward butterfly carries X[a] here, the inverse one X[a] + X[b].
  logic signed [16:0] operand_re [2];
  logic signed [16:0] operand_im [2];
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;

  always_ff @(posedge gated_clk) begin
    operand_re[0] <= inverse ? 17'(a_re) + 17'(b_re) : 17'(a_re);
    operand_im[0] <= inverse ? 17'(a_im) + 17'(b_im) : 17'(a_im);
    difference_re <= 17'(a_re) - 17'(b_re);
    difference_im <= 17'(a_im) - 17'(b_im);
    operand_re[1] <= operand_re[0];
    operand_im[1] <= operand_im[0];
  end

  // MULTIPLIER OPERANDS
  assign mul_a = {twiddle_im, twiddle_re};
  assign mul_b = inverse ? {difference_im, difference_re} : {17'(b_im), 17'(b_re)};

  // COMBINE
  logic signed [33:0] product_re;
  logic signed [33:0] product_im;
  logic signed [19:0] rounded_re;
  logic signed [19:0] rounded_im;
  logic signed [20:0] combine_a_re;
  logic signed [20:0] combine_a_im;
  logic signed [20:0] combine_b_re;
  logic signed [20:0] combine_b_im;

  assign product_re = mul_product[33:0];
  assign product_im = mul_product[67:34];
  assign rounded_re = round_product(product_re);
  assign rounded_im = round_product(product_im);

  always_ff @(posedge gated_clk) begin
    combine_a_re <= inverse ? 21'(operand_re[1]) : 21'(operand_re[1]) + 21'(rounded_re);
    combine_a_im <= inverse ? 21'(operand_im[1]) : 21'(operand_im[1]) + 21'(rounded_im);
    combine_b_re <= 21'(operand_re[1]) - 21'(rounded_re);
    combine_b_im <= 21'(operand_im[1]) - 21'(rounded_im);
  end

  // SCALE AND ROUND
  logic [1:0]         shift;
  logic signed [20:0] scale_b_re;
  logic signed [20:0] scale_b_im;
  logic [31:0]        result_a;
  logic [31:0]        result_b;
  logic [31:0]        write_data0;
  logic [31:0]        write_data1;

  assign scale_b_re = inverse ? 21'(rounded_re) : combine_b_re;
  assign scale_b_im = inverse ? 21'(rounded_im) : combine_b_im;
  assign result_a = keep_pipe[5][0] ? {scale(combine_a_im, shift), scale(combine_a_re, shift)} : 32'd0;
  assign result_b = keep_pipe[5][1] ? {scale(scale_b_im, shift), scale(scale_b_re, shift)} : 32'd0;

  always_ff @(posedge gated_clk) begin
    write_data0 <= swap_pipe[5] ? result_b : result_a;
    write_data1 <= swap_pipe[5] ? result_a : result_b;
  end

  // BANK WRITE
  assign bank_write_en = valid_pipe[WRITE_STAGE-1];
  assign bank0_write_address = {1'b0, bank0_word_pipe[WRITE_STAGE-1]};
  assign bank1_write_address = {1'b0, bank1_word_pipe[WRITE_STAGE-1]};
  assign bank0_write_data = write_data0;
  assign bank1_write_data = write_data1;

  // PEAK AND EXPONENT
  // Each stage takes its shift from the previous stage's output peak when its
  // first butterfly reaches the combine stage, after the previous stage's
  // last result has entered the peak.
  logic [15:0] write_peak;
  logic        shift_load;

  always_ff @(posedge gated_clk) begin
    write_peak <= larger(larger(magnitude(bank0_write_data[15:0]), magnitude(bank0_write_data[31:16])), larger(magnitude(bank1_write_data[15:0]), magnitude(bank1_write_data[31:16])));
  end

  assign shift_load = valid_pipe[4] & first_pipe[4];

  always_ff @(posedge gated_clk) begin
    if (start) begin
      peak <= start_peak;
      exponent <= 5'd0;
    end else if (shift_load) begin
      shift <= stage_shift(peak);
      exponent <= exponent + 5'(stage_shift(peak));
      peak <= 16'd0;
    end else if (valid_pipe[WRITE_STAGE] && write_peak > peak) begin
      peak <= write_peak;
    end
  end

endmodule
