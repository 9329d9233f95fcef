// Sample FIFO of the ingest held full, against a queue model.
`timescale 1ns / 1ps

module tb_sample_fifo;

  localparam int CHANNELS = 24;
  localparam int DEPTH = 16;
  localparam int LATE_CHANNEL = 23;  // left unsynchronized until the random phase

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;  // reaches only a gated storage, through .*

  always #5.882 clk = ~clk;

  // DEVICE UNDER TEST
  logic        smp_valid = 1'b0;
  logic [15:0] smp_i = '0;
  logic [15:0] smp_q = '0;
  logic [4:0]  smp_chan = '0;
  logic        smp_start = 1'b0;
  logic        fifo_valid;
  logic        fifo_pop = 1'b0;
  logic [15:0] fifo_i;
  logic [15:0] fifo_q;
  logic [4:0]  fifo_chan;
  logic        fifo_start;
  logic        fifo_fresh;
  logic        tag_drop;
  logic        fifo_overflow;

  amdem_ingest #(
      .CHANNELS(CHANNELS)
  ) u_ingest (.*);

  // QUEUE MODEL
  typedef struct packed {
    logic [15:0] i;
    logic [15:0] q;
    logic [4:0]  chan;
    logic        start;
    logic        fresh;
  } sample_t;

  sample_t queue [$];
  bit      synced [CHANNELS];
  bit      pin_valid = 1'b0;
  sample_t pin;
  int      write_position = 0;   // pushes since rst_n, modulo DEPTH
  int      errors = 0;
  int      popped = 0;
  int      overflows = 0;
  int      tag_drops = 0;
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
    bit wanted;
    bit full;
    bit push;
    sample_t item;
    if (rst_n) begin
      full = queue.size() == DEPTH;
      wanted = pin_valid && pin.chan < 5'(CHANNELS) && (synced[pin.chan] || pin.start);
      push = wanted && (!full || fifo_pop);

      if (fifo_valid !== (queue.size() != 0)) begin
        fail($sformatf("fifo_valid %0b with %0d entries held", fifo_valid, queue.size()));
      end
      if (tag_drop !== (pin_valid && pin.chan >= 5'(CHANNELS))) begin
        fail($sformatf("tag_drop %0b for a sample tagged %0d", tag_drop, pin.chan));
      end
      if (fifo_overflow !== (wanted && full && !fifo_pop)) begin
        fail($sformatf("fifo_overflow %0b with %0d entries, push %0b, pop %0b", fifo_overflow,
                       queue.size(), wanted, fifo_pop));
      end
      overflows += int'(wanted && full && !fifo_pop);
      tag_drops += int'(tag_drop === 1'b1);

      // Pop and compare
      if (fifo_pop) begin
        if (queue.size() == 0) begin
          fail("pop with no entry held");
        end else begin
          item = queue.pop_front();
          if ({fifo_i, fifo_q, fifo_chan, fifo_start, fifo_fresh} !== item) begin
            fail($sformatf("entry %0d is i %04h q %04h chan %0d start %0b fresh %0b, expected %04h %04h %0d %0b %0b",
                           popped, fifo_i, fifo_q, fifo_chan, fifo_start, fifo_fresh,
                           item.i, item.q, item.chan, item.start, item.fresh));
          end
          popped++;
        end
      end

      // Push
      if (wanted && full) begin
        if (fifo_pop) begin
          full_push_pop[write_position] = 1'b1;
        end else begin
          full_overflow[write_position] = 1'b1;
        end
      end
      if (push) begin
        item = pin;
        item.fresh = !synced[pin.chan];
        queue.push_back(item);
        synced[pin.chan] = 1'b1;
        if (queue.size() == DEPTH && !fifo_pop) begin
          push_to_full[write_position] = 1'b1;
        end
        write_position = (write_position + 1) % DEPTH;
      end

      // Pin registers
      pin_valid = smp_valid;
      pin = '{i: smp_i, q: smp_q, chan: smp_chan, start: smp_start, fresh: 1'b0};
    end
  end

  // STIMULUS
  // One call is one cycle. The sample offered in a call reaches the FIFO in
  // the next call, together with that call's pop.
  task automatic cycle(input bit valid, input int chan, input bit start, input bit pop);
    @(negedge clk);
    smp_valid = valid;
    smp_chan = 5'(chan);
    smp_start = start;
    smp_i = 16'($urandom);
    smp_q = 16'($urandom);
    fifo_pop = pop && fifo_valid;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) cycle(1'b0, 0, 1'b0, 1'b0);
  endtask

  function automatic int synced_channel();
    return int'($urandom % (CHANNELS - 1));
  endfunction

  // Checked after the edge that ends the last call
  task automatic expect_level(input int level, input string where);
    @(posedge clk);
    #1;
    if (queue.size() != level) begin
      fail($sformatf("%s: %0d entries held, expected %0d", where, queue.size(), level));
    end
  endtask

  task automatic drain();
    while (queue.size() != 0 || pin_valid || smp_valid) begin
      cycle(1'b0, 0, 1'b0, 1'b1);
    end
    idle(1);
  endtask

  task automatic fill();
    while (queue.size() + int'(smp_valid) < DEPTH) begin
      cycle(1'b1, synced_channel(), 1'b0, 1'b0);
    end
    idle(1);
    expect_level(DEPTH, "fill");
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Tags of 24 and more, and channels before their smp_start, are dropped
    cycle(1'b1, 5, 1'b0, 1'b0);
    cycle(1'b1, 24, 1'b1, 1'b0);
    cycle(1'b1, 31, 1'b0, 1'b0);
    cycle(1'b1, LATE_CHANNEL, 1'b0, 1'b0);
    idle(2);
    expect_level(0, "drops");

    // Synchronize every channel but the late one
    for (int c = 0; c < CHANNELS - 1; c++) begin
      cycle(1'b1, c, 1'b1, 1'b1);
    end
    drain();

    // At full: an overflow at each write position, held for two cycles, and a
    // push with pop at each write position followed at once by another overflow
    fill();
    for (int round = 0; round < DEPTH; round++) begin
      cycle(1'b1, LATE_CHANNEL, 1'b1, 1'b0);
      idle(3);
      cycle(1'b1, synced_channel(), 1'b0, 1'b0);
      cycle(1'b1, (round % 3 == 0) ? 30 : synced_channel(), round[0], 1'b1);
      idle(2);
      expect_level(DEPTH, "push with pop at full");
    end
    cycle(1'b1, LATE_CHANNEL, 1'b0, 1'b0);
    idle(1);
    drain();

    // Filling to full with a push alone at each write position, each followed
    // at once by an overflow
    fill();
    for (int round = 0; round < DEPTH; round++) begin
      cycle(1'b0, 0, 1'b0, 1'b1);
      cycle(1'b1, synced_channel(), round[1], 1'b0);
      cycle(1'b1, synced_channel(), 1'b0, 1'b0);
      idle(2);
      expect_level(DEPTH, "push to full");
    end

    // Push with pop in every cycle of a full FIFO, two rounds of the entries
    cycle(1'b1, synced_channel(), 1'b0, 1'b0);
    for (int k = 0; k < 2 * DEPTH; k++) begin
      cycle(1'b1, synced_channel(), 1'b0, 1'b1);
    end
    idle(1);
    expect_level(DEPTH, "streaming at full");
    drain();

    // Random traffic from full, with pops in one cycle of four at first and
    // in every cycle at the end, the late channel synchronized on the way
    fill();
    for (int k = 0; k < 4000; k++) begin
      cycle(($urandom % 8) != 0, int'($urandom % 32), ($urandom % 16) == 0,
            ($urandom % 8) < 2 + 2 * (k / 1000));
    end
    drain();

    if (!synced[LATE_CHANNEL]) begin
      fail("the late channel never synchronized");
    end
    for (int position = 0; position < DEPTH; position++) begin
      if (!full_push_pop[position] || !full_overflow[position] || !push_to_full[position]) begin
        fail($sformatf("write position %0d: push with pop at full %0b, overflow %0b, push to full %0b",
                       position, full_push_pop[position], full_overflow[position],
                       push_to_full[position]));
      end
    end
    $display("sample FIFO: %0d entries compared, %0d overflows, %0d tag drops", popped, overflows,
             tag_drops);
    if (errors != 0) begin
      $display("FAIL tb_sample_fifo: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_sample_fifo");
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR: timeout");
    $fatal(1);
  end

endmodule
