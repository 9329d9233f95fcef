// Sample rings and blanking mask with blanker writes ahead of engine reads.
module amdem_ring_store #(
    parameter int CHANNELS = 24
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_write_en,
    input  logic [4:0]  ring_write_chan,
    input  logic [8:0]  ring_write_pointer,
    input  logic [31:0] ring_write_sample,
    input  logic        mask_write_en,
    input  logic [4:0]  mask_write_chan,
    input  logic [8:0]  mask_write_pointer,
    input  logic        mask_write_bit,
    input  logic        ring_read_valid,
    output logic        ring_read_ready,
    input  logic [4:0]  ring_read_chan,
    input  logic [7:0]  ring_read_word,
    output logic [63:0] ring_read_data,      // even pointer in 31:0
    output logic        ring_read_data_valid,
    input  logic        mask_read_valid,
    output logic        mask_read_ready,
    input  logic [4:0]  mask_read_chan,
    input  logic [3:0]  mask_read_word,
    output logic [31:0] mask_read_data,
    output logic        mask_read_data_valid
);

  localparam int RINGS = (CHANNELS > 16) ? 3 : 2;

  // RING PORT SELECTION
  // Channel c lives in ring c/8 at words 256*(c mod 8) onwards, two samples
  // a word, and the odd sample of a pair in the upper half.
  logic [1:0]  write_ring;
  logic [1:0]  read_ring;
  logic [10:0] write_address;
  logic [10:0] read_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic        read_move;

  assign write_ring = ring_write_chan[4:3];
  assign read_ring = ring_read_chan[4:3];
  assign write_address = {ring_write_chan[2:0], ring_write_pointer[8:1]};
  assign read_address = {ring_read_chan[2:0], ring_read_word};
  assign write_data = {ring_write_sample, ring_write_sample};
  assign write_mask = ring_write_pointer[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  assign ring_read_ready = ~(ring_write_en & (write_ring == read_ring));
  assign read_move = ring_read_valid & ring_read_ready;

  logic [2:0]  ring_write_hit;
  logic [2:0]  ring_read_hit;
  logic [10:0] ring_address [3];

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      ring_write_hit[r] = ring_write_en & (write_ring == 2'(r));
      ring_read_hit[r] = read_move & (read_ring == 2'(r));
      ring_address[r] = ring_write_hit[r] ? write_address : read_address;
    end
  end

  // RING MACROS
  logic [63:0] ring0_read_data;
  logic [63:0] ring1_read_data;
  logic [63:0] ring2_read_data;

  amdem_sram_2048x64 u_ring0 (
      .clk(clk),
      .rst_n(rst_n),
      .read_en(ring_read_hit[0]),
      .write_en(ring_write_hit[0]),
      .address(ring_address[0]),
      .write_data(write_data),
      .write_mask(write_mask),
      .read_data(ring0_read_data)
  );

  amdem_sram_2048x64 u_ring1 (
      .clk(clk),
      .rst_n(rst_n),
      .read_en(ring_read_hit[1]),
      .write_en(ring_write_hit[1]),
      .address(ring_address[1]),
      .write_data(write_data),
      .write_mask(write_mask),
      .read_data(ring1_read_data)
  );

  if (RINGS > 2) begin : g_ring2
    amdem_sram_2048x64 u_ring2 (
        .clk(clk),
        .rst_n(rst_n),
        .read_en(ring_read_hit[2]),
        .write_en(ring_write_hit[2]),
        .address(ring_address[2]),
        .write_data(write_data),
        .write_mask(write_mask),
        .read_data(ring2_read_data)
    );
  end else begin : g_no_ring2
    assign ring2_read_data = 64'd0;
  end

  // RING READ RETURN
  // The capture registers inside the wrappers are the only load on the macro
  // outputs. The ring select follows the read to pick the captured word.
  logic [2:0] ring_return_valid;
  logic [1:0] ring_return_ring [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_return_valid <= 3'd0;
    end else begin
      ring_return_valid <= {ring_return_valid[1:0], read_move};
    end
  end

  always_ff @(posedge clk) begin
    ring_return_ring[0] <= read_ring;
    ring_return_ring[1] <= ring_return_ring[0];
    ring_return_ring[2] <= ring_return_ring[1];
  end

  assign ring_read_data_valid = ring_return_valid[2];

  always_comb begin
    case (ring_return_ring[2])
      2'd0: ring_read_data = ring0_read_data;
      2'd1: ring_read_data = ring1_read_data;
      default: ring_read_data = ring2_read_data;
    endcase
  end

  // MASK PORT
  // Channel c owns mask words 16*c to 16*c+15, one bit per ring sample.
  logic        mask_read_move;
  logic        mask_read_en;
  logic [8:0]  mask_address;
  logic [31:0] mask_bit_select;

  assign mask_read_ready = ~mask_write_en;
  assign mask_read_move = mask_read_valid & mask_read_ready;
  assign mask_read_en = mask_read_move;
  assign mask_address = mask_write_en ? {mask_write_chan, mask_write_pointer[8:5]} : {mask_read_chan, mask_read_word};
  assign mask_bit_select = 32'd1 << mask_write_pointer[4:0];

  amdem_sram_512x32 u_mask (
      .clk(clk),
      .rst_n(rst_n),
      .read_en(mask_read_en),
      .write_en(mask_write_en),
      .address(mask_address),
      .write_data({32{mask_write_bit}}),
      .write_mask(mask_bit_select),
      .read_data(mask_read_data)
  );

  logic [2:0] mask_return_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_return_valid <= 3'd0;
    end else begin
      mask_return_valid <= {mask_return_valid[1:0], mask_read_move};
    end
  end

  assign mask_read_data_valid = mask_return_valid[2];

endmodule
