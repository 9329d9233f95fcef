// Unit testbench of amdem_llr_out: every beat exactly once and in order under back-pressure.
`timescale 1ns / 1ps

module tb_llr_out;

  localparam int DEPTH = 10;
  localparam int BEATS = 3000;

  int ready_mode;                    // 0 after valid, 1 random, 2 long stalls, 3 always
  int corrupt;                       // 1 wrong expectation, 2 push into a full FIFO

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        push = 1'b0;
  logic [35:0] push_data;
  logic [4:0]  push_chan;
  logic [7:0]  push_carrier;
  logic        pop;
  logic        llr_valid;
  logic        llr_ready = 1'b0;
  logic [35:0] llr_data;
  logic [4:0]  llr_chan;
  logic [7:0]  llr_carrier;

  amdem_llr_out #(.DEPTH(DEPTH)) dut (.*, .scan_en(1'b0));

  always #5 clk = !clk;

  // A run that stalls is a failure.
  initial begin
    #2_000_000;
    $fatal(1, "FAIL: timeout");
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  function automatic logic [48:0] beat_of(input int index);
    return {5'(index * 7), 8'(index), 36'(index * 36'h9E3779B1)};
  endfunction

  // SENDER
  // Credit as in the pass: only push while an entry is free, counting pops.
  int sent = 0;
  int reserved = 0;
  int full_cycles = 0;
  logic overfilled = 1'b0;

  initial begin
    #1 rst_n = 1'b0;
    if (!$value$plusargs("ready_mode=%d", ready_mode)) ready_mode = 0;
    if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (sent < BEATS) begin
      @(negedge clk);
      push = 1'b0;
      if (corrupt == 2 && sent >= 500 && reserved >= DEPTH && !overfilled) begin
        overfilled = 1'b1;
        push = 1'b1;
        {push_chan, push_carrier, push_data} = beat_of(sent);
        sent++;
      end else if (reserved < DEPTH && ($urandom % 4) != 0) begin
        push = 1'b1;
        {push_chan, push_carrier, push_data} = beat_of(sent);
        sent++;
      end
    end
    @(negedge clk);
    push = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      reserved <= reserved + int'(push) - int'(pop);
      if (dut.count == DEPTH) begin
        full_cycles++;
      end
    end
  end

  // RECEIVER
  always @(negedge clk) begin
    case (ready_mode)
      0: llr_ready <= llr_valid && (($urandom % 3) == 0);
      1: llr_ready <= ($urandom % 2) == 0;
      2: llr_ready <= (($time / 10) % 200) > 150;
      default: llr_ready <= 1'b1;
    endcase
  end

  // A change of ready after the edge must not reach valid in the same cycle.
  logic valid_before;

  always @(negedge clk) begin
    valid_before = llr_valid;
    #1;
    if (llr_valid !== valid_before) begin
      fail("llr_valid changed with llr_ready");
    end
  end

  int          received = 0;
  logic        held_valid = 1'b0;
  logic [48:0] held_beat;
  logic [48:0] expected;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && !(llr_valid && {llr_chan, llr_carrier, llr_data} == held_beat)) begin
        fail("beat changed or withdrawn before it moved");
      end
      held_valid <= llr_valid && !llr_ready;
      held_beat <= {llr_chan, llr_carrier, llr_data};
      if (llr_valid && llr_ready) begin
        expected = beat_of(received);
        if (corrupt == 1 && received == 1234) begin
          expected[0] = !expected[0];
        end
        if ({llr_chan, llr_carrier, llr_data} !== expected) begin
          fail($sformatf("beat %0d is %013h, expected %013h", received,
                         {llr_chan, llr_carrier, llr_data}, expected));
        end
        received++;
      end
    end
  end

  initial begin
    wait (sent == BEATS);
    for (int cycle = 0; cycle < 5000 && received < BEATS; cycle++) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    if (received != BEATS) begin
      fail($sformatf("%0d beats received, %0d sent", received, BEATS));
    end
    if (ready_mode == 2 && full_cycles == 0) begin
      fail("the FIFO never filled");
    end
    $display("ready mode %0d: %0d beats, FIFO full in %0d cycles", ready_mode, received,
             full_cycles);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
