// Scheduler queue held full with owed symbols, against a queue model.
`timescale 1ns / 1ps

module tb_job_queue;

  localparam int CHANNELS = 24;
  localparam int DEPTH = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #5.882 clk = ~clk;

  // DEVICE UNDER TEST
  // With DEADLINE at 1023 units and six iterations a symbol is cut only past
  // an age of 990 units (about 507,000 cycles), far beyond this run, so every
  // demodulated job must carry six iterations.
  logic       symbol_push = 1'b0;
  logic [4:0] symbol_chan = '0;
  logic [8:0] symbol_start = '0;
  logic [8:0] symbol_blanked = '0;
  logic       symbol_restarted = 1'b0;
  logic [2:0] iterations = 3'd6;
  logic [9:0] deadline = 10'd1023;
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
  logic       estimate_judged = 1'b0;  // no lock test, so every job acquires
  logic       pilots_lost = 1'b0;
  logic       data_lost = 1'b0;
  logic       above_noise = 1'b0;

  amdem_scheduler #(
      .CHANNELS(CHANNELS)
  ) u_scheduler (.*);

  // QUEUE MODEL
  // Owed symbols are modelled by channel with the count's drain, which
  // visits the channels in turn from channel 0 after rst_n and moves on in
  // every cycle in which no symbol completes.
  typedef struct packed {
    logic       zero;
    logic [4:0] chan;
    logic [8:0] start;
    logic [8:0] blanked;
  } symbol_t;

  localparam int OWED_LIMIT = 1023;

  symbol_t queue [$];
  int      owed [CHANNELS];
  int      drain_chan = 0;
  bit      valid_expected = 1'b0;
  bit      dropped_expected = 1'b0;
  int      write_position = 0;
  int      cycles = 0;
  int      errors = 0;
  int      dispatched = 0;
  int      zero_jobs = 0;
  int      first_jobs = 0;
  int      dropped_pulses = 0;
  int      overflows = 0;
  int      owed_behind = 0;
  int      owed_symbols = 0;
  bit      full_push_pop [DEPTH];
  bit      full_overflow [DEPTH];
  bit      push_to_full [DEPTH];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  always @(posedge clk) begin
    bit      pop;
    bit      full;
    int      held;
    symbol_t item;
    if (rst_n) begin
      cycles++;
      pop = job_valid === 1'b1 && job_ready;
      held = queue.size();
      full = held == DEPTH;

      // The job register is loaded from the head in every cycle, and
      // withdrawn for a cycle after each dispatch
      if (job_valid !== valid_expected) begin
        fail($sformatf("job_valid %0b, expected %0b", job_valid, valid_expected));
      end
      if (dropped_symbol !== dropped_expected) begin
        fail($sformatf("dropped_symbol %0b, expected %0b", dropped_symbol, dropped_expected));
      end
      dropped_pulses += int'(dropped_symbol === 1'b1);
      if (cut_symbol !== 1'b0) begin
        fail("cut_symbol raised");
      end

      // Pop and compare
      dropped_expected = 1'b0;
      if (pop) begin
        item = queue.pop_front();
        if (item.zero) begin
          if (job_chan !== item.chan || job_zero !== 1'b1 || job_iterations !== 3'd0 ||
              job_first !== 1'b0) begin
            fail($sformatf("job %0d is chan %0d zero %0b iterations %0d first %0b, expected an owed zero job of chan %0d",
                           dispatched, job_chan, job_zero, job_iterations, job_first, item.chan));
          end
          dropped_expected = 1'b1;
          zero_jobs++;
        end else begin
          if ({job_chan, job_start, job_blanked} !== {item.chan, item.start, item.blanked}) begin
            fail($sformatf("job %0d is chan %0d start %0d blanked %0d, expected %0d %0d %0d",
                           dispatched, job_chan, job_start, job_blanked, item.chan, item.start,
                           item.blanked));
          end
          if (job_iterations !== 3'd6 || job_zero !== 1'b0) begin
            fail($sformatf("job %0d has %0d iterations, zero %0b", dispatched, job_iterations,
                           job_zero));
          end

          // No lock test comes back, so every demodulated job acquires
          if (job_first !== 1'b1) begin
            fail($sformatf("job %0d first %0b, expected 1", dispatched, job_first));
          end
          first_jobs += int'(job_first === 1'b1);
        end
        dispatched++;
      end

      // Push, owe, or let an owed symbol join
      if (symbol_push) begin
        if (owed[symbol_chan] == 0 && (!full || pop)) begin
          if (full) begin
            full_push_pop[write_position] = 1'b1;
          end else if (held == DEPTH - 1 && !pop) begin
            push_to_full[write_position] = 1'b1;
          end
          queue.push_back('{zero: 1'b0, chan: symbol_chan, start: symbol_start,
                            blanked: symbol_blanked});
          write_position = (write_position + 1) % DEPTH;
        end else begin
          if (full && !pop) begin
            full_overflow[write_position] = 1'b1;
            overflows++;
          end else begin
            owed_behind++;
          end
          if (owed[symbol_chan] == OWED_LIMIT) begin
            fail($sformatf("chan %0d reached the owed limit", symbol_chan));
          end
          owed[symbol_chan]++;
          owed_symbols++;
        end
      end else begin
        if (owed[drain_chan] != 0 && !full) begin
          queue.push_back('{zero: 1'b1, chan: 5'(drain_chan), start: '0, blanked: '0});
          write_position = (write_position + 1) % DEPTH;
          owed[drain_chan]--;
        end
        drain_chan = (drain_chan + 1) % CHANNELS;
      end
      valid_expected = held != 0 && !pop;
    end
  end

  // STIMULUS
  // A job is taken in a call with ready only while job_valid is high. The
  // directed steps keep the two halves of the channels apart: symbols meant
  // to be queued come from the upper half, which never owes, and symbols
  // meant to overflow from the lower half.
  localparam int HALF = CHANNELS / 2;

  typedef enum {
    ANY,
    QUEUED,
    OWED,
    STREAM
  } pick_t;

  task automatic cycle(input bit want_push, input bit ready, input pick_t pick = ANY);
    @(negedge clk);
    symbol_push = want_push;
    symbol_start = 9'($urandom);
    symbol_blanked = 9'($urandom % 257);
    job_ready = ready;

    // Streaming: a push meets a pop exactly when job_valid is high now
    if (pick == STREAM) begin
      pick = job_valid === 1'b1 && ready ? QUEUED : OWED;
    end
    case (pick)
      QUEUED: symbol_chan = 5'(HALF + $urandom % (CHANNELS - HALF));
      OWED: symbol_chan = 5'($urandom % HALF);
      default: symbol_chan = 5'($urandom % CHANNELS);
    endcase
  endtask

  task automatic idle(input int count);
    repeat (count) cycle(1'b0, 1'b0);
  endtask

  task automatic expect_level(input int level, input string where);
    @(posedge clk);
    #1;
    if (queue.size() != level) begin
      fail($sformatf("%s: %0d entries held, expected %0d", where, queue.size(), level));
    end
  endtask

  task automatic fill();
    while (queue.size() + int'(symbol_push) < DEPTH) begin
      cycle(1'b1, 1'b0, QUEUED);
    end
    idle(1);
    expect_level(DEPTH, "fill");
  endtask

  task automatic drain();
    while (queue.size() != 0 || symbol_push || owed.sum() != 0) begin
      cycle(1'b0, 1'b1);
    end
    idle(2);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // At full: an overflow at each write position, held two cycles so that a
    // corrupted head would reach the job register, then a push with pop at
    // the same position and an overflow in the next cycle
    fill();
    for (int round = 0; round < DEPTH; round++) begin
      cycle(1'b1, 1'b0, OWED);
      idle(2);
      cycle(1'b1, 1'b1, QUEUED);
      cycle(1'b1, 1'b0, OWED);
      idle(2);
      expect_level(DEPTH, "push with pop at full");
    end

    // One job taken, then a push alone fills the queue at each write
    // position, followed at once by an overflow. No owed symbol joins in the
    // cycle of the pop, since the queue is full in it.
    for (int round = 0; round < DEPTH; round++) begin
      cycle(1'b0, 1'b1);
      cycle(1'b1, 1'b0, QUEUED);
      cycle(1'b1, 1'b0, OWED);
      idle(2);
      expect_level(DEPTH, "push to full");
    end

    // A push in every cycle with ready held high: a job leaves in every
    // second cycle, and the pushes between overflow
    for (int k = 0; k < 2 * DEPTH; k++) begin
      cycle(1'b1, 1'b1, STREAM);
    end
    idle(2);
    expect_level(DEPTH, "streaming at full");

    // The owed symbols join behind the queue and leave as zero jobs
    drain();

    // Random traffic, a push in every third cycle on average. The engine
    // takes fewer in the first quarter, so the queue fills and owes, and
    // more in the last two, so the owed symbols join and leave.
    for (int k = 0; k < 4000; k++) begin
      cycle(($urandom % 3) == 0, ($urandom % 4) < 1 + (k / 1000));
    end
    drain();

    // Room for a count the model has not seen to join and show
    idle(2 * CHANNELS);

    if (cycles > 900 * 512) begin
      fail("the run is long enough for ages to matter");
    end
    for (int position = 0; position < DEPTH; position++) begin
      if (!full_push_pop[position] || !full_overflow[position] || !push_to_full[position]) begin
        fail($sformatf("write position %0d: push with pop at full %0b, overflow %0b, push to full %0b",
                       position, full_push_pop[position], full_overflow[position],
                       push_to_full[position]));
      end
    end
    if (queue.size() != 0 || owed.sum() != 0 || job_valid) begin
      fail($sformatf("%0d jobs and %0d owed left after the drain", queue.size(), owed.sum()));
    end

    // Totals
    if (zero_jobs != owed_symbols || dropped_pulses != zero_jobs) begin
      fail($sformatf("%0d symbols owed, %0d zero jobs, %0d dropped_symbol pulses", owed_symbols,
                     zero_jobs, dropped_pulses));
    end
    if (first_jobs + zero_jobs != dispatched) begin
      fail($sformatf("%0d jobs, %0d first, %0d zero", dispatched, first_jobs, zero_jobs));
    end
    if (owed_behind == 0) begin
      fail("no symbol was owed behind its channel with room in the queue");
    end
    $display("scheduler queue: %0d jobs compared, %0d first, %0d zero, %0d overflows, %0d owed behind their channel",
             dispatched, first_jobs, zero_jobs, overflows, owed_behind);
    if (errors != 0) begin
      $display("FAIL tb_job_queue: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_job_queue");
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR: timeout");
    $fatal(1);
  end

endmodule
