// 256-word by 32-bit two-port SRAM, port A reads and port B writes.
module amdem_sram_2p_256x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        read_en,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data,      // third cycle after read_en
    input  logic        write_en,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data
);

  // PIN REGISTERS
  logic        read_q;
  logic        write_q;
  logic [7:0]  read_address_q;
  logic [7:0]  write_address_q;
  logic [31:0] data_q;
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
    read_address_q <= read_address;
    write_address_q <= write_address;
    data_q <= write_data;
  end

  // MACRO
  // The datasheet asks for A_DLY and B_DLY tied high. BIST is unused, and the
  // read port never writes.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(read_q),
      .A_WEN(1'b0),
      .A_REN(read_q),
      .A_ADDR(read_address_q),
      .A_DIN(32'd0),
      .A_DLY(1'b1),
      .A_DOUT(dout),
      .A_BM({32{1'b1}}),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR(8'd0),
      .A_BIST_DIN(32'd0),
      .A_BIST_BM(32'd0),
      .B_CLK(clk),
      .B_MEN(write_q),
      .B_WEN(write_q),
      .B_REN(1'b0),
      .B_ADDR(write_address_q),
      .B_DIN(data_q),
      .B_DLY(1'b1),
      .B_DOUT(),
      .B_BM({32{1'b1}}),
      .B_BIST_CLK(1'b0),
      .B_BIST_EN(1'b0),
      .B_BIST_MEN(1'b0),
      .B_BIST_WEN(1'b0),
      .B_BIST_REN(1'b0),
      .B_BIST_ADDR(8'd0),
      .B_BIST_DIN(32'd0),
      .B_BIST_BM(32'd0)
  );

  // READ CAPTURE
  always_ff @(posedge clk) begin
    read_data <= dout;
  end

endmodule
