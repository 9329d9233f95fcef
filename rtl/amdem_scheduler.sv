// Queue of completed symbols with ages, owed zero symbols, the iteration cut and the drop rule.
module amdem_scheduler #(
    parameter int CHANNELS = 24
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       symbol_push,
    input  logic [4:0] symbol_chan,
    input  logic [8:0] symbol_start,
    input  logic [8:0] symbol_blanked,
    input  logic       symbol_restarted,
    input  logic [2:0] iterations,
    input  logic [9:0] deadline,         // units of 512 cycles
    output logic       job_valid,
    input  logic       job_ready,
    output logic [4:0] job_chan,
    output logic [8:0] job_start,
    output logic [8:0] job_blanked,
    output logic [2:0] job_iterations,
    output logic       job_zero,
    output logic       job_first,
    input  logic       estimate_judged,  // lock test of the job in the engine
    input  logic       pilots_lost,
    input  logic       data_lost,
    input  logic       above_noise,      // data carriers' errors far above the pilots' noise
    output logic       cut_symbol,
    output logic       dropped_symbol
);

  localparam int DEPTH = 32;
  localparam logic [9:0] AGE_LIMIT = 10'd1023;

  // AGE UNIT
  logic [8:0] prescaler;
  logic       tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescaler <= 9'd0;
    end else begin
      prescaler <= prescaler + 9'd1;
    end
  end

  assign tick = prescaler == 9'd511;

  // OWED ZERO SYMBOLS
  // A symbol that finds the queue full, or whose channel is already owed
  // zero symbols, is counted here and later joins the queue as a zero
  // symbol, so every channel keeps its order. One port serves the counts:
  // a completing symbol takes it, and in every other cycle the drain visits
  // the next channel.
  localparam int OWED_WIDTH = 10;
  localparam logic [OWED_WIDTH-1:0] OWED_LIMIT = '1;

  logic [OWED_WIDTH-1:0] owed [CHANNELS];
  logic [CHANNELS-1:0]   port_select;
  logic [4:0]            drain_chan;
  logic [4:0]            port_chan;
  logic [OWED_WIDTH-1:0] port_owed;
  logic [OWED_WIDTH-1:0] port_owed_next;
  logic                  port_owes;
  logic                  port_saturated;
  logic                  owed_write;

  assign port_chan = symbol_push ? symbol_chan : drain_chan;

  always_comb begin
    port_owed = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      port_owed = port_owed | (owed[c] & {OWED_WIDTH{port_select[c]}});
    end
  end

  assign port_owes = port_owed != '0;
  assign port_saturated = port_owed == OWED_LIMIT;
  assign port_owed_next = symbol_push ? port_owed + 1'b1 : port_owed - 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_chan <= 5'd0;
    end else if (!symbol_push) begin
      drain_chan <= (drain_chan == 5'(CHANNELS - 1)) ? 5'd0 : drain_chan + 5'd1;
    end
  end

  // QUEUE
  logic [4:0]       entry_chan    [DEPTH];
  logic [8:0]       entry_start   [DEPTH];
  logic [8:0]       entry_blanked [DEPTH];
  logic             entry_zero    [DEPTH];
  logic             entry_restarted [DEPTH];
  logic [9:0]       entry_age     [DEPTH];
  logic [4:0]       write_pointer;
  logic [4:0]       read_pointer;
  logic [4:0]       successor_pointer;  // read_pointer + 1
  logic [5:0]       count;
  logic             queue_full;
  logic             pop;
  logic             symbol_queued;
  logic             symbol_owed;
  logic             symbol_lost;
  logic             zero_queued;
  logic             push;

  assign queue_full = count == 6'(DEPTH);
  assign pop = job_valid & job_ready;
  assign symbol_queued = symbol_push & ~port_owes & (~queue_full | pop);
  assign symbol_owed = symbol_push & ~symbol_queued;
  assign symbol_lost = symbol_owed & port_saturated;
  assign zero_queued = ~symbol_push & port_owes & ~queue_full;
  assign push = symbol_queued | zero_queued;
  assign owed_write = (symbol_owed & ~port_saturated) | zero_queued;

  // One clock gate per channel's count
  for (genvar c = 0; c < CHANNELS; c++) begin : g_owed
    logic                  owed_clk;
    logic [OWED_WIDTH-1:0] held_owed;

    assign port_select[c] = port_chan == 5'(c);

    amdem_clock_gate u_owed_gate (
        .clk(clk),
        .enable(owed_write && port_select[c]),
        .test_enable(scan_en),
        .gated_clk(owed_clk)
    );

    always_ff @(posedge owed_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_owed <= '0;
      end else begin
        held_owed <= port_owed_next;
      end
    end

    assign owed[c] = held_owed;
  end

  // One clock gate per entry instead of a load enable
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic       entry_clk;
    logic [4:0] held_chan;
    logic [8:0] held_start;
    logic [8:0] held_blanked;
    logic       held_zero;
    logic       held_restarted;

    amdem_clock_gate u_entry_gate (
        .clk(clk),
        .enable(push && write_pointer == 5'(entry)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held_chan <= port_chan;
      held_start <= symbol_start;
      held_blanked <= symbol_blanked;
      held_zero <= zero_queued;
      held_restarted <= symbol_restarted;
    end

    assign entry_chan[entry] = held_chan;
    assign entry_start[entry] = held_start;
    assign entry_blanked[entry] = held_blanked;
    assign entry_zero[entry] = held_zero;
    assign entry_restarted[entry] = held_restarted;
  end

  // Ages saturate, so a symbol held back for any length of time is still
  // seen as late.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && write_pointer == 5'(e)) begin
        entry_age[e] <= 10'd0;
      end else if (tick && entry_age[e] != AGE_LIMIT) begin
        entry_age[e] <= entry_age[e] + 10'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      successor_pointer <= 5'd1;
      count <= 6'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= successor_pointer;
        successor_pointer <= successor_pointer + 5'd1;
      end
      if (push && !pop) begin
        count <= count + 6'd1;
      end else if (!push && pop) begin
        count <= count - 6'd1;
      end
    end
  end

  // HEAD AGE
  // The head's age is formed a cycle ahead, so that the iteration cut starts
  // from a register. Both candidates for the next head, the present one and
  // its successor, get the queue's own age update, and pop picks one at the
  // end because it arrives late from the engine. The register equals
  // entry_age[read_pointer] except in the cycle in which rst_n is asserted,
  // when the queue is empty and no job is offered.
  logic [9:0] stay_age;
  logic [9:0] advance_age;
  logic [9:0] head_age;
  logic       push_with_room;  // push as it is when the queue has room

  assign push_with_room = (symbol_push & ~port_owes) | zero_queued;

  always_comb begin
    stay_age = entry_age[read_pointer];
    if (push_with_room && !queue_full && write_pointer == read_pointer) begin
      stay_age = 10'd0;
    end else if (tick && stay_age != AGE_LIMIT) begin
      stay_age = stay_age + 10'd1;
    end
  end

  always_comb begin
    advance_age = entry_age[successor_pointer];
    if (push_with_room && write_pointer == successor_pointer) begin
      advance_age = 10'd0;
    end else if (tick && advance_age != AGE_LIMIT) begin
      advance_age = advance_age + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    head_age <= pop ? advance_age : stay_age;
  end

  // ITERATION CUT
  // A symbol with n iterations is reckoned to take 3 + 5n units. The largest
  // n up to ITERATIONS that keeps age plus time within DEADLINE is taken.
  // An owed zero symbol is dropped whatever its age.
  logic [4:0]  head_chan;
  logic [10:0] finish [7];
  logic [6:0]  fits;
  logic [2:0]  chosen;
  logic        drop;
  logic        cut;

  assign head_chan = entry_chan[read_pointer];

  always_comb begin
    for (int n = 0; n < 7; n++) begin
      finish[n] = {1'b0, head_age} + 11'(3 + 5 * n);
      fits[n] = finish[n] <= {1'b0, deadline};
    end
  end

  always_comb begin
    chosen = 3'd0;
    for (int n = 1; n < 7; n++) begin
      if (fits[n] && 3'(n) <= iterations) begin
        chosen = 3'(n);
      end
    end
  end

  assign drop = ~fits[0] | entry_zero[read_pointer];
  assign cut = ~drop & (chosen != iterations);

  // ESTIMATE VALID FLAGS
  // A channel whose flag is clear acquires its estimates on its next job,
  // and so does a job in which the blanker restarted its running mean.
  // The lock test at the end of each judged job sets or clears the flag.
  // A channel whose data carriers stay lost after two more acquisitions in
  // a row keeps its estimates, and acquires again after a job that read them
  // with errors far above the pilots' noise.
  logic [CHANNELS-1:0] estimate_valid;
  logic [1:0]          retries [CHANNELS];
  logic                head_estimate_valid;
  logic [4:0]          judged_chan;
  logic                judged_blanked;
  logic                judged_first;

  always_comb begin
    head_estimate_valid = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (head_chan == 5'(c)) begin
        head_estimate_valid = estimate_valid[c];
      end
    end
  end

  // The engine takes one job at a time, so the test that comes back is the
  // last dispatched job's. A blanked job that read its estimates is not judged.
  always_ff @(posedge clk) begin
    if (pop) begin
      judged_chan <= job_chan;
      judged_blanked <= job_blanked != 9'd0;
      judged_first <= job_first;
    end
  end

  // The next flag and count are formed once, from the judged channel's.
  logic       judge;
  logic [1:0] judged_retries;
  logic       next_valid;
  logic [1:0] next_retries;

  assign judge = estimate_judged && (!judged_blanked || judged_first);

  always_comb begin
    judged_retries = 2'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (judged_chan == 5'(c)) begin
        judged_retries = retries[c];
      end
    end
    if (pilots_lost) begin
      next_valid = 1'b0;
      next_retries = 2'd0;
    end else if (!data_lost) begin
      next_valid = 1'b1;
      next_retries = 2'd0;
    end else if (judged_blanked) begin
      next_valid = 1'b0;
      next_retries = judged_retries;
    end else if (judged_retries != 2'd2) begin
      next_valid = 1'b0;
      next_retries = judged_retries + 2'd1;
    end else begin
      next_valid = judged_first || !above_noise;
      next_retries = 2'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_valid <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        retries[c] <= 2'd0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (judge && judged_chan == 5'(c)) begin
          estimate_valid[c] <= next_valid;
          retries[c] <= next_retries;
        end
      end
    end
  end

  // JOB REGISTER
  // The decision for the head is registered and withdrawn in the cycle after
  // a dispatch, so each job is judged on its own age and the flags it finds.
  // A lost symbol that meets the dispatch of a zero symbol is counted in the
  // next cycle, since the counter takes one event a cycle.
  logic job_cut;
  logic lost_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      cut_symbol <= 1'b0;
      dropped_symbol <= 1'b0;
      lost_waiting <= 1'b0;
    end else begin
      job_valid <= (count != 6'd0) & ~pop;
      cut_symbol <= pop & job_cut;
      dropped_symbol <= (pop & job_zero) | symbol_lost | lost_waiting;
      lost_waiting <= symbol_lost & ((pop & job_zero) | lost_waiting);
    end
  end

  always_ff @(posedge clk) begin
    job_chan <= head_chan;
    job_start <= entry_start[read_pointer];
    job_blanked <= entry_blanked[read_pointer];
    job_iterations <= drop ? 3'd0 : chosen;
    job_zero <= drop;
    job_first <= ~drop & (~head_estimate_valid | entry_restarted[read_pointer]);
    job_cut <= cut;
  end

endmodule
