// A write that meets the assertion of rst_n is refused, and nothing of it reaches the core after the release.
`timescale 1ns / 1ps

module tb_core_reset;

  localparam int CHANNELS = 24;
  localparam real CLK_PERIOD = 11.764;
  localparam real PCLK_PERIOD = 20.0;
  localparam real RESET_LENGTH = 80.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // pclk stops low at its next falling edge while pclk_stop is set, and
  // restarts with a rising edge at pclk_restart.
  bit   pclk_stop = 1'b0;
  bit   pclk_stopping = 1'b0;  // set for the whole stopped-pclk sweep
  event pclk_restart;

  initial begin
    #3.1;
    forever begin
      #(PCLK_PERIOD / 2);
      pclk = ~pclk;
      if (pclk_stop && !pclk) begin
        @(pclk_restart);
        pclk = 1'b1;
      end
    end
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
      .tag_drop(1'b0),
      .short_symbol(1'b0),
      .dropped_symbol(1'b0),
      .cut_symbol(1'b0),
      .symbol_done(1'b0),
      .blanked_sample(1'b0),
      .ring_wait(1'b0),
      .symbol_cycles(16'd0)
  );

  // MONITORS
  int errors = 0;
  int writes_landed = 0;

  always @(negedge pclk) begin
    if (apb_pready && !(apb_psel && apb_penable)) begin
      $display("ERROR: %t apb_pready high outside an access phase", $time);
      errors++;
    end
  end

  always @(negedge clk) begin
    if (core_rst_n && u_regfile.register_write && hold_address == 10'h002) begin
      writes_landed++;
    end
  end

  int requests_at_release = 0;

  always @(posedge core_rst_n) begin
    if (request && pclk_stopping) begin
      requests_at_release++;
    end else if (request) begin
      $display("ERROR: %t the core leaves reset with a request raised (address %0h data %h)", $time, hold_address, hold_write_data);
      errors++;
    end
  end

  // APB MASTER
  logic [31:0] last_read_data;
  logic        last_error;
  int          last_access_cycles;

  task automatic apb_setup(input logic [11:0] address, input logic [31:0] data, input logic write);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pwrite = write;
  endtask

  task automatic apb_access();
    bit done;
    apb_penable = 1'b1;
    last_access_cycles = 0;
    done = 0;
    while (!done) begin
      @(negedge pclk);
      last_access_cycles++;
      if (apb_pready) begin
        last_read_data = apb_prdata;
        last_error = apb_pslverr;
        done = 1;
      end else if (last_access_cycles > 100) begin
        $display("ERROR: %t access never ends", $time);
        errors++;
        done = 1;
      end
      @(posedge pclk);
      #1;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_transfer(input logic [11:0] address, input logic [31:0] data, input logic write);
    @(posedge pclk);
    #1;
    apb_setup(address, data, write);
    @(posedge pclk);
    #1;
    apb_access();
  endtask

  task automatic expect_iterations(input int want, input string when);
    apb_transfer(12'h008, 32'd0, 1'b0);
    if (last_error || last_read_data !== 32'(want)) begin
      $display("ERROR: %t %s: ITERATIONS read %0d error %0d, expected %0d", $time, when, last_read_data, last_error, want);
      errors++;
    end
  endtask

  // FIRST ACCESS AFTER THE RELEASE
  // Its setup phase may lie in the pclk cycle after two clk edges and then
  // three pclk edges following the release, one cycle more than the slave
  // needs unless its synchronizer resolves late. Two cycles earlier it is
  // refused.
  task automatic release_and_wait(input bit early);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    repeat (early ? 1 : 3) @(posedge pclk);
    #1;
  endtask

  task automatic first_access_check();
    for (int early = 1; early >= 0; early--) begin
      @(posedge pclk);
      #3;
      rst_n = 1'b0;
      #(RESET_LENGTH);
      release_and_wait(early);
      apb_setup(12'h008, 32'd3, 1'b1);
      @(posedge pclk);
      #1;
      apb_access();
      if (early && (!last_error || last_access_cycles != 1)) begin
        $display("ERROR: %t access one cycle before the first: error %0d after %0d cycles", $time, last_error, last_access_cycles);
        errors++;
      end
      if (!early && last_error) begin
        $display("ERROR: %t first access after the release refused", $time);
        errors++;
      end
      repeat (4) @(posedge pclk);
      expect_iterations(early ? 6 : 3, "after the first access");
    end
  endtask

  // WRITE NEAR THE ASSERTION
  // rst_n falls at an offset from the pclk edge that ends the write's setup
  // phase, with the handshake idle, so that the request would start at that
  // edge. The write ends with apb_pslverr by the fourth edge after the
  // assertion and never reaches the core.
  task automatic assertion_sweep();
    real offset;
    int  landed;
    for (int step = 0; step <= 80; step++) begin
      offset = -4.0 + 0.1 * step;
      landed = writes_landed;
      repeat (8) @(posedge pclk);
      #1;
      apb_setup(12'h008, 32'd2, 1'b1);
      fork
        begin
          @(posedge pclk);
          #1;
          apb_access();
        end
        begin
          #(PCLK_PERIOD - 1.0 + offset);
          rst_n = 1'b0;
          #(RESET_LENGTH);
          rst_n = 1'b1;
        end
      join
      if (!last_error || last_access_cycles > 4) begin
        $display("ERROR: %t rst_n %.1f ns from the setup edge: error %0d after %0d access cycles", $time, offset, last_error, last_access_cycles);
        errors++;
      end
      repeat (2) @(posedge clk);
      repeat (2) @(posedge pclk);
      repeat (20) @(posedge pclk);
      expect_iterations(6, $sformatf("rst_n %.1f ns from the setup edge", offset));
      if (writes_landed != landed) begin
        $display("ERROR: %t rst_n %.1f ns from the setup edge: the refused write reached the core", $time, offset);
        errors++;
      end
    end
  endtask

  // RESET WHILE PCLK IS STOPPED
  // pclk stops between accesses, the host presents the setup phase of a
  // write, and rst_n falls for its minimum length. pclk restarts with the
  // edge that ends the setup phase, at an offset from the release. The slave
  // may raise the request before it has seen the reset. Whatever the
  // offset, the access ends, a write that ends with apb_pslverr never
  // reaches the core, and one that ends without it lands once.
  task automatic stopped_clock_sweep();
    real offset;
    int  landed;
    int  refused;
    int  performed;
    refused = 0;
    performed = 0;
    pclk_stopping = 1'b1;
    for (int step = 0; step <= 240; step++) begin
      offset = -75.0 + 0.55 * step;
      landed = writes_landed;
      repeat (8) @(posedge pclk);
      #1;
      pclk_stop = 1'b1;
      @(negedge pclk);
      #5;
      apb_setup(12'h008, 32'd2, 1'b1);
      fork
        begin
          rst_n = 1'b0;
          #(RESET_LENGTH);
          rst_n = 1'b1;
        end
        begin
          #(RESET_LENGTH + offset);
          pclk_stop = 1'b0;
          ->pclk_restart;
          #1;
          apb_access();
        end
      join
      repeat (2) @(posedge clk);
      wait (u_apb_slave.core_running);
      repeat (20) @(posedge pclk);
      if (last_error) begin
        refused++;
        expect_iterations(6, $sformatf("pclk restarting %.2f ns from the release, write refused", offset));
        if (writes_landed != landed) begin
          $display("ERROR: %t pclk restarting %.2f ns from the release: the refused write reached the core", $time, offset);
          errors++;
        end
      end else begin
        performed++;
        expect_iterations(2, $sformatf("pclk restarting %.2f ns from the release, write done", offset));
        if (writes_landed != landed + 1) begin
          $display("ERROR: %t pclk restarting %.2f ns from the release: the write landed %0d times", $time, offset, writes_landed - landed);
          errors++;
        end
      end
    end
    pclk_stopping = 1'b0;
    $display("stopped pclk: %0d writes refused, %0d done, %0d requests raised when the core left reset", refused, performed, requests_at_release);
    if (refused < 50 || performed < 20 || requests_at_release < 10) begin
      $display("ERROR: weak coverage of the stopped pclk");
      errors++;
    end
  endtask

  initial begin
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait (apb_rst_n && u_apb_slave.core_running);
    expect_iterations(6, "after reset");
    apb_transfer(12'h008, 32'd4, 1'b1);
    expect_iterations(4, "after a write");

    first_access_check();
    assertion_sweep();
    stopped_clock_sweep();

    $display("core reset: %0d writes reached the core", writes_landed);
    if (errors != 0) begin
      $display("FAIL tb_core_reset: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_core_reset");
    $finish;
  end

endmodule
