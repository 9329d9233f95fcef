// Impulse blanker with per-channel threshold state, ring and mask writes and symbol completion.
module amdem_blanker (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [7:0]  blank_mult,
    input  logic        fifo_valid,
    output logic        fifo_pop,
    input  logic [15:0] fifo_i,
    input  logic [15:0] fifo_q,
    input  logic [4:0]  fifo_chan,
    input  logic        fifo_start,
    input  logic        fifo_fresh,
    output logic        ring_write_en,
    output logic [4:0]  ring_write_chan,
    output logic [8:0]  ring_write_pointer,
    output logic [31:0] ring_write_sample,  // Q in 31:16, I in 15:0
    output logic        mask_write_en,
    output logic [4:0]  mask_write_chan,
    output logic [8:0]  mask_write_pointer,
    output logic        mask_write_bit,
    output logic        symbol_push,
    output logic [4:0]  symbol_chan,
    output logic [8:0]  symbol_start,
    output logic [8:0]  symbol_blanked,
    output logic        symbol_restarted,   // the running mean restarted during the symbol
    output logic        short_symbol,
    output logic        blanked_sample
);

  localparam logic [8:0] SYMBOL_LENGTH = 9'd270;
  localparam logic [8:0] WINDOW_FIRST = 9'd14;
  localparam logic [3:0] RUN_LAST = 4'd15;  // the 16th blanked sample in a row restarts the mean

  // Threshold word: mean 21:0, write pointer 30:22, symbol start 39:31,
  // sample count 48:40, blanked count 57:49, blanked run 61:58, restart 62.
  typedef struct packed {
    logic        spare;
    logic        restarted;
    logic [3:0]  run;
    logic [8:0]  blanked;
    logic [8:0]  count;
    logic [8:0]  start;
    logic [8:0]  pointer;
    logic [21:0] mean;
  } state_t;

  // CLOCK GATE
  logic busy;
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = fifo_valid | busy;

  amdem_clock_gate u_clock_gate (
      .clk(clk),
      .enable(gate_enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
  );

  // ISSUE
  // Samples issue on alternate cycles. The threshold read goes out in the
  // issue cycle and the write-back five cycles later, so reads and writes of
  // the single-port macro never meet.
  logic issue_slot;
  logic issue;

  assign issue = fifo_valid & issue_slot;
  assign fifo_pop = issue;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_slot <= 1'b0;
    end else begin
      issue_slot <= ~issue_slot;
    end
  end

  // PIPELINE CONTROL
  logic valid1;
  logic valid2;
  logic valid3;
  logic valid4;
  logic valid5;
  logic output_valid;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      valid1 <= issue;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
    end
  end

  assign busy = valid1 | valid2 | valid3 | valid4 | valid5 | output_valid;

  // STAGE 1 SAMPLE
  logic [4:0]  chan1;
  logic        start1;
  logic        fresh1;
  logic [15:0] i1;
  logic [15:0] q1;

  always_ff @(posedge gated_clk) begin
    chan1 <= fifo_chan;
    start1 <= fifo_start;
    fresh1 <= fifo_fresh;
    i1 <= fifo_i;
    q1 <= fifo_q;
  end

  // STAGE 2 ENVELOPE
  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic [4:0]  chan2;
  logic        start2;
  logic        fresh2;
  logic [31:0] sample2;
  logic [16:0] envelope2;

  // The negation of -32768 wraps to 0x8000, which read unsigned is 32768.
  assign magnitude_i = i1[15] ? 16'(-i1) : i1;
  assign magnitude_q = q1[15] ? 16'(-q1) : q1;

  always_ff @(posedge gated_clk) begin
    chan2 <= chan1;
    start2 <= start1;
    fresh2 <= fresh1;
    sample2 <= {q1, i1};
    envelope2 <= {1'b0, magnitude_i} + {1'b0, magnitude_q};
  end

  // STAGE 3 STATE MERGE
  logic [4:0]  chan3;
  logic        start3;
  logic        fresh3;
  logic [31:0] sample3;
  logic [16:0] envelope3;

  always_ff @(posedge gated_clk) begin
    chan3 <= chan2;
    start3 <= start2;
    fresh3 <= fresh2;
    sample3 <= sample2;
    envelope3 <= envelope2;
  end

  logic   [63:0] threshold_read_data;
  state_t        stored_state;
  state_t        fresh_state;
  state_t        update_state;
  state_t        last_state;
  logic   [4:0]  last_chan;
  logic          last_valid;
  logic   [4:0]  chan5;
  state_t        merged_state;

  assign stored_state = state_t'(threshold_read_data);

  always_comb begin
    fresh_state = '0;
    fresh_state.mean = {envelope3, 5'd0};
    fresh_state.count = SYMBOL_LENGTH;
  end

  // The macro holds every write requested before this sample's read. The two
  // updates after that are taken from the update stage and the last-update
  // register, newest first.
  always_comb begin
    if (fresh3) begin
      merged_state = fresh_state;
    end else if (valid5 && chan5 == chan3) begin
      merged_state = update_state;
    end else if (last_valid && last_chan == chan3) begin
      merged_state = last_state;
    end else begin
      merged_state = stored_state;
    end
  end

  // STAGE 4 THRESHOLD COMPARE
  logic   [4:0]  chan4;
  logic          start4;
  logic          fresh4;
  logic   [31:0] sample4;
  logic   [16:0] envelope4;
  state_t        state4;
  logic   [24:0] threshold_product;
  logic   [21:0] threshold;
  logic          blank4;

  always_ff @(posedge gated_clk) begin
    chan4 <= chan3;
    start4 <= start3;
    fresh4 <= fresh3;
    sample4 <= sample3;
    envelope4 <= envelope3;
    state4 <= merged_state;
  end

  assign threshold_product = blank_mult * state4.mean[21:5];
  assign threshold = threshold_product[24:3];
  assign blank4 = (blank_mult != 8'd0) & ({5'd0, envelope4} > threshold) & ~fresh4;

  // STAGE 5 STATE UPDATE
  logic          start5;
  logic          fresh5;
  logic   [31:0] sample5;
  logic   [16:0] envelope5;
  state_t        state5;
  logic          blank5;
  logic   [22:0] mean_sum;
  logic          restart;
  logic          in_symbol;
  logic          in_window;
  logic          completes;
  logic          abandons;

  always_ff @(posedge gated_clk) begin
    chan5 <= chan4;
    start5 <= start4;
    fresh5 <= fresh4;
    sample5 <= sample4;
    envelope5 <= envelope4;
    state5 <= state4;
    blank5 <= blank4;
  end

  assign mean_sum = {1'b0, state5.mean} + {6'd0, envelope5} - {6'd0, state5.mean[21:5]};
  assign restart = blank5 & (state5.run == RUN_LAST);
  assign in_symbol = state5.count < SYMBOL_LENGTH;
  assign in_window = ~start5 & in_symbol & (state5.count >= WINDOW_FIRST);
  assign completes = ~start5 & (state5.count == SYMBOL_LENGTH - 9'd1);
  assign abandons = start5 & ~fresh5 & in_symbol & (state5.count != 9'd0);

  always_comb begin
    update_state = state5;
    update_state.spare = 1'b0;
    update_state.pointer = state5.pointer + 9'd1;
    if (!blank5) begin
      update_state.mean = mean_sum[21:0];
      update_state.run = 4'd0;
    end else if (restart) begin
      update_state.mean = {envelope5, 5'd0};
      update_state.run = 4'd0;
    end else begin
      update_state.run = state5.run + 4'd1;
    end
    if (start5) begin
      update_state.start = state5.pointer;
      update_state.count = 9'd1;
      update_state.blanked = 9'd0;
      update_state.restarted = restart;
    end else begin
      update_state.restarted = state5.restarted | restart;
    end
    if (!start5 && in_symbol) begin
      update_state.count = state5.count + 9'd1;
      if (blank5 && in_window) begin
        update_state.blanked = state5.blanked + 9'd1;
      end
    end
  end

  // LAST UPDATE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (valid5) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (valid5) begin
      last_chan <= chan5;
      last_state <= update_state;
    end
  end

  // THRESHOLD MEMORY
  logic       threshold_read_en;
  logic [5:0] threshold_address;

  assign threshold_read_en = issue & ~fifo_fresh;
  assign threshold_address = valid5 ? {1'b0, chan5} : {1'b0, fifo_chan};

  amdem_sram_64x64 u_threshold (
      .clk(gated_clk),
      .rst_n(rst_n),
      .read_en(threshold_read_en),
      .write_en(valid5),
      .address(threshold_address),
      .write_data(update_state),
      .read_data(threshold_read_data)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      symbol_push <= 1'b0;
      short_symbol <= 1'b0;
      blanked_sample <= 1'b0;
    end else begin
      output_valid <= valid5;
      symbol_push <= valid5 & completes;
      short_symbol <= valid5 & abandons;
      blanked_sample <= valid5 & blank5 & in_window;
    end
  end

  always_ff @(posedge gated_clk) begin
    ring_write_chan <= chan5;
    ring_write_pointer <= state5.pointer;
    ring_write_sample <= sample5;
    mask_write_bit <= blank5;
    symbol_start <= update_state.start;
    symbol_blanked <= update_state.blanked;
    symbol_restarted <= update_state.restarted;
  end

  assign ring_write_en = output_valid;
  assign mask_write_en = output_valid;
  assign mask_write_chan = ring_write_chan;
  assign mask_write_pointer = ring_write_pointer;
  assign symbol_chan = ring_write_chan;

endmodule
