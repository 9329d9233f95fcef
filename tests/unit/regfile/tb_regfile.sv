// Event counters read and written in the cycle of their event, for the behaviour of each metal revision.
`timescale 1ns / 1ps

module tb_regfile;

  localparam int CHANNELS = 24;
  localparam int COUNTERS = 8;
  localparam real CLK_PERIOD = 11.764;
  localparam real PCLK_PERIOD = 20.0;
  localparam real RESET_LENGTH = 80.0;
  localparam int SATURATING_BURST = 65540;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_COUNTER_FIRST = 12'h040;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.1;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // DEVICE UNDER TEST
  logic [11:0]         apb_paddr = '0;
  logic                apb_psel = 1'b0;
  logic                apb_penable = 1'b0;
  logic                apb_pwrite = 1'b0;
  logic [31:0]         apb_pwdata = '0;
  logic [31:0]         apb_prdata;
  logic                apb_pready;
  logic                apb_pslverr;
  logic                core_rst_n;
  logic                apb_rst_n;
  logic                request;
  logic [9:0]          hold_address;
  logic [31:0]         hold_write_data;
  logic                hold_write;
  logic                acknowledge;
  logic [31:0]         response_data;
  logic                response_error;
  logic [2:0]          iterations;
  logic [7:0]          blank_mult;
  logic [4:0]          z_shift;
  logic [4:0]          llr_shift;
  logic [11:0]         group_shift;
  logic [9:0]          deadline;
  logic [COUNTERS-1:0] events = '0;     // in counter order, FIFO_OVERFLOW first

  amdem_reset_sync u_core_reset_sync (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(1'b0),
      .rst_n_sync(core_rst_n)
  );

  amdem_reset_sync u_apb_reset_sync (
      .clk(pclk),
      .rst_n(presetn),
      .test_mode(1'b0),
      .rst_n_sync(apb_rst_n)
  );

  amdem_apb_slave u_apb_slave (
      .pclk(pclk),
      .presetn(apb_rst_n),
      .apb_paddr(apb_paddr),
      .apb_psel(apb_psel),
      .apb_penable(apb_penable),
      .apb_pwrite(apb_pwrite),
      .apb_pwdata(apb_pwdata),
      .apb_prdata(apb_prdata),
      .apb_pready(apb_pready),
      .apb_pslverr(apb_pslverr),
      .core_rst_n(core_rst_n),
      .request(request),
      .hold_address(hold_address),
      .hold_write_data(hold_write_data),
      .hold_write(hold_write),
      .acknowledge(acknowledge),
      .response_data(response_data),
      .response_error(response_error)
  );

  amdem_regfile #(
      .CHANNELS(CHANNELS)
  ) u_regfile (
      .clk(clk),
      .rst_n(core_rst_n),
      .request(request),
      .hold_address(hold_address),
      .hold_write_data(hold_write_data),
      .hold_write(hold_write),
      .acknowledge(acknowledge),
      .response_data(response_data),
      .response_error(response_error),
      .iterations(iterations),
      .blank_mult(blank_mult),
      .z_shift(z_shift),
      .llr_shift(llr_shift),
      .group_shift(group_shift),
      .deadline(deadline),
      .fifo_overflow(events[0]),
      .tag_drop(events[1]),
      .short_symbol(events[2]),
      .dropped_symbol(events[3]),
      .cut_symbol(events[4]),
      .symbol_done(events[5]),
      .blanked_sample(events[6]),
      .ring_wait(events[7]),
      .symbol_cycles(16'h0)
  );

  // BENCH STATE
  int          errors = 0;
  int          expected_revision = 0;
  int          behaviour = 0;         // metal revision whose counter behaviour is checked
  string       step = "reset";
  string       names [COUNTERS] = '{"FIFO_OVERFLOW", "TAG_DROPS", "SHORT_SYMBOLS", "DROPPED_SYMBOLS", "CUT_SYMBOLS",
                                     "SYMBOLS", "BLANKED_SAMPLES", "RING_WAITS"};
  int          pulses_left [COUNTERS] = '{default: 0};
  bit          armed = 0;             // an event in the cycle of the next access to armed_index
  int          armed_index = 0;
  bit          armed_hit = 0;
  int          accesses = 0;
  logic [15:0] model [COUNTERS];
  logic [15:0] read_expected = '0;

  function automatic void error(input string message);
    $display("ERROR: %t %s", $time, message);
    errors++;
  endfunction

  function automatic logic [11:0] counter_address(input int index);
    return ADDRESS_COUNTER_FIRST + 12'(index * 4);
  endfunction

  function automatic logic [9:0] counter_word(input int index);
    return ADDRESS_COUNTER_FIRST[11:2] + 10'(index);
  endfunction

  // COUNTER MODEL AND EVENTS
  // Between clk edges every counter is compared with the model, the events of the coming edge are
  // chosen, and the model is stepped across that edge. After a mismatch the model takes the counter's
  // value, so that one fault is reported once.
  always @(negedge clk) begin
    bit hit;
    if (!rst_n || !core_rst_n) begin
      for (int k = 0; k < COUNTERS; k++) model[k] = 16'd0;
      events = '0;
    end else begin
      for (int k = 0; k < COUNTERS; k++) begin
        if (u_regfile.counter[k] !== model[k]) begin
          error($sformatf("%s is %04h, expected %04h (%s, revision %0d behaviour)", names[k], u_regfile.counter[k], model[k],
                          step, behaviour));
          model[k] = u_regfile.counter[k];
        end
      end

      for (int k = 0; k < COUNTERS; k++) begin
        events[k] = pulses_left[k] > 0;
        if (pulses_left[k] > 0) pulses_left[k]--;
      end
      if (armed && u_regfile.access && hold_address == counter_word(armed_index)) begin
        events[armed_index] = 1'b1;
        armed_hit = 1;
      end

      if (u_regfile.access) accesses++;
      for (int k = 0; k < COUNTERS; k++) begin
        hit = u_regfile.access && hold_address == counter_word(k);
        if (hit && !hold_write) read_expected = model[k];
        if (hit && (hold_write || behaviour == 2)) begin
          model[k] = (behaviour == 2) ? {15'd0, events[k]} : 16'd0;
        end else if (events[k] && model[k] != 16'hFFFF) begin
          model[k] = model[k] + 16'd1;
        end
      end
    end
  end

  task automatic pulse(input int index, input int count);
    pulses_left[index] = count;
    wait (pulses_left[index] == 0);
    @(negedge clk);
  endtask

  task automatic saturate_all();
    step = "burst to saturation";
    for (int k = 0; k < COUNTERS; k++) pulses_left[k] = SATURATING_BURST;
    wait (pulses_left[0] == 0);
    @(negedge clk);
    for (int k = 0; k < COUNTERS; k++)
      if (model[k] != 16'hFFFF) error($sformatf("%s at %04h after %0d events", names[k], model[k], SATURATING_BURST));
  endtask

  // APB MASTER
  // Values are sampled in the middle of each pclk cycle, so the cycle count
  // is exact whatever the simulator's event order.
  logic [31:0] last_read_data;
  logic        last_error;
  bit          last_abandoned;

  task automatic apb_transfer(input logic [11:0] address, input logic [31:0] data, input logic write);
    int cycles;
    bit done;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pwrite = write;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    cycles = 0;
    last_abandoned = 0;
    last_error = 0;
    done = 0;
    while (!done) begin
      @(negedge pclk);
      cycles++;
      if (!presetn) begin
        last_abandoned = 1;
        done = 1;
      end else if (apb_pready) begin
        last_read_data = apb_prdata;
        last_error = apb_pslverr;
        done = 1;
      end else if (cycles > 100) begin
        error($sformatf("transfer to %03h never ends", address));
        done = 1;
      end
      @(posedge pclk);
      #1;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // COUNTER ACCESSES
  // One access to a counter that must hold start beforehand, with or without an event in its own cycle.
  task automatic counter_access(input int index, input bit write, input bit with_event, input logic [15:0] start);
    int accesses_before;
    if (write) step = $sformatf("write at %04h", start);
    else step = $sformatf("read at %04h", start);
    if (with_event) step = {step, " in the cycle of an event"};
    if (model[index] !== start) error($sformatf("%s is %04h before the %s", names[index], model[index], step));
    armed = with_event;
    armed_index = index;
    armed_hit = 0;
    accesses_before = accesses;
    apb_transfer(counter_address(index), write ? $urandom : 32'd0, write);
    armed = 0;
    if (with_event && !armed_hit) error($sformatf("no event in the cycle of the %s of %s", step, names[index]));
    if (accesses != accesses_before + 1)
      error($sformatf("%0d core accesses for one %s of %s", accesses - accesses_before, step, names[index]));
    if (last_error) error($sformatf("%s of %s ended with apb_pslverr", step, names[index]));
    if (!write && last_read_data !== {16'd0, read_expected})
      error($sformatf("%s of %s returned %08h, expected %04h", step, names[index], last_read_data, read_expected));
    @(negedge clk);
  endtask

  task automatic clear(input int index);
    counter_access(index, 1'b1, 1'b0, model[index]);
  endtask

  // A read that presetn cuts short once the core has taken it, with an event in that cycle.
  task automatic cut_read(input int index);
    int accesses_before;
    logic [15:0] start;
    start = model[index];
    step = $sformatf("read at %04h cut by presetn in the cycle of an event", start);
    armed = 1;
    armed_index = index;
    armed_hit = 0;
    accesses_before = accesses;
    fork
      apb_transfer(counter_address(index), 32'd0, 1'b0);
      begin
        do @(negedge clk); while (!(u_regfile.access && hold_address == counter_word(index)));
        @(posedge clk);
        #1;
        presetn = 1'b0;
        #(RESET_LENGTH);
        presetn = 1'b1;
      end
    join
    armed = 0;
    if (!last_abandoned) error($sformatf("%s of %s ended before presetn", step, names[index]));
    if (!armed_hit) error($sformatf("no event in the cycle of the %s of %s", step, names[index]));
    wait (apb_rst_n);
    if (accesses != accesses_before + 1)
      error($sformatf("%0d core accesses for one %s of %s", accesses - accesses_before, step, names[index]));

    // The value was not returned, and the next read finds what the cut read left
    counter_access(index, 1'b0, 1'b0, model[index]);
    if (behaviour == 2 && last_read_data !== 32'd1)
      error($sformatf("%s read %0d after a cut read at %04h, expected 1", names[index], last_read_data, start));
    if (behaviour == 1 && last_read_data !== 32'(start) + 32'd1)
      error($sformatf("%s read %0d after a cut read at %04h, expected %0d", names[index], last_read_data, start, start + 1));
  endtask

  // IDENTIFIER
  task automatic check_identifier();
    int revision;
    step = "ID read";
    apb_transfer(ADDRESS_ID, 32'd0, 1'b0);
    revision = int'(last_read_data[15:8]);
    if (last_error || last_read_data[31:16] !== 16'h414D || last_read_data[7:0] !== 8'(CHANNELS))
      error($sformatf("ID read %08h with error %0d", last_read_data, last_error));
    if (revision != expected_revision)
      error($sformatf("ID reads metal revision %0d, expected %0d", revision, expected_revision));

    // Where the field is wrong the counters are still held to the expected revision, so that the
    // run also reports every access whose outcome differs.
    behaviour = expected_revision;
    $display("ID %08h: metal revision %0d, expected %0d, checking revision %0d behaviour", last_read_data, revision,
             expected_revision, behaviour);
  endtask

  initial begin
    if (!$value$plusargs("revision=%d", expected_revision) || (expected_revision != 1 && expected_revision != 2)) begin
      $display("FAIL tb_regfile: +revision=1 or +revision=2 must name the expected metal revision");
      $fatal(1);
    end
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait (apb_rst_n && u_apb_slave.core_running);
    check_identifier();

    // From 0, and at a count without an event
    for (int k = 0; k < COUNTERS; k++) begin
      counter_access(k, 1'b1, 1'b1, 16'd0);
      clear(k);
      counter_access(k, 1'b0, 1'b1, 16'd0);
      clear(k);
      pulse(k, 5);
      counter_access(k, 1'b0, 1'b0, 16'd5);
      clear(k);
    end

    // At saturation
    saturate_all();
    for (int k = 0; k < COUNTERS; k++) counter_access(k, 1'b0, 1'b1, 16'hFFFF);
    saturate_all();
    for (int k = 0; k < COUNTERS; k++) counter_access(k, 1'b1, 1'b1, 16'hFFFF);

    // Reads cut by presetn
    for (int k = 0; k < COUNTERS; k++) begin
      clear(k);
      pulse(k, 3 + k);
      cut_read(k);
    end

    $display("regfile: %0d core accesses, revision %0d behaviour", accesses, behaviour);
    if (errors != 0) begin
      $display("FAIL tb_regfile: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_regfile");
    $finish;
  end

endmodule
