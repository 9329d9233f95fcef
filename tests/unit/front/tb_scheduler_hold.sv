// Scheduler under a held LLR link: every completed symbol leaves once, in its channel's order, zeros where owed.
`timescale 1ns / 1ps

module tb_scheduler_hold #(
    parameter int CHANNELS = 24
);

  localparam real PERIOD = 11.764;
  localparam int  DEPTH = 32;
  localparam int  OWED_LIMIT = 1023;
  localparam int  WORK_CYCLES = 1500;  // a symbol at ITERATIONS 0
  localparam int  ZERO_WORK_CYCLES = 4;
  localparam int  SPACING = 600;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // DEVICE UNDER TEST
  logic       symbol_push = 1'b0;
  logic [4:0] symbol_chan = '0;
  logic [8:0] symbol_start = '0;
  logic [8:0] symbol_blanked = '0;
  logic [2:0] iterations = 3'd0;
  logic [9:0] deadline = 10'd863;
  logic       job_valid;
  logic       job_ready = 1'b0;
  logic [4:0] job_chan;
  logic [8:0] job_start;
  logic [8:0] job_blanked;
  logic [2:0] job_iterations;
  logic       job_zero;
  logic       job_first;
  logic       cut_symbol;
  logic       dropped_symbol;

  amdem_scheduler #(
      .CHANNELS(CHANNELS)
  ) u_scheduler (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .symbol_push(symbol_push),
      .symbol_chan(symbol_chan),
      .symbol_start(symbol_start),
      .symbol_blanked(symbol_blanked),
      .symbol_restarted(1'b0),
      .iterations(iterations),
      .deadline(deadline),
      .job_valid(job_valid),
      .job_ready(job_ready),
      .job_chan(job_chan),
      .job_start(job_start),
      .job_blanked(job_blanked),
      .job_iterations(job_iterations),
      .job_zero(job_zero),
      .job_first(job_first),
      .estimate_judged(1'b0),  // no lock test
      .pilots_lost(1'b0),
      .data_lost(1'b0),
      .above_noise(1'b0),
      .cut_symbol(cut_symbol),
      .dropped_symbol(dropped_symbol)
  );

  // REFERENCE
  // Each completed symbol carries its own start and blanked count, so a
  // demodulated job names the symbol it belongs to. A zero job takes the
  // next symbol of its channel.
  typedef struct {
    int  index;
    int  chan;
    int  start;
    int  blanked;
    bit  zero;
  } symbol_t;

  symbol_t waiting [$];  // completion order
  int      errors = 0;
  int      sent = 0;
  int      jobs = 0;
  int      serial = 0;
  bit      exact_zeros = 1;

  task automatic check_job(input int channel);
    symbol_t item;
    int      position;
    jobs++;
    zero_jobs += int'(job_zero);
    position = -1;
    foreach (waiting[k]) begin
      if (position < 0 && waiting[k].chan == channel) begin
        position = k;
      end
    end
    if (position < 0) begin
      $display("ERROR: %t job for channel %0d, which has no symbol waiting", $time, channel);
      errors++;
      return;
    end
    item = waiting[position];
    waiting.delete(position);
    if (!job_zero && (job_start != 9'(item.start) || job_blanked != 9'(item.blanked))) begin
      $display("ERROR: %t channel %0d job start %0d blanked %0d, expected symbol %0d (start %0d blanked %0d)", $time, channel, job_start, job_blanked, item.index, item.start, item.blanked);
      errors++;
    end
    if (exact_zeros && job_zero != item.zero) begin
      $display("ERROR: %t channel %0d symbol %0d zero %0d, expected %0d", $time, channel, item.index, job_zero, item.zero);
      errors++;
    end
    if (!job_zero && job_iterations != iterations) begin
      $display("ERROR: %t channel %0d symbol %0d iterations %0d, expected %0d", $time, channel, item.index, job_iterations, iterations);
      errors++;
    end
  endtask

  // ENGINE AND LINK
  // A job waits its work cycles, then sends 100 beats, one in each cycle
  // with llr_ready high. The next job is taken after the last beat.
  logic llr_ready = 1'b1;
  bit   busy = 0;
  int   work_left = 0;
  int   beats_left = 0;
  int   symbols_counted = 0;  // SYMBOLS
  int   dropped_counted = 0;  // DROPPED_SYMBOLS
  int   cuts_counted = 0;
  int   first_beats = 0;
  int   zero_jobs = 0;
  int   meetings = 0;       // a completion in the cycle of a zero dispatch

  always @(negedge clk) begin
    job_ready = rst_n && !busy;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      dropped_counted += int'(dropped_symbol);
      cuts_counted += int'(cut_symbol);
      meetings += int'(symbol_push && job_valid && job_ready && job_zero);
      if (job_valid && job_ready) begin
        check_job(int'(job_chan));
        busy = 1;
        work_left = job_zero ? ZERO_WORK_CYCLES : WORK_CYCLES;
        beats_left = 100;
      end else if (busy) begin
        if (work_left > 0) begin
          work_left--;
        end else if (llr_ready) begin
          if (beats_left == 100) begin
            first_beats++;
          end
          beats_left--;
          if (beats_left == 0) begin
            busy = 0;
            symbols_counted++;
          end
        end
      end
    end
  end

  // STIMULUS
  task automatic complete_symbol(input int chan, input bit zero, input int gap);
    int start;
    int blanked;
    @(negedge clk);
    serial++;
    start = serial % 512;
    blanked = (serial / 512 + 7 * serial) % 257;
    waiting.push_back('{index: sent, chan: chan, start: start, blanked: blanked, zero: zero});
    sent++;
    symbol_push = 1'b1;
    symbol_chan = 5'(chan);
    symbol_start = 9'(start);
    symbol_blanked = 9'(blanked);
    @(negedge clk);
    symbol_push = 1'b0;
    repeat (gap - 2) @(negedge clk);
  endtask

  task automatic restart();
    @(negedge clk);
    rst_n = 1'b0;
    llr_ready = 1'b1;
    busy = 0;
    repeat (4) @(negedge clk);
    waiting.delete();
    sent = 0;
    jobs = 0;
    zero_jobs = 0;
    first_beats = 0;
    symbols_counted = 0;
    dropped_counted = 0;
    cuts_counted = 0;
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  task automatic drain(input int limit);
    int quiet;
    quiet = 0;
    while (quiet < 2000 && limit > 0) begin
      @(negedge clk);
      quiet = busy || job_valid ? 0 : quiet + 1;
      limit--;
    end
    if (limit == 0) begin
      $display("ERROR: %t the jobs never ended", $time);
      errors++;
    end
  endtask

  task automatic check_counts(input string name, input int symbols, input int dropped);
    if (symbols_counted != symbols || dropped_counted != dropped || cuts_counted != 0) begin
      $display("ERROR: %s: SYMBOLS %0d DROPPED_SYMBOLS %0d CUT_SYMBOLS %0d, expected %0d %0d 0", name, symbols_counted, dropped_counted, cuts_counted, symbols, dropped);
      errors++;
    end
    if (waiting.size() != 0) begin
      $display("ERROR: %s: %0d symbols gave no job, the first is symbol %0d of channel %0d", name, waiting.size(), waiting[0].index, waiting[0].chan);
      errors++;
    end
  endtask

  // HELD LINK
  // The link is held from the cycle after the first beat of the first symbol
  // until the last of the run has completed. The engine keeps one symbol,
  // the queue the next 32, and every later one is sent as zeros after them.
  task automatic held_run(input int total);
    string name;
    name = $sformatf("%0d channels, %0d symbols under the hold", CHANNELS, total);
    restart();
    exact_zeros = 1;
    fork
      begin
        for (int k = 0; k < total; k++) begin
          complete_symbol(k % CHANNELS, k > DEPTH, SPACING);
        end
      end
      begin
        wait (first_beats == 1);
        @(negedge clk);
        llr_ready = 1'b0;
      end
    join
    @(negedge clk);
    llr_ready = 1'b1;
    drain(total * 3000);
    check_counts(name, total, total - DEPTH - 1);

    // The queue works as before once the owed symbols have left.
    for (int k = 0; k < 2 * CHANNELS; k++) begin
      complete_symbol(k % CHANNELS, 0, WORK_CYCLES + 300);
    end
    drain(100000);
    check_counts({name, ", then flowing"}, total + 2 * CHANNELS, total - DEPTH - 1);
  endtask

  // SATURATION
  // A channel owed OWED_LIMIT zero symbols loses any further symbol, and
  // each loss is counted, also in a cycle in which a zero symbol leaves.
  task automatic saturation_run();
    string name;
    name = $sformatf("%0d channels, saturation", CHANNELS);
    restart();
    exact_zeros = 1;
    fork
      begin
        complete_symbol(0, 0, SPACING);
      end
      begin
        wait (first_beats == 1);
        @(negedge clk);
        llr_ready = 1'b0;
      end
    join
    for (int k = 0; k < DEPTH; k++) begin
      complete_symbol(1, 0, 2);
    end
    for (int k = 0; k < OWED_LIMIT + 3; k++) begin
      complete_symbol(2, 1, 2);
    end
    repeat (10) @(negedge clk);
    if (dropped_counted != 3 || jobs != 1) begin
      $display("ERROR: %s: %0d losses counted and %0d jobs during the hold, expected 3 and 1", name, dropped_counted, jobs);
      errors++;
    end
    for (int k = 0; k < 3; k++) begin
      void'(waiting.pop_back());
    end

    // Losses while zero symbols leave
    llr_ready = 1'b1;
    exact_zeros = 0;
    meetings = 0;
    while (zero_jobs == 0 && (busy || job_valid)) begin
      @(negedge clk);
    end
    for (int k = 0; k < 10000; k++) begin
      complete_symbol(2, 1, 2 + int'($urandom % 2));
    end
    drain(4000000);
    if (meetings < 20) begin
      $display("ERROR: %s: only %0d completions met a zero dispatch", name, meetings);
      errors++;
    end
    if (symbols_counted != jobs || dropped_counted != zero_jobs + sent - jobs || zero_jobs != jobs - 1 - DEPTH) begin
      $display("ERROR: %s: SYMBOLS %0d DROPPED_SYMBOLS %0d after %0d jobs (%0d zero) for %0d symbols", name, symbols_counted, dropped_counted, jobs, zero_jobs, sent);
      errors++;
    end
    waiting = waiting.find(item) with (item.chan != 2);
    check_counts(name, jobs, dropped_counted);
    $display("%s: %0d symbols, %0d jobs, %0d zero, %0d lost, %0d met a zero dispatch", name, sent, jobs, zero_jobs, sent - jobs, meetings);
  endtask

  initial begin
    #(200ms);
    $display("ERROR: watchdog, the runs never ended");
    $fatal(1);
  end

  initial begin
    for (int total = DEPTH + 2; total <= 60; total++) begin
      held_run(total);
    end
    saturation_run();

    $display("scheduler hold: %0d channels, runs of %0d to 60 symbols and a saturated channel", CHANNELS, DEPTH + 2);
    if (errors != 0) begin
      $display("FAIL tb_scheduler_hold: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_scheduler_hold");
    $finish;
  end

endmodule
