// Transform unit testbench against the reference model's transform vectors.
`timescale 1ns / 1ps

module tb_transform;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #5.882 clk = ~clk;

  // TRANSFORM
  logic        start = 1'b0;
  logic        inverse = 1'b0;
  logic        rebuild = 1'b0;
  logic [15:0] start_peak = 16'd0;
  logic        busy;
  logic        done;
  logic [4:0]  exponent;
  logic [15:0] peak;
  logic [6:0]  mask_index;
  logic [1:0]  mask_pair;
  logic        transform_read_en;
  logic [7:0]  transform_read_address0;
  logic [7:0]  transform_read_address1;
  logic        transform_write_en;
  logic [7:0]  transform_write_address0;
  logic [7:0]  transform_write_address1;
  logic [31:0] transform_write_data0;
  logic [31:0] transform_write_data1;
  logic [31:0] bank0_read_data;
  logic [31:0] bank1_read_data;
  logic [31:0] mul_a;
  logic [33:0] mul_b;
  logic [67:0] mul_product;

  amdem_transform u_transform (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .start(start),
      .inverse(inverse),
      .rebuild(rebuild),
      .start_peak(start_peak),
      .busy(busy),
      .done(done),
      .exponent(exponent),
      .peak(peak),
      .mask_index(mask_index),
      .mask_pair(mask_pair),
      .bank_read_en(transform_read_en),
      .bank0_read_address(transform_read_address0),
      .bank1_read_address(transform_read_address1),
      .bank0_read_data(bank0_read_data),
      .bank1_read_data(bank1_read_data),
      .bank_write_en(transform_write_en),
      .bank0_write_address(transform_write_address0),
      .bank1_write_address(transform_write_address1),
      .bank0_write_data(transform_write_data0),
      .bank1_write_data(transform_write_data1),
      .mul_a(mul_a),
      .mul_b(mul_b),
      .mul_product(mul_product)
  );

  amdem_cmul u_cmul (
      .clk(clk),
      .a(mul_a),
      .b(mul_b),
      .product(mul_product)
  );

  // WINDOW MASK
  // mask_by_address[x] is the blank bit of window sample bitrev(x).
  logic mask_by_address [256];

  function automatic logic [7:0] bitrev(input logic [7:0] value);
    return {value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7]};
  endfunction

  assign mask_pair = {mask_by_address[bitrev({1'b1, mask_index})], mask_by_address[bitrev({1'b0, mask_index})]};

  // BANKS
  // The testbench fills and reads the banks through the same wrapper ports.
  logic        tb_owner = 1'b1;
  logic        tb_read_en [2];
  logic [7:0]  tb_read_address [2];
  logic        tb_write_en [2];
  logic [7:0]  tb_write_address [2];
  logic [31:0] tb_write_data [2];

  initial begin
    for (int bank = 0; bank < 2; bank++) begin
      tb_read_en[bank] = 1'b0;
      tb_write_en[bank] = 1'b0;
      tb_read_address[bank] = 8'd0;
      tb_write_address[bank] = 8'd0;
      tb_write_data[bank] = 32'd0;
    end
  end

  amdem_sram_2p_256x32 u_bank0 (
      .clk(clk),
      .rst_n(rst_n),
      .read_en(tb_owner ? tb_read_en[0] : transform_read_en),
      .read_address(tb_owner ? tb_read_address[0] : transform_read_address0),
      .read_data(bank0_read_data),
      .write_en(tb_owner ? tb_write_en[0] : transform_write_en),
      .write_address(tb_owner ? tb_write_address[0] : transform_write_address0),
      .write_data(tb_owner ? tb_write_data[0] : transform_write_data0)
  );

  amdem_sram_2p_256x32 u_bank1 (
      .clk(clk),
      .rst_n(rst_n),
      .read_en(tb_owner ? tb_read_en[1] : transform_read_en),
      .read_address(tb_owner ? tb_read_address[1] : transform_read_address1),
      .read_data(bank1_read_data),
      .write_en(tb_owner ? tb_write_en[1] : transform_write_en),
      .write_address(tb_owner ? tb_write_address[1] : transform_write_address1),
      .write_data(tb_owner ? tb_write_data[1] : transform_write_data1)
  );

  // TURNAROUND MONITOR
  tb_turnaround_monitor u_monitor (
      .clk(clk),
      .transform_writing(!tb_owner && transform_write_en),
      .bank0_read(u_bank0.read_q),
      .bank0_read_address(u_bank0.read_address_q),
      .bank0_write(u_bank0.write_q),
      .bank0_write_address(u_bank0.write_address_q),
      .bank1_read(u_bank1.read_q),
      .bank1_read_address(u_bank1.read_address_q),
      .bank1_write(u_bank1.write_q),
      .bank1_write_address(u_bank1.write_address_q)
  );

  // BANK ACCESS
  task automatic fill(input logic [31:0] points [256]);
    for (int x = 0; x < 256; x++) begin
      @(negedge clk);
      tb_write_en[^x[7:0]] = 1'b1;
      tb_write_address[^x[7:0]] = {1'b0, x[7:1]};
      tb_write_data[^x[7:0]] = points[x];
      tb_write_en[~^x[7:0]] = 1'b0;
    end
    @(negedge clk);
    tb_write_en[0] = 1'b0;
    tb_write_en[1] = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  task automatic drain(output logic [31:0] points [256]);
    for (int x = 0; x < 256 + 3; x++) begin
      @(negedge clk);
      if (x >= 3) begin
        points[x-3] = (^(8'(x - 3))) ? bank1_read_data : bank0_read_data;
      end
      tb_read_en[0] = 1'b0;
      tb_read_en[1] = 1'b0;
      if (x < 256) begin
        tb_read_en[^x[7:0]] = 1'b1;
        tb_read_address[^x[7:0]] = {1'b0, x[7:1]};
      end
    end
    tb_read_en[0] = 1'b0;
    tb_read_en[1] = 1'b0;
  endtask

  // CASE FILES
  // Every case file ends with a line of F digits after its data.
  task automatic read_points(input string path, output logic [31:0] points [256]);
    logic [31:0] words [257];
    for (int x = 0; x < 257; x++) begin
      words[x] = 'x;
    end
    $readmemh(path, words);
    if (words[256] !== 32'hffffffff) begin
      $fatal(1, "%s: not 256 points and a terminator", path);
    end
    for (int x = 0; x < 256; x++) begin
      if ($isunknown(words[x])) begin
        $fatal(1, "%s: point %0d missing", path, x);
      end
      points[x] = words[x];
    end
  endtask

  task automatic read_scalars(input string path, output logic [31:0] scalars [3]);
    logic [31:0] words [4];
    for (int x = 0; x < 4; x++) begin
      words[x] = 'x;
    end
    $readmemh(path, words);
    if (words[3] !== 32'hffffffff || $isunknown(words[0]) || $isunknown(words[1]) || $isunknown(words[2])) begin
      $fatal(1, "%s: not three scalars and a terminator", path);
    end
    for (int x = 0; x < 3; x++) begin
      scalars[x] = words[x];
    end
  endtask

  // CHECKS
  int failures = 0;
  int stage_cycles = 0;
  int transform_cycles = 0;

  task automatic compare(input string name, input logic [31:0] expected [256], input logic [31:0] actual [256]);
    int errors;
    errors = 0;
    for (int x = 0; x < 256; x++) begin
      if (expected[x] !== actual[x]) begin
        if (errors < 5) begin
          $display("%s: point %0d is %08x, expected %08x", name, x, actual[x], expected[x]);
        end
        errors++;
      end
    end
    if (errors != 0) begin
      $display("FAIL %s: %0d of 256 points differ", name, errors);
      failures++;
    end
  endtask

  task automatic check_scalar(input string name, input int expected, input int actual);
    if (expected != actual) begin
      $display("FAIL %s: %0d, expected %0d", name, actual, expected);
      failures++;
    end
  endtask

  task automatic run(input logic direction, input logic masked, input logic [15:0] peak_in);
    int cycles;
    @(negedge clk);
    tb_owner = 1'b0;
    inverse = direction;
    rebuild = masked;
    start_peak = peak_in;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
    end
    transform_cycles = cycles;
    @(negedge clk);
    tb_owner = 1'b1;
  endtask

  // One vector set: input points, start peak, exponent and output peak, output points.
  task automatic vector(input string name, input logic direction, input logic masked, input string input_name, input string output_name);
    logic [31:0] points_in [256];
    logic [31:0] points_out [256];
    logic [31:0] expected [256];
    logic [31:0] scalars [3];
    logic [31:0] mask_scalars [3];
    logic [15:0] run_peak;
    string folder;
    folder = "tests/cases/transform/";
    read_points({folder, input_name, "_in.hex"}, points_in);
    read_scalars({folder, input_name, "_scalars.hex"}, scalars);
    if (masked) begin
      // The inverse masks its own output, so the reference is the masked
      // forward's input, and its peak is the masked forward's start peak.
      read_points({folder, output_name, "_in.hex"}, expected);
      read_scalars({folder, output_name, "_scalars.hex"}, mask_scalars);
      for (int x = 0; x < 256; x++) begin
        if (!mask_by_address[x]) begin
          expected[x] = 32'd0;
        end
      end
    end else begin
      read_points({folder, output_name, "_out.hex"}, expected);
    end
    fill(points_in);
    run_peak = scalars[0][15:0];
    run(direction, masked, run_peak);
    drain(points_out);
    compare(name, expected, points_out);
    check_scalar({name, " exponent"}, int'(scalars[1]), int'(exponent));
    check_scalar({name, " peak"}, masked ? int'(mask_scalars[0]) : int'(scalars[2]), int'(peak));
    $display("%-16s exponent %0d peak %0d cycles %0d", name, exponent, peak, transform_cycles);
  endtask

  // A masked forward reads the kept points only, so its input is prepared here.
  task automatic masked_forward_vector();
    logic [31:0] points_in [256];
    logic [31:0] points_out [256];
    logic [31:0] expected [256];
    logic [31:0] scalars [3];
    read_points("tests/cases/transform/rebuild_in.hex", points_in);
    read_points("tests/cases/transform/rebuild_out.hex", expected);
    read_scalars("tests/cases/transform/rebuild_scalars.hex", scalars);
    for (int x = 0; x < 256; x++) begin
      if (!mask_by_address[x]) begin
        points_in[x] = 32'd0;
      end
    end
    fill(points_in);
    run(1'b0, 1'b0, scalars[0][15:0]);
    drain(points_out);
    compare("rebuild", expected, points_out);
    check_scalar("rebuild exponent", int'(scalars[1]), int'(exponent));
    check_scalar("rebuild peak", int'(scalars[2]), int'(peak));
    $display("%-16s exponent %0d peak %0d cycles %0d", "rebuild", exponent, peak, transform_cycles);
  endtask

  // Stage length from the first read request of stage 0 to that of stage 1.
  int first_read = -1;
  int second_stage_read = -1;
  int cycle_number = 0;

  always @(posedge clk) begin
    cycle_number++;
    if (!tb_owner && transform_read_en && u_transform.stage == 3'd0 && first_read < 0) begin
      first_read = cycle_number;
    end
    if (!tb_owner && transform_read_en && u_transform.stage == 3'd1 && second_stage_read < 0) begin
      second_stage_read = cycle_number;
    end
  end

  // SEQUENCE
  initial begin
    logic [3:0] mask_file [257];
    for (int x = 0; x < 257; x++) begin
      mask_file[x] = 'x;
    end
    $readmemh("tests/cases/transform/rebuild_mask.hex", mask_file);
    if (mask_file[256] !== 4'hf) begin
      $fatal(1, "rebuild mask file: not 256 bits and a terminator");
    end
    for (int x = 0; x < 256; x++) begin
      if ($isunknown(mask_file[x])) begin
        $fatal(1, "rebuild mask file incomplete at address %0d", x);
      end
      mask_by_address[x] = mask_file[x][0];
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    vector("forward", 1'b0, 1'b0, "forward", "forward");
    stage_cycles = second_stage_read - first_read;
    vector("forward_full", 1'b0, 1'b0, "forward_full", "forward_full");
    vector("inverse", 1'b1, 1'b0, "inverse", "inverse");
    vector("inverse_full", 1'b1, 1'b0, "inverse_full", "inverse_full");
    vector("inverse_masked", 1'b1, 1'b1, "inverse", "rebuild");
    masked_forward_vector();

    $display("stage %0d cycles, transform %0d cycles from start to done", stage_cycles, transform_cycles);
    $display("turnaround: %0d butterfly writes checked, worst %0d cycles from operand read", u_monitor.checked, u_monitor.worst);
    if (u_monitor.checked != 6 * 8 * 256) begin
      $display("FAIL turnaround monitor saw %0d butterfly writes", u_monitor.checked);
      failures++;
    end
    if (failures != 0) begin
      $fatal(1, "tb_transform: %0d failures", failures);
    end
    $display("tb_transform PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "tb_transform: timeout");
  end

endmodule
