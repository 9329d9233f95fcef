// Complex multiplier, 16+16 by 17+17 bits, products in two register stages.
module amdem_cmul (
    input  logic        clk,
    input  logic [31:0] a,        // imaginary 31:16, real 15:0
    input  logic [33:0] b,        // imaginary 33:17, real 16:0
    output logic [67:0] product   // imaginary 67:34, real 33:0
);

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [16:0] b_re;
  logic signed [16:0] b_im;

  assign a_re = a[15:0];
  assign a_im = a[31:16];
  assign b_re = b[16:0];
  assign b_im = b[33:17];

  // STAGE 1 PRODUCTS
  logic signed [32:0] re_re;
  logic signed [32:0] im_im;
  logic signed [32:0] re_im;
  logic signed [32:0] im_re;

  always_ff @(posedge clk) begin
    re_re <= a_re * b_re;
    im_im <= a_im * b_im;
    re_im <= a_re * b_im;
    im_re <= a_im * b_re;
  end

  // STAGE 2 SUMS
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;

  always_ff @(posedge clk) begin
    sum_re <= 34'(re_re) - 34'(im_im);
    sum_im <= 34'(re_im) + 34'(im_re);
  end

  assign product = {sum_im, sum_re};

endmodule
