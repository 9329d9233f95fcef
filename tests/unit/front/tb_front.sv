// Ingest, blanker and ring store against a reference of the blanker arithmetic.
`timescale 1ns / 1ps

module tb_front;

  localparam int CHANNELS = 24;
  localparam real PERIOD = 11.764;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [15:0] smp_i = '0;
  logic [15:0] smp_q = '0;
  logic [4:0]  smp_chan = '0;
  logic        smp_start = 1'b0;
  logic [7:0]  blank_mult = 8'd32;

  always #(PERIOD / 2) clk = ~clk;

  // DEVICE UNDER TEST
  logic        fifo_valid;
  logic        fifo_pop;
  logic [15:0] fifo_i;
  logic [15:0] fifo_q;
  logic [4:0]  fifo_chan;
  logic        fifo_start;
  logic        fifo_fresh;
  logic        tag_drop;
  logic        fifo_overflow;
  logic        ring_write_en;
  logic [4:0]  ring_write_chan;
  logic [8:0]  ring_write_pointer;
  logic [31:0] ring_write_sample;
  logic        mask_write_en;
  logic [4:0]  mask_write_chan;
  logic [8:0]  mask_write_pointer;
  logic        mask_write_bit;
  logic        symbol_push;
  logic [4:0]  symbol_chan;
  logic [8:0]  symbol_start;
  logic [8:0]  symbol_blanked;
  logic        short_symbol;
  logic        blanked_sample;
  logic        ring_read_valid = 1'b0;
  logic        ring_read_ready;
  logic [4:0]  ring_read_chan = '0;
  logic [7:0]  ring_read_word = '0;
  logic [63:0] ring_read_data;
  logic        ring_read_data_valid;
  logic        mask_read_valid = 1'b0;
  logic        mask_read_ready;
  logic [4:0]  mask_read_chan = '0;
  logic [3:0]  mask_read_word = '0;
  logic [31:0] mask_read_data;
  logic        mask_read_data_valid;

  amdem_ingest #(
      .CHANNELS(CHANNELS)
  ) u_ingest (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .smp_valid(smp_valid),
      .smp_i(smp_i),
      .smp_q(smp_q),
      .smp_chan(smp_chan),
      .smp_start(smp_start),
      .fifo_valid(fifo_valid),
      .fifo_pop(fifo_pop),
      .fifo_i(fifo_i),
      .fifo_q(fifo_q),
      .fifo_chan(fifo_chan),
      .fifo_start(fifo_start),
      .fifo_fresh(fifo_fresh),
      .tag_drop(tag_drop),
      .fifo_overflow(fifo_overflow)
  );

  amdem_blanker u_blanker (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .blank_mult(blank_mult),
      .fifo_valid(fifo_valid),
      .fifo_pop(fifo_pop),
      .fifo_i(fifo_i),
      .fifo_q(fifo_q),
      .fifo_chan(fifo_chan),
      .fifo_start(fifo_start),
      .fifo_fresh(fifo_fresh),
      .ring_write_en(ring_write_en),
      .ring_write_chan(ring_write_chan),
      .ring_write_pointer(ring_write_pointer),
      .ring_write_sample(ring_write_sample),
      .mask_write_en(mask_write_en),
      .mask_write_chan(mask_write_chan),
      .mask_write_pointer(mask_write_pointer),
      .mask_write_bit(mask_write_bit),
      .symbol_push(symbol_push),
      .symbol_chan(symbol_chan),
      .symbol_start(symbol_start),
      .symbol_blanked(symbol_blanked),
      .short_symbol(short_symbol),
      .blanked_sample(blanked_sample)
  );

  amdem_ring_store #(
      .CHANNELS(CHANNELS)
  ) u_ring_store (
      .clk(clk),
      .rst_n(rst_n),
      .ring_write_en(ring_write_en),
      .ring_write_chan(ring_write_chan),
      .ring_write_pointer(ring_write_pointer),
      .ring_write_sample(ring_write_sample),
      .mask_write_en(mask_write_en),
      .mask_write_chan(mask_write_chan),
      .mask_write_pointer(mask_write_pointer),
      .mask_write_bit(mask_write_bit),
      .ring_read_valid(ring_read_valid),
      .ring_read_ready(ring_read_ready),
      .ring_read_chan(ring_read_chan),
      .ring_read_word(ring_read_word),
      .ring_read_data(ring_read_data),
      .ring_read_data_valid(ring_read_data_valid),
      .mask_read_valid(mask_read_valid),
      .mask_read_ready(mask_read_ready),
      .mask_read_chan(mask_read_chan),
      .mask_read_word(mask_read_word),
      .mask_read_data(mask_read_data),
      .mask_read_data_valid(mask_read_data_valid)
  );

  // REFERENCE MODEL
  typedef struct {
    int          chan;
    int          pointer;
    logic [31:0] sample;
    logic        blank;
    logic        push;
    int          start;
    int          blanked;
    logic        abandon;
    logic        window_blank;
  } event_t;

  int     errors = 0;
  int     checked = 0;
  int     pushes_seen = 0;
  int     shorts_seen = 0;
  int     blanked_seen = 0;
  int     restarts_seen = 0;
  int     forwarded_pairs = 0;
  int     tag_drops_seen = 0;
  int     tag_drops_sent = 0;
  event_t expected [$];

  logic   synced        [CHANNELS];
  longint model_mean    [CHANNELS];
  int     model_pointer [CHANNELS];
  int     model_start   [CHANNELS];
  int     model_count   [CHANNELS];
  int     model_blanked [CHANNELS];
  int     model_run     [CHANNELS];
  int     last_cycle    [CHANNELS];
  int     cycle = 0;

  // Ring and mask contents as the hardware holds them, updated at each write.
  logic [31:0] ring_model    [CHANNELS][512];
  logic        mask_model    [CHANNELS][512];
  logic        written_model [CHANNELS][512];

  function automatic int magnitude(input logic [15:0] value);
    int signed_value;
    signed_value = int'($signed(value));
    return signed_value < 0 ? -signed_value : signed_value;
  endfunction

  function automatic void model_sample(input int chan, input logic start, input logic [15:0] i, input logic [15:0] q);
    event_t item;
    int     envelope;
    longint threshold;
    logic   fresh;
    logic   blank;
    envelope = magnitude(i) + magnitude(q);
    fresh = 1'b0;
    if (!synced[chan]) begin
      if (!start) begin
        return;
      end
      fresh = 1'b1;
      synced[chan] = 1'b1;
    end
    if (fresh) begin
      model_mean[chan] = longint'(envelope) << 5;
      model_run[chan] = 0;
      model_pointer[chan] = 0;
      blank = 1'b0;
    end else begin
      threshold = (longint'(blank_mult) * (model_mean[chan] >> 5)) >> 3;
      blank = blank_mult != 0 && longint'(envelope) > threshold;
      if (!blank) begin
        model_mean[chan] = model_mean[chan] + envelope - (model_mean[chan] >> 5);
        model_run[chan] = 0;
      end else if (model_run[chan] == 15) begin
        model_mean[chan] = longint'(envelope) << 5;
        model_run[chan] = 0;
        restarts_seen++;
      end else begin
        model_run[chan]++;
      end
    end
    if (cycle - last_cycle[chan] <= 4) begin
      forwarded_pairs++;
    end
    last_cycle[chan] = cycle;
    item.chan = chan;
    item.pointer = model_pointer[chan];
    item.sample = {q, i};
    item.blank = blank;
    item.push = 1'b0;
    item.abandon = 1'b0;
    item.window_blank = 1'b0;
    if (start) begin
      item.abandon = !fresh && model_count[chan] >= 1 && model_count[chan] < 270;
      model_start[chan] = model_pointer[chan];
      model_count[chan] = 1;
      model_blanked[chan] = 0;
    end else if (model_count[chan] < 270) begin
      if (blank && model_count[chan] >= 14) begin
        model_blanked[chan]++;
        item.window_blank = 1'b1;
      end
      model_count[chan]++;
      item.push = model_count[chan] == 270;
    end
    item.start = model_start[chan];
    item.blanked = model_blanked[chan];
    model_pointer[chan] = (model_pointer[chan] + 1) % 512;
    expected.push_back(item);
  endfunction

  // OUTPUT CHECK
  bit check_events = 1;
  int overflows_seen = 0;

  always @(posedge clk) begin
    event_t item;
    if (rst_n && fifo_overflow) begin
      overflows_seen++;
    end
    if (rst_n && check_events) begin
      if (tag_drop) begin
        tag_drops_seen++;
      end
      if (fifo_overflow) begin
        $display("ERROR: FIFO overflow within the rate limit");
        errors++;
      end
      if (ring_write_en !== mask_write_en) begin
        $display("ERROR: ring and mask writes apart");
        errors++;
      end
      if (ring_write_en) begin
        if (expected.size() == 0) begin
          $display("ERROR: write with no sample expected");
          errors++;
        end else begin
          item = expected.pop_front();
          checked++;
          if (ring_write_chan != 5'(item.chan) || ring_write_pointer != 9'(item.pointer) || ring_write_sample != item.sample || mask_write_bit != item.blank) begin
            $display("ERROR: sample %0d chan %0d pointer %0d sample %h blank %0d, expected chan %0d pointer %0d sample %h blank %0d", checked, ring_write_chan, ring_write_pointer, ring_write_sample, mask_write_bit, item.chan, item.pointer, item.sample, item.blank);
            errors++;
          end
          if (mask_write_chan != ring_write_chan || mask_write_pointer != ring_write_pointer) begin
            $display("ERROR: mask address differs from the ring address");
            errors++;
          end
          if (symbol_push != item.push || short_symbol != item.abandon || blanked_sample != item.window_blank) begin
            $display("ERROR: sample %0d push %0d short %0d blanked %0d, expected %0d %0d %0d", checked, symbol_push, short_symbol, blanked_sample, item.push, item.abandon, item.window_blank);
            errors++;
          end
          if (item.push && (symbol_chan != 5'(item.chan) || symbol_start != 9'(item.start) || symbol_blanked != 9'(item.blanked))) begin
            $display("ERROR: symbol chan %0d start %0d blanked %0d, expected %0d %0d %0d", symbol_chan, symbol_start, symbol_blanked, item.chan, item.start, item.blanked);
            errors++;
          end
          pushes_seen += int'(symbol_push);
          shorts_seen += int'(short_symbol);
          blanked_seen += int'(blanked_sample);
        end
      end else if (symbol_push || short_symbol || blanked_sample) begin
        $display("ERROR: symbol event without a sample");
        errors++;
      end
    end
  end

  // RING READS DURING TRAFFIC
  // A read is refused exactly when the blanker writes the same ring, and its
  // word is the ring as written before the read moved.
  logic [63:0] read_expected [$];
  logic        read_checked_valid [$];
  int          reads_done = 0;
  int          reads_refused = 0;
  logic        random_reads = 1'b0;

  always @(posedge clk) begin
    logic [63:0] word;
    logic        known;
    int          base;
    if (rst_n) begin
      if (ring_read_valid) begin
        if (ring_read_ready !== !(ring_write_en && ring_write_chan[4:3] == ring_read_chan[4:3])) begin
          $display("ERROR: ring read ready %0d with write %0d", ring_read_ready, ring_write_en);
          errors++;
        end
        if (ring_read_ready) begin
          base = 2 * int'(ring_read_word);
          word = {ring_model[ring_read_chan][base + 1], ring_model[ring_read_chan][base]};
          known = written_model[ring_read_chan][base] && written_model[ring_read_chan][base + 1];
          read_expected.push_back(word);
          read_checked_valid.push_back(known);
        end else begin
          reads_refused++;
        end
      end
      if (ring_read_data_valid) begin
        word = read_expected.pop_front();
        known = read_checked_valid.pop_front();
        reads_done++;
        if (known && ring_read_data !== word) begin
          $display("ERROR: ring read %h, expected %h", ring_read_data, word);
          errors++;
        end
      end
      if (ring_write_en) begin
        ring_model[ring_write_chan][ring_write_pointer] = ring_write_sample;
        mask_model[ring_write_chan][ring_write_pointer] = mask_write_bit;
        written_model[ring_write_chan][ring_write_pointer] = 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    if (random_reads) begin
      ring_read_valid <= ($urandom % 3) == 0;
      ring_read_chan <= 5'($urandom % CHANNELS);
      ring_read_word <= 8'($urandom);
    end
  end

  // MASK READBACK
  int mask_words_checked = 0;

  task automatic mask_readback();
    logic [31:0] word;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int w = 0; w < 16; w++) begin
        @(negedge clk);
        mask_read_valid = 1'b1;
        mask_read_chan = 5'(c);
        mask_read_word = 4'(w);
        @(negedge clk);
        mask_read_valid = 1'b0;
        repeat (2) @(negedge clk);
        if (!mask_read_data_valid) begin
          $display("ERROR: mask read data not valid in the third cycle");
          errors++;
        end
        word = mask_read_data;
        for (int b = 0; b < 32; b++) begin
          if (written_model[c][32 * w + b] && word[b] !== mask_model[c][32 * w + b]) begin
            $display("ERROR: mask chan %0d pointer %0d read %0d, expected %0d", c, 32 * w + b, word[b], mask_model[c][32 * w + b]);
            errors++;
          end
        end
        mask_words_checked++;
      end
    end
  endtask

  // STIMULUS
  int  channel_phase [CHANNELS];
  int  seed = 1;
  int  sent = 0;
  int  level_gain = 1;
  bit  fault_forward;

  task automatic send(input int chan, input logic start, input logic [15:0] i, input logic [15:0] q);
    @(negedge clk);
    smp_valid = 1'b1;
    smp_chan = 5'(chan);
    smp_start = start;
    smp_i = i;
    smp_q = q;
    if (chan < CHANNELS) begin
      model_sample(chan, start, i, q);
    end else begin
      tag_drops_sent++;
    end
    sent++;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      smp_valid = 1'b0;
      cycle++;
    end
  endtask

  function automatic logic [15:0] level(input int chan);
    int value;
    int impulse;
    impulse = ($urandom % 50) == 0 ? 20000 : 0;
    value = (300 + 40 * chan + int'($urandom % 200)) * level_gain + impulse;
    if ($urandom % 2 == 1) begin
      value = -value;
    end
    if (value > 32767) begin
      value = 32767;
    end
    return 16'(value);
  endfunction

  // One burst of 24 samples on consecutive cycles, then 24 idle cycles,
  // keeps the stream at its limit. Runs of one channel test the forwarding.
  task automatic burst(input int channel_count);
    int chan;
    int run;
    logic start;
    int extreme;
    chan = int'($urandom % channel_count);
    run = 0;
    for (int k = 0; k < 24; k++) begin
      if (run == 0) begin
        chan = int'($urandom % channel_count);
        run = 1 + int'($urandom % 4);
      end
      run--;
      start = channel_phase[chan] == 0;
      if (($urandom % 400) == 0) begin
        start = 1'b1;
      end
      channel_phase[chan] = start ? 1 : (channel_phase[chan] + 1) % (270 + int'($urandom % 3));
      if (($urandom % 300) == 0) begin
        send(24 + int'($urandom % 8), 1'b0, 16'h1234, 16'h4321);
        cycle++;
        continue;
      end
      extreme = int'($urandom % 200);
      if (extreme == 0) begin
        send(chan, start, 16'h8000, 16'h8000);
      end else begin
        send(chan, start, level(chan), level(chan));
      end
      cycle++;
    end
    idle(24);
  endtask

  task automatic drain();
    idle(40);
  endtask

  initial begin
    fault_forward = $test$plusargs("fault_forward");
    for (int c = 0; c < CHANNELS; c++) begin
      synced[c] = 1'b0;
      model_count[c] = 0;
      last_cycle[c] = -100;
      channel_phase[c] = int'($urandom % 270);
      for (int p = 0; p < 512; p++) begin
        written_model[c][p] = 1'b0;
      end
    end
    if (fault_forward) begin
      force u_blanker.last_valid = 1'b0;
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    random_reads = 1'b1;

    // Few channels, many runs of one channel
    for (int b = 0; b < 400; b++) begin
      burst(3);
    end

    // All channels
    for (int b = 0; b < 300; b++) begin
      burst(CHANNELS);
    end

    // Level steps of 18 dB, each blanking 16 samples in a row
    for (int b = 0; b < 200; b++) begin
      level_gain = ((b / 25) % 2 == 1) ? 8 : 1;
      burst(3);
    end
    level_gain = 1;

    // Blanking off, then a low threshold
    drain();
    blank_mult = 8'd0;
    for (int b = 0; b < 60; b++) begin
      burst(4);
    end
    drain();
    blank_mult = 8'd12;
    for (int b = 0; b < 200; b++) begin
      burst(4);
    end
    drain();
    blank_mult = 8'd255;
    for (int b = 0; b < 60; b++) begin
      burst(4);
    end

    // Reset in mid-traffic: every channel waits for smp_start again and the
    // stale threshold words are never read.
    blank_mult = 8'd32;
    rst_n = 1'b0;
    smp_valid = 1'b0;
    expected.delete();
    read_expected.delete();
    read_checked_valid.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      synced[c] = 1'b0;
    end
    repeat (7) @(negedge clk);
    rst_n = 1'b1;
    for (int b = 0; b < 300; b++) begin
      burst(6);
    end
    drain();
    random_reads = 1'b0;
    ring_read_valid = 1'b0;
    drain();
    mask_readback();

    // Beyond the rate limit the FIFO overflows and counts each lost sample.
    if (expected.size() != 0) begin
      $display("ERROR: %0d samples never written", expected.size());
      errors++;
    end
    check_events = 0;
    for (int k = 0; k < 40; k++) begin
      send(1, 1'b0, 16'd100, 16'd100);
    end
    idle(40);
    if (overflows_seen < 3 || overflows_seen > 7) begin
      $display("ERROR: %0d overflows for 40 samples on consecutive cycles", overflows_seen);
      errors++;
    end
    expected.delete();

    if (expected.size() != 0) begin
      $display("ERROR: %0d samples never written", expected.size());
      errors++;
    end
    if (tag_drops_seen != tag_drops_sent) begin
      $display("ERROR: %0d tag drops counted, %0d sent", tag_drops_seen, tag_drops_sent);
      errors++;
    end
    if (checked < 10000 || pushes_seen < 20 || shorts_seen == 0 || blanked_seen == 0 || restarts_seen < 10 || forwarded_pairs < 1000 || reads_done < 1000 || reads_refused == 0) begin
      $display("ERROR: weak coverage: checked %0d symbols %0d short %0d blanked %0d restarts %0d same-channel pairs %0d reads %0d refused %0d", checked, pushes_seen, shorts_seen, blanked_seen, restarts_seen, forwarded_pairs, reads_done, reads_refused);
      errors++;
    end
    $display("front: %0d overflows, %0d samples sent, %0d checked, %0d symbols, %0d short, %0d blanked, %0d restarts, %0d close same-channel pairs, %0d ring reads, %0d refused, %0d tag drops", overflows_seen, sent, checked, pushes_seen, shorts_seen, blanked_seen, restarts_seen, forwarded_pairs, reads_done, reads_refused, tag_drops_seen);
    if (errors != 0) begin
      $display("FAIL tb_front: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_front");
    $finish;
  end

endmodule
