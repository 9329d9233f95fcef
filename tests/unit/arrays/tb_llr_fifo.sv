// LLR FIFO and output register held full under back-pressure, against a queue model.
`timescale 1ns / 1ps

module tb_llr_fifo;

  localparam int DEPTH = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #5.882 clk = ~clk;

  // DEVICE UNDER TEST
  logic        push = 1'b0;
  logic [35:0] push_data = '0;
  logic [4:0]  push_chan = '0;
  logic [7:0]  push_carrier = '0;
  logic        pop;
  logic        llr_valid;
  logic        llr_ready = 1'b0;
  logic [35:0] llr_data;
  logic [4:0]  llr_chan;
  logic [7:0]  llr_carrier;

  amdem_llr_out #(
      .DEPTH(DEPTH)
  ) u_llr_out (.*);

  // QUEUE MODEL
  // The queue holds every beat pushed and not yet taken at the pins, the one
  // in the output register first. The FIFO's own level follows from pop.
  logic [48:0] queue [$];
  int          level = 0;
  int          write_position = 0;
  int          errors = 0;
  int          received = 0;
  int          full_cycles = 0;
  bit          full_push_pop [DEPTH];
  bit          push_to_full [DEPTH];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  always @(posedge clk) begin
    bit expected_pop;
    if (rst_n) begin
      expected_pop = level != 0 && (!llr_valid || llr_ready);
      if (pop !== expected_pop) begin
        fail($sformatf("pop %0b with %0d entries, llr_valid %0b, llr_ready %0b", pop, level,
                       llr_valid, llr_ready));
      end
      if (llr_valid !== (queue.size() > level)) begin
        fail($sformatf("llr_valid %0b with %0d beats held and %0d in the FIFO", llr_valid,
                       queue.size(), level));
      end
      if (level == DEPTH) begin
        full_cycles++;
      end

      // Every beat on the pins, waiting or taken
      if (llr_valid === 1'b1 && queue.size() != 0) begin
        if ({llr_chan, llr_carrier, llr_data} !== queue[0]) begin
          fail($sformatf("beat %0d is %013h, expected %013h", received,
                         {llr_chan, llr_carrier, llr_data}, queue[0]));
        end
        if (llr_ready) begin
          void'(queue.pop_front());
          received++;
        end
      end

      // The writer must not push into a full FIFO without a pop
      if (push) begin
        if (level == DEPTH) begin
          if (pop) begin
            full_push_pop[write_position] = 1'b1;
          end else begin
            fail("testbench pushed into a full FIFO without a pop");
          end
        end else if (level == DEPTH - 1 && !pop) begin
          push_to_full[write_position] = 1'b1;
        end
        queue.push_back({push_chan, push_carrier, push_data});
        write_position = (write_position + 1) % DEPTH;
      end
      level = level + int'(push) - int'(pop === 1'b1);
    end
  end

  // STIMULUS
  // The FIFO pops in this cycle when it holds an entry and the output
  // register is empty or taken.
  function automatic bit pops(input bit ready);
    return level != 0 && (!llr_valid || ready);
  endfunction

  task automatic cycle(input bit want_push, input bit ready);
    @(negedge clk);
    llr_ready = ready;
    push = want_push && (level < DEPTH || pops(ready));
    push_chan = 5'($urandom);
    push_carrier = 8'($urandom);
    push_data = {4'($urandom), 32'($urandom)};
  endtask

  task automatic expect_full(input string where);
    @(posedge clk);
    #1;
    if (level != DEPTH || !llr_valid) begin
      fail($sformatf("%s: %0d entries and llr_valid %0b, expected full", where, level, llr_valid));
    end
  endtask

  task automatic fill();
    while (level + int'(push) < DEPTH || !llr_valid) begin
      cycle(1'b1, 1'b0);
    end
    cycle(1'b0, 1'b0);
    expect_full("fill");
  endtask

  task automatic drain();
    while (queue.size() != 0 || push) begin
      cycle(1'b0, 1'b1);
    end
    cycle(1'b0, 1'b0);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // At full: push with pop at each write position, with 0 to 3 stalled
    // cycles between
    fill();
    for (int round = 0; round < DEPTH; round++) begin
      cycle(1'b1, 1'b1);
      repeat (round % 4) cycle(1'b0, 1'b0);
      expect_full("push with pop at full");
    end

    // One beat taken, then a push alone fills the FIFO at each write position
    for (int round = 0; round < DEPTH; round++) begin
      cycle(1'b0, 1'b1);
      repeat (round % 2) cycle(1'b0, 1'b0);
      cycle(1'b1, 1'b0);
      expect_full("push to full");
    end

    // Push with pop in every cycle at full, three rounds of the entries
    for (int k = 0; k < 3 * DEPTH; k++) begin
      cycle(1'b1, 1'b1);
    end
    cycle(1'b0, 1'b0);
    expect_full("streaming at full");
    drain();

    // Random traffic: ready at random, then long stalls, then ready after valid
    for (int k = 0; k < 6000; k++) begin
      bit ready;
      case (k / 2000)
        0: ready = ($urandom % 2) == 0;
        1: ready = (k % 64) > 48;
        default: ready = llr_valid && ($urandom % 3) == 0;
      endcase
      cycle(($urandom % 4) != 0, ready);
    end
    drain();

    for (int position = 0; position < DEPTH; position++) begin
      if (!full_push_pop[position] || !push_to_full[position]) begin
        fail($sformatf("write position %0d: push with pop at full %0b, push to full %0b", position,
                       full_push_pop[position], push_to_full[position]));
      end
    end
    if (queue.size() != 0 || llr_valid) begin
      fail($sformatf("%0d beats left after the drain", queue.size()));
    end
    $display("LLR FIFO: %0d beats compared, full in %0d cycles", received, full_cycles);
    if (errors != 0) begin
      $display("FAIL tb_llr_fifo: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_llr_fifo");
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR: timeout");
    $fatal(1);
  end

endmodule
