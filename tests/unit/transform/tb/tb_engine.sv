// Engine unit testbench: jobs from a ring model through load, transforms and a checking pass.
`timescale 1ns / 1ps

module tb_engine;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  int   cycle = 0;

  always #5.882 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ENGINE
  logic        job_valid = 1'b0;
  logic        job_ready;
  logic [4:0]  job_chan = 5'd0;
  logic [8:0]  job_start = 9'd0;
  logic [8:0]  job_blanked = 9'd0;
  logic [2:0]  job_iterations = 3'd0;
  logic        job_zero = 1'b0;
  logic        job_first = 1'b0;
  logic        job_done;
  logic        symbol_done;
  logic [15:0] symbol_cycles;
  logic        ring_wait;
  logic        ring_read_valid;
  logic        ring_read_ready;
  logic [4:0]  ring_read_chan;
  logic [7:0]  ring_read_word;
  logic [63:0] ring_read_data;
  logic        ring_read_data_valid;
  logic        mask_read_valid;
  logic        mask_read_ready;
  logic [4:0]  mask_read_chan;
  logic [3:0]  mask_read_word;
  logic [31:0] mask_read_data;
  logic        mask_read_data_valid;
  logic        llr_valid;
  logic [35:0] llr_data;
  logic [4:0]  llr_chan;
  logic [7:0]  llr_carrier;

  amdem_engine u_engine (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .job_valid(job_valid),
      .job_ready(job_ready),
      .job_chan(job_chan),
      .job_start(job_start),
      .job_blanked(job_blanked),
      .job_iterations(job_iterations),
      .job_zero(job_zero),
      .job_first(job_first),
      .z_shift(5'd8),
      .llr_shift(5'd12),
      .group_shift(12'h454),
      .job_done(job_done),
      .symbol_done(symbol_done),
      .symbol_cycles(symbol_cycles),
      .ring_wait(ring_wait),
      .ring_read_valid(ring_read_valid),
      .ring_read_ready(ring_read_ready),
      .ring_read_chan(ring_read_chan),
      .ring_read_word(ring_read_word),
      .ring_read_data(ring_read_data),
      .ring_read_data_valid(ring_read_data_valid),
      .mask_read_valid(mask_read_valid),
      .mask_read_ready(mask_read_ready),
      .mask_read_chan(mask_read_chan),
      .mask_read_word(mask_read_word),
      .mask_read_data(mask_read_data),
      .mask_read_data_valid(mask_read_data_valid),
      .llr_valid(llr_valid),
      .llr_ready(1'b1),
      .llr_data(llr_data),
      .llr_chan(llr_chan),
      .llr_carrier(llr_carrier)
  );

  // VECTORS
  localparam int MAX_JOBS = 16;

  string       folder;
  logic [31:0] jobs [MAX_JOBS + 1];
  logic [31:0] ring [MAX_JOBS * 512];
  logic [31:0] mask [MAX_JOBS * 16];
  logic [31:0] loads [64];
  logic [31:0] transforms [256];
  int          job_count;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "tb_engine: +vectors=FOLDER/ is required");
    end
    for (int i = 0; i <= MAX_JOBS; i++) begin
      jobs[i] = 'x;
    end
    for (int i = 0; i < 256; i++) begin
      transforms[i] = 'x;
    end
    for (int i = 0; i < 64; i++) begin
      loads[i] = 'x;
    end
    $readmemh({folder, "jobs.hex"}, jobs);
    $readmemh({folder, "ring.hex"}, ring);
    $readmemh({folder, "mask.hex"}, mask);
    $readmemh({folder, "loads.hex"}, loads);
    $readmemh({folder, "transforms.hex"}, transforms);
    job_count = 0;
    while (job_count < MAX_JOBS && jobs[job_count] !== 32'hffffffff) begin
      if ($isunknown(jobs[job_count])) begin
        $fatal(1, "tb_engine: jobs.hex has no terminator");
      end
      job_count++;
    end
  end

  // RING MODEL
  // Reads answer in three cycles. Ingest priority is modelled by refusing a
  // quarter of the requests in jobs with an odd index.
  int   ring_job = 0;
  logic refuse = 1'b0;
  logic ring_pipe_valid [3];
  logic [63:0] ring_pipe_data [3];
  logic mask_pipe_valid [3];
  logic [31:0] mask_pipe_data [3];
  logic [4:0] channel_seen;

  initial begin
    for (int i = 0; i < 3; i++) begin
      ring_pipe_valid[i] = 1'b0;
      mask_pipe_valid[i] = 1'b0;
    end
  end

  always @(negedge clk) begin
    ring_read_ready <= !(refuse && ($urandom % 4 == 0));
    mask_read_ready <= !(refuse && ($urandom % 4 == 0));
  end

  always @(posedge clk) begin
    ring_pipe_valid[2] <= ring_pipe_valid[1];
    ring_pipe_data[2] <= ring_pipe_data[1];
    ring_pipe_valid[1] <= ring_pipe_valid[0];
    ring_pipe_data[1] <= ring_pipe_data[0];
    ring_pipe_valid[0] <= ring_read_valid && ring_read_ready;
    ring_pipe_data[0] <= {ring[ring_job * 512 + 2 * ring_read_word + 1], ring[ring_job * 512 + 2 * ring_read_word]};
    mask_pipe_valid[2] <= mask_pipe_valid[1];
    mask_pipe_data[2] <= mask_pipe_data[1];
    mask_pipe_valid[1] <= mask_pipe_valid[0];
    mask_pipe_data[1] <= mask_pipe_data[0];
    mask_pipe_valid[0] <= mask_read_valid && mask_read_ready;
    mask_pipe_data[0] <= mask[ring_job * 16 + mask_read_word];
  end

  assign ring_read_data_valid = ring_pipe_valid[2];
  assign ring_read_data = ring_pipe_data[2];
  assign mask_read_data_valid = mask_pipe_valid[2];
  assign mask_read_data = mask_pipe_data[2];

  // CHECKS
  int failures = 0;
  int refused = 0;
  int waits = 0;
  int load_index = 0;
  int transform_index = 0;

  task automatic fail(input string message);
    $display("FAIL %s", message);
    failures++;
  endtask

  always @(posedge clk) begin
    if ((ring_read_valid && !ring_read_ready) || (mask_read_valid && !mask_read_ready)) begin
      refused++;
    end
    if (ring_wait) begin
      waits++;
    end
    if (ring_read_valid && ring_read_chan !== jobs[ring_job][4:0]) begin
      fail($sformatf("ring read for channel %0d during job %0d", ring_read_chan, ring_job));
    end
    if (mask_read_valid && mask_read_chan !== jobs[ring_job][4:0]) begin
      fail($sformatf("mask read for channel %0d during job %0d", mask_read_chan, ring_job));
    end
    if (u_engine.loader_done) begin
      if (u_engine.loader_peak !== loads[load_index][15:0]) begin
        fail($sformatf("load %0d peak %0d, expected %0d", load_index, u_engine.loader_peak, loads[load_index][15:0]));
      end
      load_index++;
    end
    if (u_engine.transform_done) begin
      if (u_engine.transform_exponent !== transforms[transform_index][20:16] || u_engine.transform_peak !== transforms[transform_index][15:0]) begin
        fail($sformatf("transform %0d exponent %0d peak %0d, expected %0d and %0d", transform_index, u_engine.transform_exponent, u_engine.transform_peak, transforms[transform_index][20:16], transforms[transform_index][15:0]));
      end
      transform_index++;
    end
  end

  // TURNAROUND MONITOR
  tb_turnaround_monitor u_monitor (
      .clk(clk),
      .transform_writing(u_engine.owner_transform && u_engine.transform_write_en),
      .bank0_read(u_engine.u_bank0.read_q),
      .bank0_read_address(u_engine.u_bank0.read_address_q),
      .bank0_write(u_engine.u_bank0.write_q),
      .bank0_write_address(u_engine.u_bank0.write_address_q),
      .bank1_read(u_engine.u_bank1.read_q),
      .bank1_read_address(u_engine.u_bank1.read_address_q),
      .bank1_write(u_engine.u_bank1.write_q),
      .bank1_write_address(u_engine.u_bank1.write_address_q)
  );

  // CYCLE COUNTS
  // A phase change is counted from the last bank write request of one phase
  // to the first bank request (or pass start) of the next.
  int last_write = 0;
  int load_start = 0;
  int load_cycles = 0;
  int load_worst = 0;
  int transform_start = 0;
  int transform_cycles = 0;
  int pass_start = 0;
  int pass_cycles = 0;
  int change_worst = 0;
  int change_count = 0;
  int move_cycle = 0;
  int last_pass_done = 0;
  logic waiting_first_read = 1'b0;
  logic waiting_pass = 1'b0;
  logic waiting_load = 1'b0;

  task automatic phase_change(input int gap);
    change_count++;
    if (gap > change_worst) begin
      change_worst = gap;
    end
  endtask

  always @(posedge clk) begin
    if (u_engine.loader_start) begin
      load_start = cycle;
      waiting_load = 1'b1;
    end
    if (u_engine.loader_done) begin
      load_cycles = cycle - load_start;
      if (load_cycles > load_worst) begin
        load_worst = load_cycles;
      end
    end
    if (u_engine.transform_start) begin
      transform_start = cycle;
      waiting_first_read = 1'b1;
    end
    if (waiting_first_read && u_engine.owner_transform && u_engine.transform_read_en) begin
      phase_change(cycle - last_write - 1);
      waiting_first_read = 1'b0;
    end
    if (u_engine.transform_done) begin
      transform_cycles = cycle - transform_start;
      waiting_pass = 1'b1;
    end
    if (u_engine.pass_start) begin
      pass_start = cycle;
      if (waiting_pass) begin
        phase_change(cycle - last_write - 1);
      end
      waiting_pass = 1'b0;
    end
    if (u_engine.pass_done) begin
      pass_cycles = cycle - pass_start;
      last_pass_done = cycle;
      last_write = cycle;
    end
    if (u_engine.bank0_write_en || u_engine.bank1_write_en) begin
      last_write = cycle;
    end
  end

  // JOBS
  int symbols = 0;
  int symbol_cycles_six = 0;

  initial begin
    logic [31:0] word;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    for (int index = 0; index < job_count; index++) begin
      word = jobs[index];
      job_chan = word[4:0];
      job_start = word[13:5];
      job_blanked = word[22:14];
      job_iterations = word[26:24];
      job_first = word[27];
      job_zero = word[28];
      job_valid = 1'b1;
      @(posedge clk);
      while (!job_ready) begin
        @(posedge clk);
      end
      move_cycle = cycle;
      load_cycles = 0;
      transform_cycles = 0;
      ring_job = index;
      refuse = index[0];
      @(negedge clk);
      job_valid = 1'b0;
      job_chan = 'x;
      job_start = 'x;
      job_blanked = 'x;
      job_iterations = 'x;
      job_zero = 'x;
      job_first = 'x;
      @(posedge clk);
      while (!job_done) begin
        if (symbol_done) begin
          fail("symbol_done without job_done");
        end
        @(posedge clk);
      end
      if (!symbol_done) begin
        fail("job_done without symbol_done");
      end
      if (symbol_cycles != 16'(last_pass_done - move_cycle)) begin
        fail($sformatf("job %0d symbol_cycles %0d, expected %0d", index, symbol_cycles, last_pass_done - move_cycle));
      end
      if (word[26:24] == 3'd6) begin
        symbol_cycles_six = symbol_cycles;
      end
      $display("job %0d: channel %0d start %0d iterations %0d zero %0d, %0d cycles (load %0d, transform %0d, last pass %0d)", index, word[4:0], word[13:5], word[26:24], word[28], symbol_cycles, load_cycles, transform_cycles, pass_cycles);
      symbols++;
      @(negedge clk);
    end

    repeat (20) @(negedge clk);
    if (u_engine.u_pass.errors != 0) begin
      fail($sformatf("pass stub reported %0d errors", u_engine.u_pass.errors));
    end
    if (u_engine.u_pass.pass_info[u_engine.u_pass.pass_count] !== 64'hffffffffffffffff) begin
      fail($sformatf("only %0d passes ran", u_engine.u_pass.pass_count));
    end
    if (transforms[transform_index] !== 32'hffffffff) begin
      fail($sformatf("only %0d transforms ran", transform_index));
    end
    if (loads[load_index] !== 32'hffffffff) begin
      fail($sformatf("only %0d loads ran", load_index));
    end
    if (refused == 0 || waits != refused) begin
      fail($sformatf("ring_wait pulsed %0d times for %0d refused cycles", waits, refused));
    end
    $display("load %0d cycles worst (start to done), transform %0d cycles, stub pass %0d cycles", load_worst, transform_cycles, pass_cycles);
    $display("phase changes: %0d, worst %0d idle bank cycles", change_count, change_worst);
    $display("six iterations: %0d cycles with a %0d-cycle pass", symbol_cycles_six, pass_cycles);
    $display("products checked through the pass port: %0d", u_engine.u_pass.products_checked);
    $display("turnaround: %0d butterfly writes checked, worst %0d cycles from operand read", u_monitor.checked, u_monitor.worst);
    $display("ring waits: %0d", waits);
    if (failures != 0) begin
      $fatal(1, "tb_engine: %0d failures", failures);
    end
    $display("tb_engine PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "tb_engine: timeout");
  end

endmodule
