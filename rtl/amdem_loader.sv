// Window load from the ring and mask into the banks in bit-reversed order.
module amdem_loader (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic [4:0]  chan,
    input  logic [8:0]  start_pointer,
    output logic        done,
    output logic [15:0] peak,
    output logic        ring_wait,
    output logic        ring_read_valid,
    input  logic        ring_read_ready,
    output logic [4:0]  ring_read_chan,
    output logic [7:0]  ring_read_word,
    input  logic [63:0] ring_read_data,
    input  logic        ring_read_data_valid,
    output logic        mask_read_valid,
    input  logic        mask_read_ready,
    output logic [4:0]  mask_read_chan,
    output logic [3:0]  mask_read_word,
    input  logic [31:0] mask_read_data,
    input  logic        mask_read_data_valid,
    output logic        bank_write_en,
    output logic [7:0]  bank0_write_address,
    output logic [7:0]  bank1_write_address,
    output logic [31:0] bank0_write_data,
    output logic [31:0] bank1_write_data,
    input  logic [6:0]  mask_index,
    output logic [1:0]  mask_pair             // samples mask_index and mask_index + 128
);

  // HELPERS
  function automatic logic [15:0] magnitude(input logic [15:0] value);
    return value[15] ? -value : value;
  endfunction

  function automatic logic [15:0] larger(input logic [15:0] first, input logic [15:0] second);
    return (first > second) ? first : second;
  endfunction

  // WINDOW GEOMETRY
  // The window starts 14 samples after the symbol start. An odd first pointer
  // needs 129 ring words, and its samples pair across word boundaries.
  logic [8:0] first_pointer;
  logic [7:0] first_word;
  logic       odd;
  logic [7:0] word_total;
  logic [3:0] mask_total;
  logic [7:0] last_word;

  always_ff @(posedge clk) begin
    if (start) begin
      first_pointer <= start_pointer + 9'd14;
      ring_read_chan <= chan;
      mask_read_chan <= chan;
    end
  end

  assign first_word = first_pointer[8:1];
  assign odd = first_pointer[0];
  assign word_total = odd ? 8'd129 : 8'd128;
  assign last_word = first_word + word_total - 8'd1;
  assign mask_total = last_word[7:4] - first_word[7:4] + 4'd1;

  // READ ISSUE
  // A ring word is requested only after the mask word that covers it, and at
  // most two mask words are held, so the mask is always in place when the
  // ring data arrive (both ports answer in three cycles).
  logic       active;
  logic [7:0] ring_issued;
  logic [3:0] ring_issue_mask;
  logic [3:0] mask_issued;
  logic [3:0] mask_retired;
  logic       ring_move;
  logic       mask_move;

  assign ring_read_word = first_word + ring_issued;
  assign mask_read_word = first_word[7:4] + mask_issued;
  assign ring_read_valid = active & (ring_issued != word_total) & (ring_issue_mask < mask_issued);
  assign mask_read_valid = active & (mask_issued != mask_total) & (mask_issued < mask_retired + 4'd2);
  assign ring_move = ring_read_valid & ring_read_ready;
  assign mask_move = mask_read_valid & mask_read_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      ring_issued <= 8'd0;
      ring_issue_mask <= 4'd0;
      mask_issued <= 4'd0;
      ring_wait <= 1'b0;
    end else begin
      ring_wait <= (ring_read_valid & ~ring_read_ready) | (mask_read_valid & ~mask_read_ready);
      if (start) begin
        active <= 1'b1;
        ring_issued <= 8'd0;
        ring_issue_mask <= 4'd0;
        mask_issued <= 4'd0;
      end else begin
        if (ring_move) begin
          ring_issued <= ring_issued + 8'd1;
        end
        if (ring_move && ring_read_word[3:0] == 4'hf) begin
          ring_issue_mask <= ring_issue_mask + 4'd1;
        end
        if (mask_move) begin
          mask_issued <= mask_issued + 4'd1;
        end
        if (done) begin
          active <= 1'b0;
        end
      end
    end
  end

  // MASK BUFFER
  // The buffers and the write registers below load through clock gates of
  // their own rather than load enables.
  logic [31:0] mask_buffer [2];
  logic        mask_slot;

  for (genvar slot = 0; slot < 2; slot++) begin : g_mask_slot
    logic        slot_clk;
    logic [31:0] word;

    amdem_clock_gate u_mask_gate (
        .clk(clk),
        .enable(mask_read_data_valid && mask_slot == 1'(slot)),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= mask_read_data;
    end

    assign mask_buffer[slot] = word;
  end

  // RING DATA
  logic [7:0]  ring_arrived;
  logic [3:0]  arrive_mask;
  logic [7:0]  arrive_word;
  logic [31:0] mask_word;
  logic        blank_low;
  logic        blank_high;
  logic [31:0] sample_low;
  logic [31:0] sample_high;
  logic [31:0] held_sample;
  logic        held_blank;
  logic        pair_ready;
  logic [31:0] pair_even;
  logic [31:0] pair_odd;
  logic        pair_blank_even;
  logic        pair_blank_odd;

  assign arrive_word = first_word + ring_arrived;
  assign mask_word = mask_buffer[arrive_mask[0]];
  assign blank_low = mask_word[{arrive_word[3:0], 1'b0}];
  assign blank_high = mask_word[{arrive_word[3:0], 1'b1}];
  assign sample_low = blank_low ? 32'd0 : ring_read_data[31:0];
  assign sample_high = blank_high ? 32'd0 : ring_read_data[63:32];

  assign pair_ready = ring_read_data_valid & ~(odd & (ring_arrived == 8'd0));
  assign pair_even = odd ? held_sample : sample_low;
  assign pair_odd = odd ? sample_low : sample_high;
  assign pair_blank_even = odd ? held_blank : blank_low;
  assign pair_blank_odd = odd ? blank_low : blank_high;

  logic arrive_clk;

  amdem_clock_gate u_arrive_gate (
      .clk(clk),
      .enable(ring_read_data_valid),
      .test_enable(scan_en),
      .gated_clk(arrive_clk)
  );

  always_ff @(posedge arrive_clk) begin
    held_sample <= sample_high;
    held_blank <= blank_high;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_arrived <= 8'd0;
      arrive_mask <= 4'd0;
      mask_slot <= 1'b0;
      mask_retired <= 4'd0;
    end else if (start) begin
      ring_arrived <= 8'd0;
      arrive_mask <= 4'd0;
      mask_slot <= 1'b0;
      mask_retired <= 4'd0;
    end else begin
      if (ring_read_data_valid) begin
        ring_arrived <= ring_arrived + 8'd1;
      end
      if (ring_read_data_valid && arrive_word[3:0] == 4'hf) begin
        arrive_mask <= arrive_mask + 4'd1;
        mask_retired <= mask_retired + 4'd1;
      end
      if (mask_read_data_valid) begin
        mask_slot <= ~mask_slot;
      end
    end
  end

  // BANK WRITE
  // Window samples 2j and 2j+1 go to addresses {0, rev7(j)} and {1, rev7(j)},
  // whose parities differ.
  logic [6:0] pair_index;
  logic [6:0] reversed;
  logic       pair_parity;
  logic       write_valid;
  logic       write_last;

  assign reversed = {pair_index[0], pair_index[1], pair_index[2], pair_index[3], pair_index[4], pair_index[5], pair_index[6]};
  assign pair_parity = ^pair_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_index <= 7'd0;
      write_valid <= 1'b0;
      write_last <= 1'b0;
    end else begin
      write_valid <= pair_ready;
      write_last <= pair_ready & (pair_index == 7'd127);
      if (start) begin
        pair_index <= 7'd0;
      end else if (pair_ready) begin
        pair_index <= pair_index + 7'd1;
      end
    end
  end

  logic pair_clk;

  amdem_clock_gate u_pair_gate (
      .clk(clk),
      .enable(pair_ready),
      .test_enable(scan_en),
      .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    bank0_write_address <= {1'b0, pair_parity, reversed[6:1]};
    bank1_write_address <= {1'b0, ~pair_parity, reversed[6:1]};
    bank0_write_data <= pair_parity ? pair_odd : pair_even;
    bank1_write_data <= pair_parity ? pair_even : pair_odd;
  end

  assign bank_write_en = write_valid;

  // WINDOW MASK
  // Bit n holds the blank bit of window sample n once the load has finished.
  logic [255:0] window_mask;

  always_ff @(posedge pair_clk) begin
    window_mask <= {pair_blank_odd, pair_blank_even, window_mask[255:2]};
  end

  assign mask_pair = {window_mask[{1'b1, mask_index}], window_mask[{1'b0, mask_index}]};

  // PEAK
  logic [15:0] write_peak;
  logic        peak_valid;
  logic        peak_last;

  always_ff @(posedge clk) begin
    write_peak <= larger(larger(magnitude(bank0_write_data[15:0]), magnitude(bank0_write_data[31:16])), larger(magnitude(bank1_write_data[15:0]), magnitude(bank1_write_data[31:16])));
    if (start) begin
      peak <= 16'd0;
    end else if (peak_valid && write_peak > peak) begin
      peak <= write_peak;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
      peak_last <= 1'b0;
      done <= 1'b0;
    end else begin
      peak_valid <= write_valid;
      peak_last <= write_last;
      done <= peak_last;
    end
  end

endmodule
