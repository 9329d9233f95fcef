// APB slave and register file with each reset in every cycle of a handshake.
`timescale 1ns / 1ps

module tb_apb;

  localparam int CHANNELS = 24;
  localparam real CLK_PERIOD = 11.764;
  localparam real PCLK_PERIOD = 20.0;
  localparam real RESET_LENGTH = 80.0;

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
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        core_rst_n;
  logic        apb_rst_n;
  logic        request;
  logic [9:0]  hold_address;
  logic [31:0] hold_write_data;
  logic        hold_write;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic [2:0]  iterations;
  logic [7:0]  blank_mult;
  logic [4:0]  z_shift;
  logic [4:0]  llr_shift;
  logic [11:0] group_shift;
  logic [9:0]  deadline;
  logic        tag_drop = 1'b0;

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
      .fifo_overflow(1'b0),
      .tag_drop(tag_drop),
      .short_symbol(1'b0),
      .dropped_symbol(1'b0),
      .cut_symbol(1'b0),
      .symbol_done(1'b0),
      .blanked_sample(1'b0),
      .ring_wait(1'b0),
      .symbol_cycles(16'h1234)
  );

  // REGISTER MODEL
  int errors = 0;
  int performed = 0;
  int refused = 0;
  int abandoned = 0;
  int late_performed = 0;
  int reads_over_reset = 0;

  logic [31:0] model [16];

  function automatic logic [31:0] reset_value(input int word);
    case (word)
      0: return 32'h414D_0118;
      2: return 32'd6;
      3: return 32'd32;
      4: return 32'd8;
      5: return 32'd12;
      6: return 32'd0;
      7: return 32'd863;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(input int word);
    case (word)
      0: return 32'hFFFF_FFFF;
      2: return 32'h7;
      3: return 32'hFF;
      4: return 32'h1F;
      5: return 32'h1F;
      6: return 32'hFFF;
      7: return 32'h3FF;
      default: return 32'd0;
    endcase
  endfunction

  task automatic model_reset();
    for (int w = 0; w < 16; w++) begin
      model[w] = reset_value(w);
    end
  endtask

  // TRANSFERS THE CORE MAY PERFORM
  // A transfer may land at most once, and only while it is live. Core reset
  // kills every live transfer. An abandoned transfer (APB reset) stays live
  // until the next transfer ends, since the core may still complete it.
  typedef struct {
    logic [9:0]  word;
    logic [31:0] data;
    logic        write;
    bit          live;
    bit          landed;
    logic [31:0] read_value;     // what the core read when it performed the read
    bit          reset_after;    // rst_n asserted after the core performed it
  } transfer_t;

  transfer_t transfers [$];

  // Counters are checked by the counter test, so a counter read has no
  // expected value here.
  function automatic logic [31:0] read_result(input logic [9:0] word);
    if (word < 10'd16) begin
      return model[word];
    end
    return word == 10'd24 ? 32'h1234 : 32'd0;
  endfunction

  function automatic bit counter_word(input logic [9:0] word);
    return word[9:3] == 7'd2;
  endfunction

  always @(negedge clk) begin
    bit found;
    if (core_rst_n && u_regfile.perform) begin
      performed++;
      found = 0;
      foreach (transfers[k]) begin
        if (!found && transfers[k].live && !transfers[k].landed && transfers[k].word == hold_address && transfers[k].data == hold_write_data && transfers[k].write == hold_write) begin
          transfers[k].landed = 1;
          transfers[k].read_value = read_result(hold_address);
          found = 1;
        end
      end
      if (!found) begin
        $display("ERROR: %t core access word %0h data %h write %0d matches no live transfer", $time, hold_address, hold_write_data, hold_write);
        errors++;
      end
      if (hold_write && hold_address < 10'd16 && field_mask(int'(hold_address)) != 0 && hold_address != 10'd0) begin
        model[hold_address] = hold_write_data & field_mask(int'(hold_address));
        if (hold_address == 10'd2 && hold_write_data[2:0] == 3'd7) begin
          model[2] = 32'd6;
        end
      end
    end
  end

  always @(negedge rst_n) begin
    model_reset();
    foreach (transfers[k]) begin
      transfers[k].live = 0;
      if (transfers[k].landed) begin
        transfers[k].reset_after = 1;
      end
    end
  end

  // APB MASTER
  // Values are sampled in the middle of each pclk cycle, so the cycle count
  // is exact whatever the simulator's event order.
  logic [31:0] last_read_data;
  logic        last_error;
  bit          last_abandoned;
  int          last_access_cycles;

  task automatic apb_transfer(input logic [11:0] address, input logic [31:0] data, input logic write);
    transfer_t item;
    bit        done;
    @(posedge pclk);
    #1;
    while (transfers.size() > 2) begin
      void'(transfers.pop_front());
    end
    item.word = address[11:2];
    item.data = data;
    item.write = write;
    item.live = 1;
    item.landed = 0;
    item.read_value = '0;
    item.reset_after = 0;
    transfers.push_back(item);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pwrite = write;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    last_access_cycles = 0;
    last_abandoned = 0;
    done = 0;
    while (!done) begin
      @(negedge pclk);
      last_access_cycles++;
      if (!presetn) begin
        last_abandoned = 1;
        done = 1;
      end else if (apb_pready) begin
        last_read_data = apb_prdata;
        last_error = apb_pslverr;
        done = 1;
      end else if (last_access_cycles > 100) begin
        $display("ERROR: %t transfer never ends", $time);
        errors++;
        done = 1;
      end
      @(posedge pclk);
      #1;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (last_abandoned) begin
      abandoned++;
    end else begin
      // A transfer that ended without error landed exactly once.
      if (!last_error && !transfers[$].landed) begin
        $display("ERROR: %t transfer to word %0h ended without landing", $time, address[11:2]);
        errors++;
      end
      if (last_error && !transfers[$].landed) begin
        refused++;
      end
      // A read ends with the data that the core read, or with an error and 0.
      if (!write && last_error && last_read_data !== 32'd0) begin
        $display("ERROR: %t read of word %0h ended with apb_pslverr and data %h", $time, address[11:2], last_read_data);
        errors++;
      end
      if (!write && !last_error && transfers[$].landed && !counter_word(address[11:2]) && last_read_data !== transfers[$].read_value) begin
        $display("ERROR: %t read of word %0h ended with %h, the core read %h", $time, address[11:2], last_read_data, transfers[$].read_value);
        errors++;
      end
      if (!write && !last_error && transfers[$].reset_after) begin
        reads_over_reset++;
      end
      // Older abandoned transfers can no longer land.
      for (int k = 0; k < transfers.size() - 1; k++) begin
        transfers[k].live = 0;
      end
    end
  endtask

  task automatic check_read(input int word);
    logic [31:0] want;
    apb_transfer(12'(word * 4), $urandom, 1'b0);
    want = word == 24 ? 32'h1234 : model[word];
    if (last_abandoned || last_error || last_read_data !== want) begin
      $display("ERROR: %t read word %0h gave %h error %0d, expected %h", $time, word, last_read_data, last_error, want);
      errors++;
    end
  endtask

  task automatic check_all();
    for (int w = 0; w < 8; w++) begin
      if (w != 1) begin
        check_read(w);
      end
    end
    check_read(24);
  endtask

  function automatic logic [11:0] random_address();
    int pick;
    pick = int'($urandom % 10);
    if (pick < 7) begin
      return 12'((2 + pick % 6) * 4);
    end else if (pick == 7) begin
      return 12'h004;
    end else if (pick == 8) begin
      return 12'h044;
    end
    return 12'h3FC;
  endfunction

  // RESET IN EVERY CYCLE OF A HANDSHAKE
  // Every other step is a read of a register that has just been written
  // away from its reset value.
  task automatic reset_sweep(input int which, input int steps);
    logic [11:0] address;
    logic [31:0] data;
    logic        write;
    for (int step = 0; step < steps; step++) begin
      address = random_address();
      data = $urandom;
      write = step % 2 == 0;
      if (!write) begin
        apb_transfer(address, ~data, 1'b1);
      end
      fork
        begin
          apb_transfer(address, data, write);
        end
        begin
          @(posedge pclk);
          #(1.0 + 1.3 * step);
          if (which != 1) begin
            rst_n = 1'b0;
          end
          if (which != 0) begin
            presetn = 1'b0;
          end
          #(RESET_LENGTH);
          rst_n = 1'b1;
          presetn = 1'b1;
        end
      join
      // The first access starts in the first cycle after the release has
      // passed its synchronizer.
      if (which != 0) begin
        wait (apb_rst_n);
      end
      if (which != 1) begin
        wait (u_apb_slave.core_running);
      end
      check_all();
    end
  endtask

  // ACCESS DURING CORE RESET
  task automatic refusal_check();
    rst_n = 1'b0;
    repeat (3) @(posedge pclk);
    apb_transfer(12'h00C, 32'h55, 1'b1);
    if (!last_error || last_access_cycles != 1 || last_read_data !== 32'd0) begin
      $display("ERROR: access in core reset: error %0d after %0d cycles, data %h", last_error, last_access_cycles, last_read_data);
      errors++;
    end
    apb_transfer(12'h000, 32'h0, 1'b0);
    if (!last_error || last_access_cycles != 1 || last_read_data !== 32'd0) begin
      $display("ERROR: read in core reset: error %0d after %0d cycles, data %h", last_error, last_access_cycles, last_read_data);
      errors++;
    end
    #(RESET_LENGTH);
    rst_n = 1'b1;
    wait (u_apb_slave.core_running);
    check_all();
  endtask

  // COUNTERS
  task automatic counter_check();
    repeat (5) begin
      @(negedge clk);
      tag_drop = 1'b1;
    end
    @(negedge clk);
    tag_drop = 1'b0;
    check_read_value(12'h044, 32'd5);
    apb_transfer(12'h044, 32'hFFFF_FFFF, 1'b1);
    check_read_value(12'h044, 32'd0);
    tag_drop = 1'b1;
    repeat (65540) begin
      @(negedge clk);
    end
    tag_drop = 1'b0;
    check_read_value(12'h044, 32'hFFFF);
    apb_transfer(12'h044, 32'd0, 1'b1);
    check_read_value(12'h044, 32'd0);
  endtask

  task automatic check_read_value(input logic [11:0] address, input logic [31:0] want);
    apb_transfer(address, 32'd0, 1'b0);
    if (last_error || last_read_data !== want) begin
      $display("ERROR: read %h gave %h, expected %h", address, last_read_data, want);
      errors++;
    end
  endtask

  initial begin
    model_reset();
    if ($test$plusargs("fault_hold_reset")) begin
      fork
        forever begin
          @(negedge presetn);
          force u_apb_slave.hold_address = 10'd0;
          force u_apb_slave.hold_write_data = 32'd0;
          @(posedge apb_rst_n);
          release u_apb_slave.hold_address;
          release u_apb_slave.hold_write_data;
        end
      join_none
    end
    if ($test$plusargs("fault_read_reset")) begin
      fork
        forever begin
          @(negedge core_rst_n);
          force u_regfile.response_data = 32'd0;
          @(posedge core_rst_n);
          release u_regfile.response_data;
        end
      join_none
    end
    if ($test$plusargs("fault_drop")) begin
      force u_apb_slave.core_running = 1'b1;
    end
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait (apb_rst_n && u_apb_slave.core_running);
    check_all();

    // Ordinary writes and reads
    for (int k = 0; k < 100; k++) begin
      apb_transfer(random_address(), $urandom, 1'($urandom % 2));
    end
    check_all();
    apb_transfer(12'h008, 32'd7, 1'b1);
    check_all();

    refusal_check();
    counter_check();

    // Each reset alone and both together, at every 1.3 ns of a handshake
    reset_sweep(0, 160);
    reset_sweep(1, 160);
    reset_sweep(2, 160);

    $display("apb: %0d core accesses, %0d refused, %0d abandoned, %0d reads ended after rst_n with their data", performed, refused, abandoned, reads_over_reset);
    if (refused < 40 || abandoned < 100 || reads_over_reset < 5) begin
      $display("ERROR: weak coverage");
      errors++;
    end
    if (errors != 0) begin
      $display("FAIL tb_apb: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_apb");
    $finish;
  end

endmodule
