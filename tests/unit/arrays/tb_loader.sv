// Loader windows at every word offset and parity, with reads back to back and refused.
`timescale 1ns / 1ps

module tb_loader;

  localparam int CHANNELS = 24;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #5.882 clk = ~clk;

  // DEVICE UNDER TEST
  logic        start = 1'b0;
  logic [4:0]  chan = '0;
  logic [8:0]  start_pointer = '0;
  logic        done;
  logic [15:0] peak;
  logic        ring_wait;
  logic        ring_read_valid;
  logic        ring_read_ready = 1'b0;
  logic [4:0]  ring_read_chan;
  logic [7:0]  ring_read_word;
  logic [63:0] ring_read_data;
  logic        ring_read_data_valid;
  logic        mask_read_valid;
  logic        mask_read_ready = 1'b0;
  logic [4:0]  mask_read_chan;
  logic [3:0]  mask_read_word;
  logic [31:0] mask_read_data;
  logic        mask_read_data_valid;
  logic        bank_write_en;
  logic [7:0]  bank0_write_address;
  logic [7:0]  bank1_write_address;
  logic [31:0] bank0_write_data;
  logic [31:0] bank1_write_data;
  logic [6:0]  mask_index = '0;
  logic [1:0]  mask_pair;

  amdem_loader u_loader (.*);

  // RING AND MASK
  // Both ports answer three cycles after the request moves. Every channel
  // has its own random samples and a mask with about two blanks in five.
  logic [31:0] ring [CHANNELS * 512];
  bit          blank [CHANNELS * 512];
  logic        ring_pipe_valid [3];
  logic [63:0] ring_pipe_data [3];
  logic        mask_pipe_valid [3];
  logic [31:0] mask_pipe_data [3];

  initial begin
    for (int k = 0; k < CHANNELS * 512; k++) begin
      ring[k] = $urandom;
      blank[k] = ($urandom % 5) < 2;
    end
    for (int k = 0; k < 40; k++) begin
      ring[$urandom % (CHANNELS * 512)] = {$urandom % 2 ? 16'h8000 : 16'($urandom), 16'h8000};
    end
    for (int stage = 0; stage < 3; stage++) begin
      ring_pipe_valid[stage] = 1'b0;
      mask_pipe_valid[stage] = 1'b0;
    end
  end

  function automatic logic [31:0] mask_word_of(input int channel, input int word);
    logic [31:0] bits;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      bits[bit_index] = blank[channel * 512 + 32 * word + bit_index];
    end
    return bits;
  endfunction

  always @(posedge clk) begin
    ring_pipe_valid[2] <= ring_pipe_valid[1];
    ring_pipe_data[2] <= ring_pipe_data[1];
    ring_pipe_valid[1] <= ring_pipe_valid[0];
    ring_pipe_data[1] <= ring_pipe_data[0];
    ring_pipe_valid[0] <= ring_read_valid && ring_read_ready;
    ring_pipe_data[0] <= {ring[ring_read_chan * 512 + 2 * ring_read_word + 1],
                          ring[ring_read_chan * 512 + 2 * ring_read_word]};
    mask_pipe_valid[2] <= mask_pipe_valid[1];
    mask_pipe_data[2] <= mask_pipe_data[1];
    mask_pipe_valid[1] <= mask_pipe_valid[0];
    mask_pipe_data[1] <= mask_pipe_data[0];
    mask_pipe_valid[0] <= mask_read_valid && mask_read_ready;
    mask_pipe_data[0] <= mask_word_of(int'(mask_read_chan), int'(mask_read_word));
  end

  assign ring_read_data_valid = ring_pipe_valid[2];
  assign ring_read_data = ring_pipe_data[2];
  assign mask_read_data_valid = mask_pipe_valid[2];
  assign mask_read_data = mask_pipe_data[2];

  // WINDOW MODEL
  // Window sample n is ring sample start + 14 + n, zeroed when blanked, and
  // goes to transform point x = rev8(n): bank parity(x), word x[7:1].
  int load_chan;
  int first_pointer;

  function automatic int ring_index(input int n);
    return load_chan * 512 + (first_pointer + n) % 512;
  endfunction

  function automatic logic [31:0] window_sample(input int n);
    return blank[ring_index(n)] ? 32'd0 : ring[ring_index(n)];
  endfunction

  function automatic logic [7:0] reversed(input int n);
    logic [7:0] value;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value[7 - bit_index] = 8'(n) >> bit_index;
    end
    return value;
  endfunction

  function automatic int magnitude(input logic [15:0] value);
    return (value[15] ? -int'($signed(value)) : int'(value));
  endfunction

  // CHECKS
  int errors = 0;
  int writes = 0;
  int ring_requests = 0;
  int mask_requests = 0;
  int ring_arrivals = 0;
  int mask_arrivals = 0;
  int loads = 0;
  bit wait_expected = 1'b0;
  bit live_arrival [2];            // a mask word arrived while the other buffer still had words to serve
  bit window_seen [32];            // first word offset and parity, reads back to back

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: load %0d: %s", $time, loads, message);
    end
  endtask

  function automatic int mask_group(input int ring_word);
    return ((((first_pointer >> 1) + ring_word) % 256) / 16 - (first_pointer >> 5) + 16) % 16;
  endfunction

  always @(posedge clk) begin
    logic [7:0]  point_even;
    logic [7:0]  point_odd;
    logic [7:0]  address [2];
    logic [31:0] data [2];
    int          group;
    if (rst_n) begin
      if (ring_wait !== wait_expected) begin
        fail($sformatf("ring_wait %0b, expected %0b", ring_wait, wait_expected));
      end
      wait_expected = (ring_read_valid && !ring_read_ready) || (mask_read_valid && !mask_read_ready);

      // Read requests in window order
      if (ring_read_valid && ring_read_ready) begin
        if (ring_read_chan !== 5'(load_chan) || ring_read_word !== 8'((first_pointer >> 1) + ring_requests)) begin
          fail($sformatf("ring request %0d for channel %0d word %0d", ring_requests, ring_read_chan,
                         ring_read_word));
        end
        ring_requests++;
      end
      if (mask_read_valid && mask_read_ready) begin
        if (mask_read_chan !== 5'(load_chan) || mask_read_word !== 4'((first_pointer >> 5) + mask_requests)) begin
          fail($sformatf("mask request %0d for channel %0d word %0d", mask_requests, mask_read_chan,
                         mask_read_word));
        end
        mask_requests++;
      end

      // Arrivals, and which mask words are still in use
      group = mask_group(ring_arrivals);
      if (ring_read_data_valid) begin
        if (group >= mask_arrivals) begin
          fail($sformatf("ring word %0d arrived before its mask word", ring_arrivals));
        end
        ring_arrivals++;
      end
      if (mask_read_data_valid) begin
        if (ring_arrivals < 128 + (first_pointer & 1) && mask_arrivals - mask_group(ring_arrivals) == 1) begin
          live_arrival[mask_arrivals % 2] = 1'b1;
        end
        mask_arrivals++;
      end

      // Bank writes in pair order
      if (bank_write_en) begin
        if (writes >= 128) begin
          fail("more than 128 bank writes");
        end else begin
          point_even = reversed(2 * writes);
          point_odd = reversed(2 * writes + 1);
          address[^point_even] = {1'b0, point_even[7:1]};
          data[^point_even] = window_sample(2 * writes);
          address[^point_odd] = {1'b0, point_odd[7:1]};
          data[^point_odd] = window_sample(2 * writes + 1);
          if (bank0_write_address !== address[0] || bank0_write_data !== data[0]
              || bank1_write_address !== address[1] || bank1_write_data !== data[1]) begin
            fail($sformatf("pair %0d wrote bank0 %02h %08h, bank1 %02h %08h, expected %02h %08h, %02h %08h",
                           writes, bank0_write_address, bank0_write_data, bank1_write_address,
                           bank1_write_data, address[0], data[0], address[1], data[1]));
          end
        end
        writes++;
      end
    end
  end

  // LOADS
  // Ready modes: 0 both ports always, 1 ring refused one time in four,
  // 2 mask refused one time in two, 3 both refused at random, 4 ring refused
  // in bursts of eight cycles.
  int mode = 0;
  int end_pointers [8] = '{511, 510, 497, 496, 257, 258, 0, 1};

  always @(negedge clk) begin
    case (mode)
      1: begin
        ring_read_ready = ($urandom % 4) != 0;
        mask_read_ready = 1'b1;
      end
      2: begin
        ring_read_ready = 1'b1;
        mask_read_ready = ($urandom % 2) != 0;
      end
      3: begin
        ring_read_ready = ($urandom % 10) >= 3;
        mask_read_ready = ($urandom % 10) >= 3;
      end
      4: begin
        ring_read_ready = (($time / 100) % 2) == 0;
        mask_read_ready = 1'b1;
      end
      default: begin
        ring_read_ready = 1'b1;
        mask_read_ready = 1'b1;
      end
    endcase
  end

  task automatic load(input int pointer, input int channel);
    int          expected_peak;
    int          cycles;
    logic [31:0] sample;
    @(negedge clk);
    load_chan = channel;
    first_pointer = pointer;
    writes = 0;
    ring_requests = 0;
    mask_requests = 0;
    ring_arrivals = 0;
    mask_arrivals = 0;
    start = 1'b1;
    chan = 5'(channel);
    start_pointer = 9'(pointer - 14);
    @(negedge clk);
    start = 1'b0;
    chan = 'x;
    start_pointer = 'x;
    cycles = 0;
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 2000) begin
        fail("no done");
        break;
      end
    end

    // Counts and peak
    if (writes != 128) begin
      fail($sformatf("%0d bank writes", writes));
    end
    if (ring_requests != 128 + (pointer & 1)) begin
      fail($sformatf("%0d ring requests", ring_requests));
    end
    if (mask_requests != mask_group(127 + (pointer & 1)) + 1) begin
      fail($sformatf("%0d mask requests", mask_requests));
    end
    expected_peak = 0;
    for (int n = 0; n < 256; n++) begin
      sample = window_sample(n);
      expected_peak = magnitude(sample[15:0]) > expected_peak ? magnitude(sample[15:0]) : expected_peak;
      expected_peak = magnitude(sample[31:16]) > expected_peak ? magnitude(sample[31:16]) : expected_peak;
    end
    if (int'(peak) != expected_peak) begin
      fail($sformatf("peak %0d, expected %0d", peak, expected_peak));
    end
    if (mode == 0) begin
      window_seen[pointer % 32] = 1'b1;
    end

    // Window mask, two samples per index
    for (int index = 0; index < 128; index++) begin
      mask_index = 7'(index);
      #1;
      if (mask_pair !== {1'(blank[ring_index(index + 128)]), 1'(blank[ring_index(index)])}) begin
        fail($sformatf("mask_pair at %0d is %02b, expected %0b%0b", index, mask_pair,
                       blank[ring_index(index + 128)], blank[ring_index(index)]));
      end
    end
    loads++;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Every offset of the first word within its mask word, even and odd,
    // under each ready mode, with 0 to 3 idle cycles between loads
    for (int pass_mode = 0; pass_mode < 5; pass_mode++) begin
      mode = pass_mode;
      for (int offset = 0; offset < 32; offset++) begin
        load(32 * int'($urandom % 16) + offset, int'($urandom % CHANNELS));
        repeat (offset % 4) @(negedge clk);
      end
    end

    // Windows at both ends of the ring, back to back and refused
    for (int pass_mode = 0; pass_mode < 5; pass_mode += 3) begin
      mode = pass_mode;
      foreach (end_pointers[k]) begin
        load(end_pointers[k], int'($urandom % CHANNELS));
      end
    end

    for (int slot = 0; slot < 2; slot++) begin
      if (!live_arrival[slot]) begin
        fail($sformatf("no mask word reached buffer %0d while the other was in use", slot));
      end
    end
    for (int offset = 0; offset < 32; offset++) begin
      if (!window_seen[offset]) begin
        fail($sformatf("first pointer offset %0d not loaded with reads back to back", offset));
      end
    end
    $display("loader: %0d loads, each pair written and every window mask bit compared", loads);
    if (errors != 0) begin
      $display("FAIL tb_loader: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_loader");
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR: timeout");
    $fatal(1);
  end

endmodule
