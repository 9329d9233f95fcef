// Unit testbench of amdem_pass against vectors from the reference model.
`timescale 1ns / 1ps

module tb_pass;

  // SETTINGS
  string vectors;
  int    ready_mode;                 // 0 always, 1 random, 2 after valid, 3 long stalls
  int    cycle_limit;
  int    acquisition_limit;
  int    beats_per_symbol;
  int    seed;
  int    reset_pass;                 // pass in which rst_n is asserted, then the run restarts

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pass_start = 1'b0;
  logic        pass_done;
  logic [4:0]  pass_chan;
  logic        pass_first_symbol;
  logic        pass_index_zero;
  logic        pass_last;
  logic        pass_zero;
  logic [8:0]  pass_blanked;
  logic [7:0]  pass_bank_exponent;
  logic [4:0]  z_shift;
  logic [4:0]  llr_shift;
  logic [11:0] group_shift;
  logic [15:0] pass_rebuild_peak;
  logic        pass_judged;
  logic        pass_pilots_lost;
  logic        pass_data_lost;
  logic        pass_above_noise;
  logic        pass_bank_read_en;
  logic [7:0]  pass_bank_read_bin;
  logic [31:0] bank_read_data;
  logic        pass_bank_write_en;
  logic [7:0]  pass_bank_write_bin;
  logic [31:0] pass_bank_write_data;
  logic [31:0] pass_mul_a;
  logic [33:0] pass_mul_b;
  logic [67:0] mul_product;
  logic        llr_valid;
  logic        llr_ready = 1'b0;
  logic [35:0] llr_data;
  logic [4:0]  llr_chan;
  logic [7:0]  llr_carrier;

  amdem_pass dut (.*, .scan_en(1'b0));

  always #5 clk = !clk;

  // A run that stalls is a failure.
  initial begin
    #20_000_000;
    $fatal(1, "FAIL: timeout");
  end

  // VECTORS
  logic [63:0] pass_words [0:255];
  logic [31:0] bank_words [0:65535];
  logic [31:0] rebuild_words [0:65535];
  logic [55:0] beat_words [0:16383];
  logic [75:0] estimate_lines [0:4095];
  logic [83:0] preload_lines [0:8191];   // pass, address and word of a crafted estimate

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // BANK STAND-IN
  logic [31:0] bank [256];
  logic [7:0]  read_bin_q;
  logic        read_q;
  logic [31:0] read_word_q;
  int          writes_seen [256];
  logic [31:0] writes_data [256];
  int          bank_reads;
  int          bank_writes;

  always_ff @(posedge clk) begin
    read_q <= pass_bank_read_en;
    read_bin_q <= pass_bank_read_bin;
    if (read_q) begin
      read_word_q <= bank[read_bin_q];
    end
    bank_read_data <= read_word_q;
    if (pass_bank_read_en) begin
      bank_reads++;
    end
    if (pass_bank_write_en) begin
      bank_writes++;
      writes_seen[pass_bank_write_bin]++;
      writes_data[pass_bank_write_bin] = pass_bank_write_data;
      bank[pass_bank_write_bin] <= pass_bank_write_data;
    end
  end

  // MULTIPLIER STAND-IN
  logic [67:0] product_q;

  function automatic logic [67:0] complex_product(input logic [31:0] a, input logic [33:0] b);
    logic signed [33:0] ar;
    logic signed [33:0] ai;
    logic signed [33:0] br;
    logic signed [33:0] bi;
    logic signed [33:0] real_part;
    logic signed [33:0] imag_part;
    ar = 34'(signed'(a[15:0]));
    ai = 34'(signed'(a[31:16]));
    br = 34'(signed'(b[16:0]));
    bi = 34'(signed'(b[33:17]));
    real_part = ar * br - ai * bi;
    imag_part = ar * bi + ai * br;
    return {imag_part, real_part};
  endfunction

  always_ff @(posedge clk) begin
    product_q <= complex_product(pass_mul_a, pass_mul_b);
    mul_product <= product_q;
  end

  // RECEIVER
  int beats_expected;
  int beats_received = 0;
  int beats_pushed = 0;
  logic        held_valid = 1'b0;
  logic [48:0] held_beat;

  always @(negedge clk) begin
    case (ready_mode)
      0: llr_ready <= 1'b1;
      1: llr_ready <= ($urandom % 3) != 0;
      2: llr_ready <= llr_valid && (($urandom % 2) == 0);
      default: llr_ready <= (($time / 10) % 400) > 300;
    endcase
  end

  // A change of ready after the edge must not reach valid in the same cycle.
  // A reset asserted at this edge clears valid at once, which the reset check
  // below covers, so that change is not counted here.
  logic valid_before;

  always @(negedge clk) begin
    valid_before = llr_valid;
    #1;
    if (rst_n && llr_valid !== valid_before) begin
      fail("llr_valid changed with llr_ready");
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && !(llr_valid && {llr_chan, llr_carrier, llr_data} == held_beat)) begin
        fail("beat changed or withdrawn before it moved");
      end
      held_valid <= llr_valid && !llr_ready;
      held_beat <= {llr_chan, llr_carrier, llr_data};
      if (llr_valid && llr_ready) begin
        if (beats_received >= beats_expected) begin
          fail("beat beyond the expected count");
        end else if ({llr_chan, 4'd0, llr_carrier, llr_data}
                     !== beat_words[beats_received][52:0]) begin
          fail($sformatf("beat %0d: chan %0d carrier %0d data %09h, expected %014h",
                         beats_received, llr_chan, llr_carrier, llr_data,
                         beat_words[beats_received]));
        end
        beats_received++;
      end
      if (dut.beat_push) begin
        beats_pushed++;
      end
    end
  end

  // Control outputs are never unknown after reset
  always @(posedge clk) begin
    if (rst_n && ((^{llr_valid, pass_done, pass_bank_read_en, pass_bank_write_en,
                      dut.u_estimate.read_en, dut.u_estimate.write_en,
                      dut.u_spectrum.read_en, dut.u_spectrum.write_en}) === 1'bx)) begin
      fail("unknown control output");
    end
  end

  // Nothing is offered while in reset
  always @(posedge clk) begin
    if (!rst_n && llr_valid !== 1'b0) begin
      fail("llr_valid not low in reset");
    end
  end

  // FIFO never overfills
  always @(posedge clk) begin
    if (rst_n && int'(dut.u_llr_out.count) > dut.FIFO_DEPTH) begin
      fail("output FIFO overfilled");
    end
  end

  // Estimate memory never sees a read and a write together
  always @(posedge clk) begin
    if (rst_n && dut.u_estimate.read_en && dut.u_estimate.write_en) begin
      fail("estimate read and write in one cycle");
    end
  end

  // MEMORY ACTIVITY OF A PASS
  int estimate_accesses;
  int spectrum_accesses;

  always @(posedge clk) begin
    if (dut.u_estimate.read_en || dut.u_estimate.write_en) begin
      estimate_accesses++;
    end
    if (dut.u_spectrum.read_en || dut.u_spectrum.write_en) begin
      spectrum_accesses++;
    end
  end

  // PASS SEQUENCE
  int bank_index = 0;
  int rebuild_index = 0;
  int max_cycles [3];                // rebuild, last, zero

  initial begin
    #1 rst_n = 1'b0;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors given");
    end
    if (!$value$plusargs("ready_mode=%d", ready_mode)) ready_mode = 0;
    if (!$value$plusargs("cycle_limit=%d", cycle_limit)) cycle_limit = 280;
    if (!$value$plusargs("acquisition_limit=%d", acquisition_limit)) acquisition_limit = 313;
    if (!$value$plusargs("beats_per_symbol=%d", beats_per_symbol)) beats_per_symbol = 100;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reset_pass=%d", reset_pass)) reset_pass = -1;
    void'($urandom(seed));
    for (int i = 0; i < 256; i++) pass_words[i] = '1;
    for (int i = 0; i < 16384; i++) beat_words[i] = '1;
    for (int i = 0; i < 4096; i++) estimate_lines[i] = '1;
    for (int i = 0; i < 8192; i++) preload_lines[i] = '1;
    $readmemh({vectors, "/passes.hex"}, pass_words);
    $readmemh({vectors, "/banks.hex"}, bank_words);
    $readmemh({vectors, "/rebuild.hex"}, rebuild_words);
    $readmemh({vectors, "/beats.hex"}, beat_words);
    $readmemh({vectors, "/estimate.hex"}, estimate_lines);
    $readmemh({vectors, "/preload.hex"}, preload_lines);
    beats_expected = 0;
    while (beat_words[beats_expected] != '1) beats_expected++;
    if (pass_words[0] == '1 || beats_expected == 0) begin
      $fatal(1, "vector files are empty");
    end

    pass_chan = '0;
    pass_first_symbol = 1'b0;
    pass_index_zero = 1'b0;
    pass_last = 1'b0;
    pass_zero = 1'b0;
    pass_blanked = '0;
    pass_bank_exponent = '0;
    z_shift = '0;
    llr_shift = '0;
    group_shift = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int p = 0; pass_words[p] != '1; p++) begin
      logic [63:0] word;
      int cycles;
      int limit;
      int pushed_before;
      int kind;
      word = pass_words[p];
      pass_chan = word[4:0];
      pass_first_symbol = word[5];
      pass_index_zero = word[6];
      pass_last = word[7];
      pass_zero = word[8];
      pass_blanked = word[17:9];
      pass_bank_exponent = word[25:18];
      z_shift = word[30:26];
      llr_shift = word[35:31];
      group_shift = word[47:36];
      if (!word[8]) begin
        for (int b = 0; b < 256; b++) bank[b] = bank_words[bank_index + b];
        bank_index += 256;
      end
      // crafted estimates of the pass's channel
      for (int i = 0; preload_lines[i] != '1; i++) begin
        if (int'(preload_lines[i][83:76]) == p) begin
          dut.u_estimate.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[preload_lines[i][74:64]]
              = preload_lines[i][63:0];
        end
      end
      for (int b = 0; b < 256; b++) writes_seen[b] = 0;
      bank_reads = 0;
      bank_writes = 0;
      estimate_accesses = 0;
      spectrum_accesses = 0;
      pushed_before = beats_pushed;
      repeat ($urandom % 3) @(negedge clk);
      pass_start = 1'b1;
      @(negedge clk);
      pass_start = 1'b0;
      cycles = 1;
      while (!pass_done) begin
        @(negedge clk);
        cycles++;
        if (cycles > 100000) $fatal(1, "pass %0d never finished", p);
        if (p == reset_pass && cycles == 120) begin
          break;
        end
      end

      // reset in mid-pass, then start over with every channel unsynchronized
      if (p == reset_pass) begin
        rst_n = 1'b0;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        reset_pass = -1;
        p = -1;
        bank_index = 0;
        rebuild_index = 0;
        beats_received = 0;
        beats_pushed = 0;
        held_valid = 1'b0;
        continue;
      end

      // lock test of a pass that updated the estimates
      if (pass_judged !== (word[7] && !word[8])) begin
        fail($sformatf("pass %0d: judged %0b at pass_done", p, pass_judged));
      end else if (pass_judged && ({pass_pilots_lost, pass_data_lost, pass_above_noise}
                                   !== {word[49], word[50], word[51]})) begin
        fail($sformatf("pass %0d: pilots lost %0b, data lost %0b, above noise %0b, expected %0b, %0b, %0b", p,
                       pass_pilots_lost, pass_data_lost, pass_above_noise, word[49], word[50], word[51]));
      end

      kind = word[8] ? 2 : word[7] ? 1 : 0;
      if (cycles > max_cycles[kind]) max_cycles[kind] = cycles;
      limit = cycle_limit + ((word[5] && word[6] && !word[8]) ? acquisition_limit : 0);
      if (ready_mode == 0 && cycles > limit) begin
        fail($sformatf("pass %0d took %0d cycles, limit %0d", p, cycles, limit));
      end

      // untouched memories
      if (word[48] && (bank_reads != 0 || bank_writes != 0 || estimate_accesses != 0
                       || spectrum_accesses != 0)) begin
        fail($sformatf("zero pass %0d touched memory: %0d %0d %0d %0d", p, bank_reads,
                       bank_writes, estimate_accesses, spectrum_accesses));
      end

      // beats of a last pass are all in the FIFO at pass_done
      if ((word[7] || word[8]) && beats_pushed - pushed_before != beats_per_symbol) begin
        fail($sformatf("pass %0d: %0d beats in the FIFO at pass_done", p,
                       beats_pushed - pushed_before));
      end

      // rebuild input of every bin, once
      if (!word[7] && !word[8]) begin
        for (int b = 0; b < 256; b++) begin
          if (writes_seen[b] != 1) begin
            fail($sformatf("pass %0d bin %0d written %0d times", p, b, writes_seen[b]));
          end else if (writes_data[b] !== rebuild_words[rebuild_index + b]) begin
            fail($sformatf("pass %0d bin %0d rebuild %08h, expected %08h", p, b,
                           writes_data[b], rebuild_words[rebuild_index + b]));
          end
        end
        if (32'(pass_rebuild_peak) !== rebuild_words[rebuild_index + 256]) begin
          fail($sformatf("pass %0d peak %0d, expected %0d", p, pass_rebuild_peak,
                         rebuild_words[rebuild_index + 256]));
        end
        rebuild_index += 257;
      end else if (bank_writes != 0) begin
        fail($sformatf("pass %0d wrote the banks in a last pass", p));
      end
    end

    // drain the link
    for (int wait_cycles = 0; wait_cycles < 20000 && beats_received < beats_expected;
         wait_cycles++) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (beats_received != beats_expected) begin
      fail($sformatf("%0d beats received, %0d expected", beats_received, beats_expected));
    end

    // estimate words
    for (int i = 0; estimate_lines[i] != '1; i++) begin
      logic [63:0] stored;
      stored = dut.u_estimate.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[estimate_lines[i][74:64]];
      if (stored !== estimate_lines[i][63:0]) begin
        fail($sformatf("estimate word %0d is %016h, expected %016h", estimate_lines[i][74:64],
                       stored, estimate_lines[i][63:0]));
      end
    end

    $display("ready mode %0d: %0d beats, longest pass %0d cycles (rebuild), %0d (last), %0d (zero)",
             ready_mode, beats_received, max_cycles[0], max_cycles[1], max_cycles[2]);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
