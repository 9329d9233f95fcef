// 512-word by 32-bit single-port SRAM with registered pins and read capture.
module amdem_sram_512x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        read_en,
    input  logic        write_en,
    input  logic [8:0] address,
    input  logic [31:0] write_data,
    input  logic [31:0] write_mask,   // bit write enables
    output logic [31:0] read_data     // third cycle after read_en
);

  // PIN REGISTERS
  logic        read_q;
  logic        write_q;
  logic [8:0] address_q;
  logic [31:0] data_q;
  logic [31:0] mask_q;
  logic [31:0] dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      read_q <= read_en;
      write_q <= write_en;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address;
    data_q <= write_data;
      mask_q <= write_mask;
  end

  // MACRO
  // The datasheet asks for A_DLY tied high. BIST is unused.
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(read_q | write_q),
      .A_WEN(write_q),
      .A_REN(read_q),
      .A_ADDR(address_q),
      .A_DIN(data_q),
      .A_DLY(1'b1),
      .A_DOUT(dout),
      .A_BM(mask_q),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR(9'd0),
      .A_BIST_DIN(32'd0),
      .A_BIST_BM(32'd0)
  );

  // READ CAPTURE
  // Loaded every cycle with no logic ahead of it. The macro holds DOUT until
  // its next read, so the captured word stays valid until then.
  always_ff @(posedge clk) begin
    read_data <= dout;
  end

endmodule
