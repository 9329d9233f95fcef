// Checking stand-in for the pass in the engine unit testbench.
module amdem_pass (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        pass_start,
    output logic        pass_done,
    input  logic [4:0]  pass_chan,
    input  logic        pass_first_symbol,
    input  logic        pass_index_zero,
    input  logic        pass_last,
    input  logic        pass_zero,
    input  logic [8:0]  pass_blanked,
    input  logic [7:0]  pass_bank_exponent,
    input  logic [4:0]  z_shift,
    input  logic [4:0]  llr_shift,
    input  logic [11:0] group_shift,
    output logic [15:0] pass_rebuild_peak,
    output logic        pass_judged,
    output logic        pass_pilots_lost,
    output logic        pass_data_lost,
    output logic        pass_above_noise,
    output logic        pass_bank_read_en,
    output logic [7:0]  pass_bank_read_bin,
    input  logic [31:0] bank_read_data,
    output logic        pass_bank_write_en,
    output logic [7:0]  pass_bank_write_bin,
    output logic [31:0] pass_bank_write_data,
    output logic [31:0] pass_mul_a,
    output logic [33:0] pass_mul_b,
    input  logic [67:0] mul_product,
    output logic        llr_valid,
    input  logic        llr_ready,
    output logic [35:0] llr_data,
    output logic [4:0]  llr_chan,
    output logic [7:0]  llr_carrier
);

  // Bin k is read in pass cycle k, checked three cycles later, and its rebuild
  // input written in cycle k + 8. A zero pass only waits, as for 100 beats.
  localparam int PASS_CYCLES = 265;
  localparam int ZERO_CYCLES = 100;

  assign pass_judged = 1'b0;
  assign pass_pilots_lost = 1'b0;
  assign pass_data_lost = 1'b0;
  assign pass_above_noise = 1'b0;
  assign llr_valid = 1'b0;
  assign llr_data = 36'd0;
  assign llr_chan = 5'd0;
  assign llr_carrier = 8'd0;

  // EXPECTED DATA
  localparam int MAX_PASSES = 64;

  logic [31:0] expected_bank [MAX_PASSES * 256];
  logic [31:0] rebuild_input [MAX_PASSES * 256];
  logic [63:0] pass_info [MAX_PASSES];
  int          pass_count = 0;
  int          errors = 0;
  int          products_checked = 0;
  string       folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "pass stub: +vectors=FOLDER/ is required");
    end
    for (int i = 0; i < MAX_PASSES; i++) begin
      pass_info[i] = 'x;
    end
    $readmemh({folder, "pass_info.hex"}, pass_info);
    $readmemh({folder, "pass_bank.hex"}, expected_bank);
    $readmemh({folder, "pass_rebuild.hex"}, rebuild_input);
  end

  function automatic logic signed [33:0] real_part(input logic [31:0] a, input logic [33:0] b);
    return 34'($signed(a[15:0])) * 34'($signed(b[16:0])) - 34'($signed(a[31:16])) * 34'($signed(b[33:17]));
  endfunction

  function automatic logic signed [33:0] imaginary_part(input logic [31:0] a, input logic [33:0] b);
    return 34'($signed(a[15:0])) * 34'($signed(b[33:17])) + 34'($signed(a[31:16])) * 34'($signed(b[16:0]));
  endfunction

  // PASS
  initial begin
    pass_done = 1'b0;
    pass_rebuild_peak = 16'd0;
    pass_bank_read_en = 1'b0;
    pass_bank_read_bin = 8'd0;
    pass_bank_write_en = 1'b0;
    pass_bank_write_bin = 8'd0;
    pass_bank_write_data = 32'd0;
    pass_mul_a = 32'd0;
    pass_mul_b = 34'd0;
    forever begin
      @(negedge clk);
      if (pass_start) begin
        run_pass();
      end
    end
  end

  task automatic expect_field(input string name, input int expected, input int actual);
    if (expected != actual) begin
      $display("PASS STUB FAIL pass %0d: %s is %0d, expected %0d", pass_count, name, actual, expected);
      errors++;
    end
  endtask

  task automatic run_pass();
    logic [63:0] info;
    logic [31:0] a_list [PASS_CYCLES];
    logic [33:0] b_list [PASS_CYCLES];
    logic [67:0] expected_product;
    int          base;
    int          length;
    info = pass_info[pass_count];
    if ($isunknown(info) || info == 64'hffffffffffffffff) begin
      $fatal(1, "pass stub: pass %0d has no vectors", pass_count);
    end
    base = pass_count * 256;
    expect_field("pass_zero", int'(info[24]), int'(pass_zero));
    expect_field("pass_last", int'(info[25]), int'(pass_last));
    expect_field("pass_index_zero", int'(info[26]), int'(pass_index_zero));
    expect_field("pass_chan", int'(info[56:52]), int'(pass_chan));
    expect_field("pass_blanked", int'(info[48:40]), int'(pass_blanked));
    if (!pass_zero) begin
      expect_field("pass_bank_exponent", int'($signed(info[23:16])), int'($signed(pass_bank_exponent)));
    end
    length = pass_zero ? ZERO_CYCLES : PASS_CYCLES;
    // Outputs change and inputs are sampled at the falling edge, so a request
    // made in pass cycle c is seen by the engine at the end of cycle c.
    for (int cycle = 0; cycle < length; cycle++) begin
      if (!pass_zero && cycle >= 3 && cycle < 259) begin
        if (bank_read_data !== expected_bank[base + cycle - 3]) begin
          if (errors < 10) begin
            $display("PASS STUB FAIL pass %0d: bin %0d is %08x, expected %08x", pass_count, cycle - 3, bank_read_data, expected_bank[base + cycle - 3]);
          end
          errors++;
        end
      end
      if (!pass_zero && cycle >= 2) begin
        expected_product = {imaginary_part(a_list[cycle-2], b_list[cycle-2]), real_part(a_list[cycle-2], b_list[cycle-2])};
        products_checked++;
        if (mul_product !== expected_product) begin
          if (errors < 10) begin
            $display("PASS STUB FAIL pass %0d: product %017x, expected %017x", pass_count, mul_product, expected_product);
          end
          errors++;
        end
      end
      a_list[cycle] = $urandom;
      b_list[cycle] = {$urandom, $urandom};
      pass_mul_a = a_list[cycle];
      pass_mul_b = b_list[cycle];
      pass_bank_read_en = !pass_zero && cycle < 256;
      pass_bank_read_bin = 8'(cycle);
      pass_bank_write_en = !pass_zero && !pass_last && cycle >= 8 && cycle < 264;
      pass_bank_write_bin = 8'(cycle - 8);
      pass_bank_write_data = rebuild_input[base + ((cycle >= 8 && cycle < 264) ? cycle - 8 : 0)];
      @(negedge clk);
    end
    pass_bank_read_en = 1'b0;
    pass_bank_write_en = 1'b0;
    pass_done = 1'b1;
    pass_rebuild_peak = info[15:0];
    @(negedge clk);
    pass_done = 1'b0;
    pass_count++;
  endtask

endmodule
