// Shift of a known pattern through every scan chain of the stitched netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 256;
  localparam real HALF_PERIOD = 20.0;

  logic        clk = 1'b0;
  logic        pclk;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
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
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  drayton_amdem dut (.*);

  // SHIFT CLOCKS
  // Both clock ports take the same shift clock.
  always #(HALF_PERIOD) clk = ~clk;
  assign pclk = clk;

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;

  initial begin
    int value;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("ERROR no length for scan chain %0d", chain);
        $fatal(1);
      end
      length[chain] = value;
      if (value > longest)
        longest = value;
    end
  end

  // PATTERN SOURCES
  // One 16-bit LFSR for each chain, each from its own seed. A second copy
  // gives the bits expected at scan_out.
  logic [15:0] source [CHAINS];
  logic [15:0] expected [CHAINS];

  function automatic logic [15:0] lfsr_next(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  // SHIFT AND CHECK
  // Inputs change and outputs are read at the falling edge, away from the
  // rising edge that shifts.
  int checked [CHAINS];
  int errors [CHAINS];
  int passed;
  int failed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      source[chain] = 16'hACE1 + 16'(chain * 16'h1357);
      expected[chain] = source[chain];
      checked[chain] = 0;
      errors[chain] = 0;
    end
    #1;

    for (int cycle = 0; cycle <= longest + PATTERN; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - length[chain];
        if (position >= 0 && position < PATTERN) begin
          checked[chain]++;
          if (scan_out[chain] !== expected[chain][0]) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected[chain][0]);
          end
          expected[chain] = lfsr_next(expected[chain]);
        end
        scan_in[chain] = source[chain][0];
        source[chain] = lfsr_next(source[chain]);
      end
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d errors", chain, length[chain], checked[chain], errors[chain]);
      if (errors[chain] == 0 && checked[chain] == PATTERN)
        passed++;
      else
        failed++;
    end
    $display("scan-shift: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
