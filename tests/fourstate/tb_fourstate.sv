// Whole block after reset with traffic: no control output may be unknown.
`timescale 1ns / 1ps

module tb_fourstate;

  localparam real CLK_PERIOD = 11.764;
  localparam real PCLK_PERIOD = 20.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #4.3;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // DEVICE UNDER TEST
  logic        smp_valid = 1'b0;
  logic [15:0] smp_i = '0;
  logic [15:0] smp_q = '0;
  logic [4:0]  smp_chan = '0;
  logic        smp_start = 1'b0;
  logic        llr_valid;
  logic        llr_ready = 1'b0;
  logic [35:0] llr_data;
  logic [4:0]  llr_chan;
  logic [7:0]  llr_carrier;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'hA5;
  logic [7:0]  scan_out;

  drayton_amdem u_dut (
      .clk(clk),
      .rst_n(rst_n),
      .smp_valid(smp_valid),
      .smp_i(smp_i),
      .smp_q(smp_q),
      .smp_chan(smp_chan),
      .smp_start(smp_start),
      .llr_valid(llr_valid),
      .llr_ready(llr_ready),
      .llr_data(llr_data),
      .llr_chan(llr_chan),
      .llr_carrier(llr_carrier),
      .pclk(pclk),
      .presetn(presetn),
      .apb_paddr(apb_paddr),
      .apb_psel(apb_psel),
      .apb_penable(apb_penable),
      .apb_pwrite(apb_pwrite),
      .apb_pwdata(apb_pwdata),
      .apb_prdata(apb_prdata),
      .apb_pready(apb_pready),
      .apb_pslverr(apb_pslverr),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in),
      .scan_out(scan_out)
  );

  // CHECKS
  // From the first clk edge after the core reset has been released, every
  // control output must be 0 or 1 at every edge of its clock.
  integer errors = 0;
  integer beats = 0;
  integer clk_checks = 0;
  integer pclk_checks = 0;
  reg     checking = 1'b0;

  always @(posedge clk) begin
    if (checking) begin
      clk_checks = clk_checks + 1;
      if ($isunknown(llr_valid) || $isunknown(scan_out)) begin
        if (errors < 10) begin
          $display("ERROR: %t llr_valid %b scan_out %b", $time, llr_valid, scan_out);
        end
        errors = errors + 1;
      end
      if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
        beats = beats + 1;
      end
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      pclk_checks = pclk_checks + 1;
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr)) begin
        if (errors < 10) begin
          $display("ERROR: %t apb_pready %b apb_pslverr %b", $time, apb_pready, apb_pslverr);
        end
        errors = errors + 1;
      end
    end
  end

  // APB MASTER
  task apb_write(input [11:0] address, input [31:0] data);
    begin
      @(posedge pclk);
      #1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b1;
      apb_paddr = address;
      apb_pwdata = data;
      @(posedge pclk);
      #1;
      apb_penable = 1'b1;
      @(negedge pclk);
      while (apb_pready !== 1'b1) begin
        @(negedge pclk);
      end
      @(posedge pclk);
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task apb_read(input [11:0] address);
    begin
      @(posedge pclk);
      #1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = address;
      @(posedge pclk);
      #1;
      apb_penable = 1'b1;
      @(negedge pclk);
      while (apb_pready !== 1'b1) begin
        @(negedge pclk);
      end
      $display("read %h: %h error %b", address, apb_prdata, apb_pslverr);
      @(posedge pclk);
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // SAMPLE STREAM
  // Three channels at the stream's limit, bursts of 24 then 24 idle cycles.
  integer sample_index [0:2];
  integer burst;
  integer k;
  integer chan;
  integer value_i;
  integer value_q;
  integer seed = 5;

  task send_bursts(input integer count);
    begin
      for (burst = 0; burst < count; burst = burst + 1) begin
        for (k = 0; k < 24; k = k + 1) begin
          @(negedge clk);
          chan = k % 3;
          value_i = 2000 + ($random(seed) % 500);
          value_q = -1500 + ($random(seed) % 500);
          if (($random(seed) & 63) == 0) begin
            value_i = 30000;
          end
          smp_valid = 1'b1;
          smp_chan = chan;
          smp_start = (sample_index[chan] % 270) == 0;
          smp_i = value_i;
          smp_q = value_q;
          sample_index[chan] = sample_index[chan] + 1;
        end
        @(negedge clk);
        smp_valid = 1'b0;
        repeat (23) @(negedge clk);
      end
    end
  endtask

  always @(negedge clk) begin
    llr_ready <= ($random(seed) & 3) != 0;
  end

  integer timeout;

  initial begin
    sample_index[0] = 5;
    sample_index[1] = 0;
    sample_index[2] = 100;
    if ($test$plusargs("fault_x")) begin
      #3000;
      force u_dut.apb_pready = 1'bx;
      #40;
      release u_dut.apb_pready;
    end
  end

  initial begin
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait (u_dut.core_rst_n === 1'b1);
    @(posedge clk);
    #1;
    checking = 1'b1;
    apb_write(12'h008, 32'd1);
    apb_write(12'h01C, 32'd863);
    apb_read(12'h000);
    send_bursts(100);
    apb_read(12'h048);
    timeout = 0;
    while (beats < 300 && timeout < 200000) begin
      @(posedge clk);
      timeout = timeout + 1;
    end
    apb_read(12'h054);
    apb_read(12'h060);
    $display("fourstate: %0d clk and %0d pclk edges checked, %0d beats", clk_checks, pclk_checks, beats);
    if (beats < 300) begin
      $display("ERROR: only %0d beats", beats);
      errors = errors + 1;
    end
    if (errors != 0) begin
      $display("FAIL tb_fourstate: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_fourstate");
    $finish;
  end

endmodule
