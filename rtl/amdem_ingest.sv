// Sample pin registers, tag check, channel sync flags and the sample FIFO.
module amdem_ingest #(
    parameter int CHANNELS = 24
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        smp_valid,
    input  logic [15:0] smp_i,
    input  logic [15:0] smp_q,
    input  logic [4:0]  smp_chan,
    input  logic        smp_start,
    output logic        fifo_valid,
    input  logic        fifo_pop,
    output logic [15:0] fifo_i,
    output logic [15:0] fifo_q,
    output logic [4:0]  fifo_chan,
    output logic        fifo_start,
    output logic        fifo_fresh,     // first sample after the channel's reset
    output logic        tag_drop,
    output logic        fifo_overflow
);

  localparam int DEPTH = 16;

  // PIN REGISTERS
  logic        pin_valid;
  logic [15:0] pin_i;
  logic [15:0] pin_q;
  logic [4:0]  pin_chan;
  logic        pin_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_i <= smp_i;
    pin_q <= smp_q;
    pin_chan <= smp_chan;
    pin_start <= smp_start;
  end

  // TAG AND SYNC CHECK
  logic                tag_ok;
  logic [CHANNELS-1:0] synced;
  logic                channel_synced;
  logic                push_wanted;
  logic                fifo_full;
  logic                push;

  assign tag_ok = pin_chan < 5'(CHANNELS);

  always_comb begin
    channel_synced = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (pin_chan == 5'(c)) begin
        channel_synced = synced[c];
      end
    end
  end

  // An unsynchronized channel waits for smp_start and drops everything else.
  assign push_wanted = pin_valid & tag_ok & (channel_synced | pin_start);
  assign push = push_wanted & (~fifo_full | fifo_pop);
  assign tag_drop = pin_valid & ~tag_ok;
  assign fifo_overflow = push_wanted & fifo_full & ~fifo_pop;

  // The flag is set only when the fresh sample is queued, so a fresh sample
  // lost to overflow leaves the channel waiting for the next smp_start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (push && pin_chan == 5'(c)) begin
          synced[c] <= 1'b1;
        end
      end
    end
  end

  // SAMPLE FIFO
  logic [15:0] entry_i     [DEPTH];
  logic [15:0] entry_q     [DEPTH];
  logic [4:0]  entry_chan  [DEPTH];
  logic        entry_start [DEPTH];
  logic        entry_fresh [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;

  assign fifo_full = count == 5'(DEPTH);
  assign fifo_valid = count != 5'd0;

  // One clock gate per entry instead of a load enable
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [15:0] held_i;
    logic [15:0] held_q;
    logic [4:0]  held_chan;
    logic        held_start;
    logic        held_fresh;

    amdem_clock_gate u_entry_gate (
        .clk(clk),
        .enable(push && write_pointer == 4'(entry)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held_i <= pin_i;
      held_q <= pin_q;
      held_chan <= pin_chan;
      held_start <= pin_start;
      held_fresh <= ~channel_synced;
    end

    assign entry_i[entry] = held_i;
    assign entry_q[entry] = held_q;
    assign entry_chan[entry] = held_chan;
    assign entry_start[entry] = held_start;
    assign entry_fresh[entry] = held_fresh;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (push && !fifo_pop) begin
        count <= count + 5'd1;
      end else if (!push && fifo_pop) begin
        count <= count - 5'd1;
      end
    end
  end

  assign fifo_i = entry_i[read_pointer];
  assign fifo_q = entry_q[read_pointer];
  assign fifo_chan = entry_chan[read_pointer];
  assign fifo_start = entry_start[read_pointer];
  assign fifo_fresh = entry_fresh[read_pointer];

endmodule
