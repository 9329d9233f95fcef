// Scheduler queue order, iteration cut, drop rule, owed symbols, and estimate-valid flags set by the lock test.
`timescale 1ns / 1ps

module tb_scheduler;

  localparam int CHANNELS = 24;
  localparam real PERIOD = 11.764;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // DEVICE UNDER TEST
  logic       symbol_push = 1'b0;
  logic [4:0] symbol_chan = '0;
  logic [8:0] symbol_start = '0;
  logic [8:0] symbol_blanked = '0;
  logic [2:0] iterations = 3'd6;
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
  logic       estimate_judged = 1'b0;
  logic       pilots_lost = 1'b0;
  logic       data_lost = 1'b0;
  logic       above_noise = 1'b0;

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
      .estimate_judged(estimate_judged),
      .pilots_lost(pilots_lost),
      .data_lost(data_lost),
      .above_noise(above_noise),
      .cut_symbol(cut_symbol),
      .dropped_symbol(dropped_symbol)
  );

  // REFERENCE
  // Ages count the 512-cycle units that begin after the push. The decision
  // may use the age of the dispatch cycle or of the cycle before it.
  typedef struct {
    int chan;
    int start;
    int blanked;
    int age;
    int previous_age;
  } entry_t;

  entry_t queue [$];
  int     owed [CHANNELS];
  bit     estimate_valid [CHANNELS];
  int     retries [CHANNELS];
  bit     judge_due;
  int     judge_hold;
  int     judge_chan;
  bit     judge_blanked;
  bit     judge_first;
  int     judged_jobs = 0;
  int     read_on_at_limit = 0;
  int     acquired_at_limit = 0;
  int     again_at_limit = 0;
  int     errors = 0;
  int     dispatched = 0;
  int     expected_cut = 0;
  int     expected_dropped = 0;
  int     seen_cut = 0;
  int     seen_dropped = 0;
  int     overflows = 0;
  int     cycles_since_reset = 0;
  int     zero_jobs = 0;
  int     cut_jobs = 0;
  int     first_jobs = 0;
  bit     fault_deadline;
  bit     fault_first;
  bit     fault_retry;
  bit     fault_again;

  function automatic void decide(input int age, output int chosen, output bit zero, output bit cut);
    bit fits;
    chosen = -1;
    for (int n = 0; n <= int'(iterations); n++) begin
      fits = fault_deadline ? (age + 3 + 5 * n < int'(deadline)) : (age + 3 + 5 * n <= int'(deadline));
      if (fits) begin
        chosen = n;
      end
    end
    zero = chosen < 0;
    cut = !zero && chosen < int'(iterations);
    if (zero) begin
      chosen = 0;
    end
  endfunction

  always @(posedge clk) begin
    entry_t item;
    int     chosen;
    bit     zero;
    bit     cut;
    int     chosen_previous;
    bit     zero_previous;
    bit     cut_previous;
    bit     tick;
    bit     want_first;
    if (rst_n) begin
      // The lock test of the job in the engine sets or clears its channel's flag.
      if (estimate_judged && (!judge_blanked || judge_first)) begin
        judged_jobs++;
        if (pilots_lost) begin
          estimate_valid[judge_chan] = 0;
          retries[judge_chan] = 0;
        end else if (!data_lost) begin
          estimate_valid[judge_chan] = 1;
          retries[judge_chan] = 0;
        end else if (judge_blanked) begin
          estimate_valid[judge_chan] = 0;
        end else if (retries[judge_chan] != (fault_retry ? 3 : 2)) begin
          estimate_valid[judge_chan] = 0;
          retries[judge_chan]++;
        end else if (judge_first || !above_noise || fault_again) begin
          estimate_valid[judge_chan] = 1;
          read_on_at_limit += int'(!judge_first);
          acquired_at_limit += int'(judge_first);
        end else begin
          estimate_valid[judge_chan] = 0;
          again_at_limit++;
        end
      end
      if (estimate_judged) begin
        judge_due = 0;
      end
      tick = (cycles_since_reset % 512) == 511;
      cycles_since_reset++;
      seen_cut += int'(cut_symbol);
      seen_dropped += int'(dropped_symbol);
      if (job_valid && job_ready) begin
        // Owed symbols leave as zeros after every queued symbol, since no
        // symbol completes while they wait.
        if (queue.size() == 0 && job_zero && owed[job_chan] > 0) begin
          owed[job_chan]--;
          dispatched++;
          zero_jobs++;
          expected_dropped++;
          if (job_iterations != 3'd0 || job_first) begin
            $display("ERROR: owed job chan %0d iterations %0d first %0d", job_chan, job_iterations, job_first);
            errors++;
          end
        end else if (queue.size() == 0) begin
          $display("ERROR: job with an empty queue");
          errors++;
        end else begin
          item = queue.pop_front();
          dispatched++;
          decide(item.age, chosen, zero, cut);
          decide(item.previous_age, chosen_previous, zero_previous, cut_previous);
          want_first = fault_first ? 1'b1 : !estimate_valid[item.chan];
          if (job_chan != 5'(item.chan) || job_start != 9'(item.start) || job_blanked != 9'(item.blanked)) begin
            $display("ERROR: job chan %0d start %0d blanked %0d, expected %0d %0d %0d", job_chan, job_start, job_blanked, item.chan, item.start, item.blanked);
            errors++;
          end
          if ({job_zero, job_iterations} == {zero, 3'(chosen)}) begin
            expected_cut += int'(cut);
            expected_dropped += int'(zero);
          end else if ({job_zero, job_iterations} == {zero_previous, 3'(chosen_previous)}) begin
            expected_cut += int'(cut_previous);
            expected_dropped += int'(zero_previous);
          end else begin
            $display("ERROR: %t job age %0d deadline %0d iterations %0d gave zero %0d n %0d, expected zero %0d n %0d", $time, item.age, deadline, iterations, job_zero, job_iterations, zero, chosen);
            errors++;
          end
          if (!job_zero && job_first != want_first) begin
            $display("ERROR: job chan %0d first %0d, expected %0d", job_chan, job_first, want_first);
            errors++;
          end
          if (!job_zero) begin
            judge_due = 1;
            judge_chan = item.chan;
            judge_blanked = item.blanked != 0;
            judge_first = job_first;
          end
          zero_jobs += int'(job_zero);
          cut_jobs += int'(!job_zero && job_iterations != iterations);
          first_jobs += int'(!job_zero && job_first);
        end
      end
      foreach (queue[k]) begin
        queue[k].previous_age = queue[k].age;
        if (tick && queue[k].age < 1023) begin
          queue[k].age++;
        end
      end
      if (symbol_push) begin
        if (queue.size() == 32 && !(job_valid && job_ready)) begin
          overflows++;
          owed[int'(symbol_chan)]++;
        end else begin
          item.chan = int'(symbol_chan);
          item.start = int'(symbol_start);
          item.blanked = int'(symbol_blanked);
          item.age = 0;
          item.previous_age = 0;
          queue.push_back(item);
        end
      end
    end
  end

  // STIMULUS
  int symbol_channels = CHANNELS;

  task automatic push_symbol();
    @(negedge clk);
    symbol_push = 1'b1;
    symbol_chan = 5'($urandom % symbol_channels);
    symbol_start = 9'($urandom);
    symbol_blanked = (($urandom % 2) == 0) ? 9'd0 : 9'($urandom % 257);
    @(negedge clk);
    symbol_push = 1'b0;
  endtask

  // Settings change only while job_ready is low, two cycles ahead of any
  // dispatch.
  task automatic settle(input int new_iterations, input int new_deadline);
    @(negedge clk);
    job_ready = 1'b0;
    iterations = 3'(new_iterations);
    deadline = 10'(new_deadline);
    repeat (2) @(negedge clk);
  endtask

  task automatic run_phase(input int symbols, input int hold_units);
    int waited;
    fork
      begin
        for (int k = 0; k < symbols; k++) begin
          push_symbol();
          repeat (int'($urandom % 700)) @(negedge clk);
        end
      end
      begin
        repeat (hold_units * 512) @(negedge clk);
        waited = 0;
        while (queue.size() != 0 || symbol_push || owed.sum() != 0) begin
          @(negedge clk);
          waited++;
          if (waited > 4000000) begin
            $display("ERROR: %0d symbols and %0d owed never left", queue.size(), owed.sum());
            $fatal(1);
          end
          job_ready = (($urandom % 4) == 0) && !judge_due && !estimate_judged && judge_hold == 0;
          if (($urandom % 200) == 0) begin
            job_ready = 1'b0;
            repeat (int'($urandom % 3000)) @(negedge clk);
          end
        end
      end
    join
    repeat (4) @(negedge clk);
    job_ready = 1'b0;
  endtask

  // ENGINE'S LOCK TEST
  // Each job that is not a zero symbol is judged a few cycles after its
  // dispatch, and no job is taken until the flag is written.
  initial begin
    judge_hold = 0;
    forever begin
      @(negedge clk);
      if (judge_hold > 0) begin
        judge_hold--;
      end
      if (judge_due && !estimate_judged) begin
        repeat (int'($urandom % 3)) @(negedge clk);
        estimate_judged = 1'b1;
        pilots_lost = ($urandom % 8) == 0;
        data_lost = ($urandom % 3) != 0;
        above_noise = ($urandom % 2) == 0;
        @(negedge clk);
        estimate_judged = 1'b0;
        pilots_lost = 1'b0;
        data_lost = 1'b0;
        above_noise = 1'b0;
        judge_hold = 2;
      end
    end
  end

  initial begin
    fault_deadline = $test$plusargs("fault_deadline");
    fault_first = $test$plusargs("fault_first");
    fault_retry = $test$plusargs("fault_retry");
    fault_again = $test$plusargs("fault_again");
    for (int c = 0; c < CHANNELS; c++) begin
      estimate_valid[c] = 0;
      retries[c] = 0;
      owed[c] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int phase = 0; phase < 40; phase++) begin
      settle(int'($urandom % 7), 12 + int'($urandom % 40));
      run_phase(1 + int'($urandom % 20), int'($urandom % 30));
    end

    // Two channels, which reach the retry limit often
    symbol_channels = 2;
    for (int phase = 0; phase < 20; phase++) begin
      settle(int'($urandom % 7), 12 + int'($urandom % 40));
      run_phase(1 + int'($urandom % 20), int'($urandom % 30));
    end
    symbol_channels = CHANNELS;

    // Two symbols owed: 34 with nothing taken
    settle(6, 863);
    for (int k = 0; k < 34; k++) begin
      push_symbol();
    end
    run_phase(0, 0);

    // Saturated ages
    settle(6, 1023);
    push_symbol();
    repeat (1100 * 512) @(negedge clk);
    run_phase(0, 0);

    repeat (10) @(negedge clk);
    if (seen_cut != expected_cut || seen_dropped != expected_dropped) begin
      $display("ERROR: counted cut %0d dropped %0d, expected %0d %0d", seen_cut, seen_dropped, expected_cut, expected_dropped);
      errors++;
    end
    $display("scheduler: %0d jobs, %0d zero, %0d cut, %0d first, %0d overflows, %0d judged, at the retry limit %0d acquired, %0d read on, %0d acquired again",
             dispatched, zero_jobs, cut_jobs, first_jobs, overflows, judged_jobs, acquired_at_limit, read_on_at_limit, again_at_limit);
    if (zero_jobs < 10 || cut_jobs < 10 || first_jobs < 10 || overflows != 2 || judged_jobs < 10 || acquired_at_limit < 3
        || read_on_at_limit < 3 || again_at_limit < 3) begin
      $display("ERROR: weak coverage");
      errors++;
    end
    if (errors != 0) begin
      $display("FAIL tb_scheduler: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_scheduler");
    $finish;
  end

endmodule
