// Ingest and blanker against the reference model's blank bits and blanked counts.
`timescale 1ns / 1ps

module tb_blanker;

  localparam int CHANNELS = 24;
  localparam real PERIOD = 11.764;
  localparam int MAX_SAMPLES = 8192;
  localparam int MAX_SYMBOLS = 64;
  localparam int PHASES = 2;
  localparam logic [39:0] SAMPLE_END = '1;
  localparam logic [15:0] SYMBOL_END = '1;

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
  logic        symbol_restarted;
  logic        short_symbol;
  logic        blanked_sample;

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
      .symbol_restarted(symbol_restarted),
      .short_symbol(short_symbol),
      .blanked_sample(blanked_sample)
  );

  // EXPECTED BLANKING
  // Sample words hold the blank bit in 38, smp_start in 37, the channel in
  // 36:32, Q in 31:16 and I in 15:0. Symbol words hold the channel in 13:9
  // and the blanked count in 8:0.
  logic [39:0] sample_words [MAX_SAMPLES];
  logic [15:0] symbol_words [MAX_SYMBOLS];
  int          sample_total = 0;
  int          symbol_total = 0;
  int          sample_next = 0;
  int          symbol_next = 0;
  int          errors = 0;
  int          reported = 0;
  string       counts [CHANNELS];
  bit          checking = 1'b0;

  task automatic report(input string message);
    errors++;
    if (reported < 12) begin
      $display("ERROR: %s", message);
      reported++;
    end
  endtask

  task automatic load(input string folder, input int phase);
    for (int n = 0; n < MAX_SAMPLES; n++) begin
      sample_words[n] = SAMPLE_END;
    end
    for (int n = 0; n < MAX_SYMBOLS; n++) begin
      symbol_words[n] = SYMBOL_END;
    end
    $readmemh($sformatf("%s/samples%0d.hex", folder, phase), sample_words);
    $readmemh($sformatf("%s/symbols%0d.hex", folder, phase), symbol_words);
    sample_total = 0;
    while (sample_total < MAX_SAMPLES && sample_words[sample_total] !== SAMPLE_END) begin
      sample_total++;
    end
    symbol_total = 0;
    while (symbol_total < MAX_SYMBOLS && symbol_words[symbol_total] !== SYMBOL_END) begin
      symbol_total++;
    end
    if (sample_total == 0 || symbol_total == 0) begin
      $display("ERROR: no vectors in %s for phase %0d", folder, phase);
      $fatal(1);
    end
    sample_next = 0;
    symbol_next = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      counts[c] = "";
    end
  endtask

  // OUTPUT CHECK
  // Each write and symbol event lasts one cycle, so the falling edge sees it once.
  always @(negedge clk) begin
    logic [39:0] word;
    logic [15:0] symbol;
    if (rst_n && checking) begin
      if (fifo_overflow) begin
        report("FIFO overflow within the rate limit");
      end
      if (mask_write_en) begin
        if (sample_next >= sample_total) begin
          report("write with no sample expected");
        end else begin
          word = sample_words[sample_next];
          if (mask_write_chan != word[36:32] || ring_write_sample != word[31:0] || mask_write_bit != word[38]) begin
            report($sformatf("sample %0d channel %0d pointer %0d sample %h blank %0d, expected channel %0d sample %h blank %0d",
                             sample_next, mask_write_chan, mask_write_pointer, ring_write_sample, mask_write_bit,
                             word[36:32], word[31:0], word[38]));
          end
          sample_next++;
        end
      end
      if (symbol_push) begin
        counts[symbol_chan] = $sformatf("%s %0d", counts[symbol_chan], symbol_blanked);
        if (symbol_next >= symbol_total) begin
          report("symbol with none expected");
        end else begin
          symbol = symbol_words[symbol_next];
          if (symbol_chan != symbol[13:9] || symbol_blanked != symbol[8:0] || symbol_restarted != symbol[14]) begin
            report($sformatf("symbol %0d channel %0d blanked %0d restarted %0d, expected channel %0d blanked %0d restarted %0d",
                             symbol_next, symbol_chan, symbol_blanked, symbol_restarted, symbol[13:9], symbol[8:0],
                             symbol[14]));
          end
          symbol_next++;
        end
      end
    end
  end

  // STIMULUS
  // One sample every second cycle, the rate at which the blanker takes them.
  task automatic send_all();
    logic [39:0] word;
    for (int n = 0; n < sample_total; n++) begin
      word = sample_words[n];
      @(negedge clk);
      smp_valid = 1'b1;
      smp_start = word[37];
      smp_chan = word[36:32];
      smp_q = word[31:16];
      smp_i = word[15:0];
      @(negedge clk);
      smp_valid = 1'b0;
    end
    repeat (40) @(negedge clk);
  endtask

  initial begin
    string folder;
    int    phase_mult [PHASES];
    phase_mult[0] = 32;
    phase_mult[1] = 0;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("ERROR: +vectors=FOLDER not given");
      $fatal(1);
    end
    fork
      begin
        #(PERIOD * 200000);
        $display("ERROR: watchdog");
        $fatal(1);
      end
    join_none

    for (int phase = 0; phase < PHASES; phase++) begin
      load(folder, phase);
      rst_n = 1'b0;
      checking = 1'b0;
      blank_mult = 8'(phase_mult[phase]);
      repeat (8) @(negedge clk);
      rst_n = 1'b1;
      checking = 1'b1;
      repeat (3) @(negedge clk);
      send_all();
      if (sample_next != sample_total || symbol_next != symbol_total) begin
        report($sformatf("phase %0d: %0d of %0d samples and %0d of %0d symbols written",
                         phase, sample_next, sample_total, symbol_next, symbol_total));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (counts[c] != "") begin
          $display("phase %0d BLANK_MULT %0d channel %0d blanked per symbol%s", phase, blank_mult, c, counts[c]);
        end
      end
    end

    if (errors != 0) begin
      $display("FAIL tb_blanker: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_blanker");
    $finish;
  end

endmodule
