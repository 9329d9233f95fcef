// Complex multiplier, 16+16 by 17+17 bits, products in two register stages.
module amdem_cmul (
    input  logic        clk,
    input  logic [31:0] a,        // imaginary 31:16, real 15:0
    input  logic [33:0] b,        // imaginary 33:17, real 16:0
    output logic [67:0] product   // imaginary 67:34, real 33:0
);

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [8:0]  b_re_high;
  logic signed [8:0]  b_im_high;
  logic signed [8:0]  b_re_low;
  logic signed [8:0]  b_im_low;

  // Each 17-bit operand is split into a signed upper half (bits 16:8) and an
  // unsigned lower half (bits 7:0, zero-extended), so that neither stage holds
  // a full multiply followed by a wide add.
  assign a_re = a[15:0];
  assign a_im = a[31:16];
  assign b_re_high = b[16:8];
  assign b_im_high = b[33:25];
  assign b_re_low = {1'b0, b[7:0]};
  assign b_im_low = {1'b0, b[24:17]};

  // STAGE 1 PARTIAL PRODUCTS
  logic signed [24:0] re_re_high;
  logic signed [24:0] im_im_high;
  logic signed [24:0] re_im_high;
  logic signed [24:0] im_re_high;
  logic signed [23:0] re_re_low;
  logic signed [23:0] im_im_low;
  logic signed [23:0] re_im_low;
  logic signed [23:0] im_re_low;

  always_ff @(posedge clk) begin
    re_re_high <= a_re * b_re_high;
    im_im_high <= a_im * b_im_high;
    re_im_high <= a_re * b_im_high;
    im_re_high <= a_im * b_re_high;
    re_re_low <= 24'(a_re * b_re_low);
    im_im_low <= 24'(a_im * b_im_low);
    re_im_low <= 24'(a_re * b_im_low);
    im_re_low <= 24'(a_im * b_re_low);
  end

  // STAGE 2 SUMS
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;

  always_ff @(posedge clk) begin
    sum_re <= (34'(re_re_high) <<< 8) + 34'(re_re_low) - (34'(im_im_high) <<< 8) - 34'(im_im_low);
    sum_im <= (34'(re_im_high) <<< 8) + 34'(re_im_low) + (34'(im_re_high) <<< 8) + 34'(im_re_low);
  end

  assign product = {sum_im, sum_re};

endmodule
