// LLR beat FIFO and the output register of the link.
module amdem_llr_out #(
    parameter int DEPTH = 10
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        push,
    input  logic [35:0] push_data,
    input  logic [4:0]  push_chan,
    input  logic [7:0]  push_carrier,
    output logic        pop,           // an entry left the FIFO
    output logic        llr_valid,
    input  logic        llr_ready,
    output logic [35:0] llr_data,
    output logic [4:0]  llr_chan,
    output logic [7:0]  llr_carrier
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic                     empty;
  logic                     load;
  logic [48:0]              storage [DEPTH];
  logic [48:0]              head;

  // POINTERS
  assign empty = (count == '0);
  assign load = !empty && (!llr_valid || llr_ready);
  assign pop = load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (load) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + {{POINTER_WIDTH{1'b0}}, push} - {{POINTER_WIDTH{1'b0}}, load};
    end
  end

  // STORAGE
  // Each entry has its own clock gate in place of a load enable, so its
  // flops need no hold multiplexer.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [48:0] word;

    amdem_clock_gate u_entry_gate (
        .clk(clk),
        .enable(push && write_pointer == POINTER_WIDTH'(entry)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {push_chan, push_carrier, push_data};
    end

    assign storage[entry] = word;
  end

  assign head = storage[read_pointer];

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
    end else if (load) begin
      llr_valid <= 1'b1;
    end else if (llr_ready) begin
      llr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      llr_chan <= head[48:44];
      llr_carrier <= head[43:36];
      llr_data <= head[35:0];
    end
  end

endmodule
