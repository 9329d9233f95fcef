// Transform engine: phase sequencer, transform banks, shared multiplier and the pass.
module amdem_engine (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        job_valid,
    output logic        job_ready,
    input  logic [4:0]  job_chan,
    input  logic [8:0]  job_start,
    input  logic [8:0]  job_blanked,
    input  logic [2:0]  job_iterations,
    input  logic        job_zero,
    input  logic        job_first,
    input  logic [4:0]  z_shift,
    input  logic [4:0]  llr_shift,
    input  logic [11:0] group_shift,
    output logic        job_done,
    output logic        symbol_done,
    output logic [15:0] symbol_cycles,
    output logic        estimate_judged,
    output logic        pilots_lost,
    output logic        data_lost,
    output logic        above_noise,
    output logic        ring_wait,
    output logic        ring_read_valid,
    input  logic        ring_read_ready,
    output logic [4:0]  ring_read_chan,
    output logic [7:0]  ring_read_word,
    input  logic [63:0] ring_read_data,
    input  logic        ring_read_data_valid,
    output logic        mask_read_valid,
    input  logic        mask_read_ready,
    output logic [4:0]  mask_read_chan,
    output logic [3:0]  mask_read_word,
    input  logic [31:0] mask_read_data,
    input  logic        mask_read_data_valid,
    output logic        llr_valid,
    input  logic        llr_ready,
    output logic [35:0] llr_data,
    output logic [4:0]  llr_chan,
    output logic [7:0]  llr_carrier
);

  // PHASES
  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    FORWARD,
    PASS,
    INVERSE,
    REBUILD,
    FINISH
  } phase_t;

  phase_t phase;

  logic        job_move;
  logic        loader_start;
  logic        loader_done;
  logic [15:0] loader_peak;
  logic        transform_start;
  logic        transform_done;
  logic        transform_busy;
  logic        transform_inverse;
  logic [15:0] transform_start_peak;
  logic [4:0]  transform_exponent;
  logic [15:0] transform_peak;
  logic        pass_start;
  logic        pass_done;
  logic [15:0] pass_rebuild_peak;

  // JOB
  logic [4:0]  pass_chan;
  logic [8:0]  pass_start_pointer;
  logic [8:0]  pass_blanked;
  logic [2:0]  iterations;
  logic        pass_zero;
  logic        pass_first_symbol;
  logic [4:0]  z_shift_job;
  logic [4:0]  llr_shift_job;
  logic [11:0] group_shift_job;
  logic        accepting;

  // No job is taken in the first cycle after reset.
  assign job_ready = accepting & (phase == IDLE);
  assign job_move = job_valid & job_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      iterations <= 3'd0;
      pass_zero <= 1'b0;
      pass_first_symbol <= 1'b0;
    end else begin
      accepting <= 1'b1;
      if (job_move) begin
        iterations <= job_iterations;
        pass_zero <= job_zero;
        pass_first_symbol <= job_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_move) begin
      pass_chan <= job_chan;
      pass_start_pointer <= job_start;
      pass_blanked <= job_blanked;
      z_shift_job <= z_shift;
      llr_shift_job <= llr_shift;
      group_shift_job <= group_shift;
    end
  end

  // SEQUENCER
  // Each start pulse is registered at the same edge as its phase. The
  // multiplier's operand select is registered beside the phase, so that no
  // phase decode sits in front of the multiplier's first stage.
  logic [2:0]  iteration;
  logic        pass_last;
  logic        pass_index_zero;
  logic [4:0]  exponent_inverse;
  logic [7:0]  pass_bank_exponent;
  logic        operand_pass;       // phase is PASS

  assign pass_last = pass_index_zero ? (pass_zero | iterations == 3'd0) : (iteration == iterations);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      iteration <= 3'd0;
      pass_index_zero <= 1'b0;
      loader_start <= 1'b0;
      transform_start <= 1'b0;
      pass_start <= 1'b0;
      operand_pass <= 1'b0;
    end else begin
      loader_start <= 1'b0;
      transform_start <= 1'b0;
      pass_start <= 1'b0;
      case (phase)
        IDLE: begin
          if (job_move) begin
            iteration <= 3'd0;
            pass_index_zero <= 1'b1;
            if (job_zero) begin
              phase <= PASS;
              pass_start <= 1'b1;
              operand_pass <= 1'b1;
            end else begin
              phase <= LOAD;
              loader_start <= 1'b1;
            end
          end
        end
        LOAD: begin
          if (loader_done) begin
            phase <= FORWARD;
            transform_start <= 1'b1;
          end
        end
        FORWARD: begin
          if (transform_done) begin
            phase <= PASS;
            pass_start <= 1'b1;
            operand_pass <= 1'b1;
          end
        end
        PASS: begin
          if (pass_done) begin
            operand_pass <= 1'b0;
            if (pass_last) begin
              phase <= FINISH;
            end else begin
              phase <= INVERSE;
              transform_start <= 1'b1;
              iteration <= iteration + 3'd1;
              pass_index_zero <= 1'b0;
            end
          end
        end
        INVERSE: begin
          if (transform_done) begin
            phase <= REBUILD;
            transform_start <= 1'b1;
          end
        end
        REBUILD: begin
          if (transform_done) begin
            phase <= PASS;
            pass_start <= 1'b1;
            operand_pass <= 1'b1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // TRANSFORM SETTINGS AND EXPONENTS
  // Pass 0 gets the received spectrum's exponent, every later pass the
  // rebuilt spectrum's ei + ef - 8.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transform_inverse <= 1'b0;
      pass_bank_exponent <= 8'd0;
    end else begin
      if (job_move) begin
        pass_bank_exponent <= 8'd0;
      end
      if (phase == LOAD && loader_done) begin
        transform_inverse <= 1'b0;
        end
      if (phase == FORWARD && transform_done) begin
        pass_bank_exponent <= 8'(transform_exponent);
      end
      if (phase == PASS && pass_done) begin
        transform_inverse <= 1'b1;
      end
      if (phase == INVERSE && transform_done) begin
        transform_inverse <= 1'b0;
        end
      if (phase == REBUILD && transform_done) begin
        pass_bank_exponent <= 8'(exponent_inverse) + 8'(transform_exponent) - 8'd8;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == LOAD && loader_done) begin
      transform_start_peak <= loader_peak;
    end
    if (phase == PASS && pass_done) begin
      transform_start_peak <= pass_rebuild_peak;
    end
    if (phase == INVERSE && transform_done) begin
      exponent_inverse <= transform_exponent;
      transform_start_peak <= transform_peak;
    end
  end

  // SYMBOL TIME
  logic [15:0] cycle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
      symbol_cycles <= 16'd0;
      job_done <= 1'b0;
      symbol_done <= 1'b0;
    end else begin
      job_done <= phase == PASS & pass_done & pass_last;
      symbol_done <= phase == PASS & pass_done & pass_last;
      if (job_move) begin
        cycle_count <= 16'd1;
      end else if (cycle_count != 16'hffff) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (phase == PASS && pass_done && pass_last) begin
        symbol_cycles <= cycle_count;
      end
    end
  end

  // BANK OWNERS
  logic        owner_loader;
  logic        owner_transform;
  logic        owner_pass;

  assign owner_loader = phase == LOAD;
  assign owner_transform = phase == FORWARD | phase == INVERSE | phase == REBUILD;
  assign owner_pass = phase == PASS;

  // LOADER
  logic        loader_write_en;
  logic [7:0]  loader_write_address0;
  logic [7:0]  loader_write_address1;
  logic [31:0] loader_write_data0;
  logic [31:0] loader_write_data1;
  logic [6:0]  mask_index;
  logic [1:0]  mask_pair;

  amdem_loader u_loader (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .start(loader_start),
      .chan(pass_chan),
      .start_pointer(pass_start_pointer),
      .done(loader_done),
      .peak(loader_peak),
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
      .bank_write_en(loader_write_en),
      .bank0_write_address(loader_write_address0),
      .bank1_write_address(loader_write_address1),
      .bank0_write_data(loader_write_data0),
      .bank1_write_data(loader_write_data1),
      .mask_index(mask_index),
      .mask_pair(mask_pair)
  );

  // TRANSFORM
  logic        transform_read_en;
  logic [7:0]  transform_read_address0;
  logic [7:0]  transform_read_address1;
  logic        transform_write_en;
  logic [7:0]  transform_write_address0;
  logic [7:0]  transform_write_address1;
  logic [31:0] transform_write_data0;
  logic [31:0] transform_write_data1;
  logic [31:0] transform_mul_a;
  logic [33:0] transform_mul_b;
  logic [31:0] bank0_read_data;
  logic [31:0] bank1_read_data;
  logic [67:0] mul_product;

  // Every inverse here is followed by a masked forward, so its output is
  // always masked.
  amdem_transform u_transform (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .start(transform_start),
      .inverse(transform_inverse),
      .rebuild(1'b1),
      .start_peak(transform_start_peak),
      .busy(transform_busy),
      .done(transform_done),
      .exponent(transform_exponent),
      .peak(transform_peak),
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
      .mul_a(transform_mul_a),
      .mul_b(transform_mul_b),
      .mul_product(mul_product)
  );

  // PASS
  logic        pass_bank_read_en;
  logic [7:0]  pass_bank_read_bin;
  logic [31:0] bank_read_data;
  logic        pass_bank_write_en;
  logic [7:0]  pass_bank_write_bin;
  logic [31:0] pass_bank_write_data;
  logic [31:0] pass_mul_a;
  logic [33:0] pass_mul_b;

  amdem_pass u_pass (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .pass_start(pass_start),
      .pass_done(pass_done),
      .pass_chan(pass_chan),
      .pass_first_symbol(pass_first_symbol),
      .pass_index_zero(pass_index_zero),
      .pass_last(pass_last),
      .pass_zero(pass_zero),
      .pass_blanked(pass_blanked),
      .pass_bank_exponent(pass_bank_exponent),
      .z_shift(z_shift_job),
      .llr_shift(llr_shift_job),
      .group_shift(group_shift_job),
      .pass_rebuild_peak(pass_rebuild_peak),
      .pass_judged(estimate_judged),
      .pass_pilots_lost(pilots_lost),
      .pass_data_lost(data_lost),
      .pass_above_noise(above_noise),
      .pass_bank_read_en(pass_bank_read_en),
      .pass_bank_read_bin(pass_bank_read_bin),
      .bank_read_data(bank_read_data),
      .pass_bank_write_en(pass_bank_write_en),
      .pass_bank_write_bin(pass_bank_write_bin),
      .pass_bank_write_data(pass_bank_write_data),
      .pass_mul_a(pass_mul_a),
      .pass_mul_b(pass_mul_b),
      .mul_product(mul_product),
      .llr_valid(llr_valid),
      .llr_ready(llr_ready),
      .llr_data(llr_data),
      .llr_chan(llr_chan),
      .llr_carrier(llr_carrier)
  );

  // PASS BANK ACCESS
  // Bin x lives in bank parity(x) at word x[7:1]. The parity of a read is
  // carried along for the three cycles until its data return.
  logic       pass_read_parity;
  logic       pass_write_parity;
  logic [7:0] pass_read_word;
  logic [7:0] pass_write_word;
  logic [2:0] pass_read_parity_pipe;

  assign pass_read_parity = ^pass_bank_read_bin;
  assign pass_write_parity = ^pass_bank_write_bin;
  assign pass_read_word = {1'b0, pass_bank_read_bin[7:1]};
  assign pass_write_word = {1'b0, pass_bank_write_bin[7:1]};

  always_ff @(posedge clk) begin
    pass_read_parity_pipe <= {pass_read_parity_pipe[1:0], pass_read_parity};
  end

  assign bank_read_data = pass_read_parity_pipe[2] ? bank1_read_data : bank0_read_data;

  // BANK PORT MULTIPLEXERS
  logic        bank0_read_en;
  logic        bank1_read_en;
  logic [7:0]  bank0_read_address;
  logic [7:0]  bank1_read_address;
  logic        bank0_write_en;
  logic        bank1_write_en;
  logic [7:0]  bank0_write_address;
  logic [7:0]  bank1_write_address;
  logic [31:0] bank0_write_data;
  logic [31:0] bank1_write_data;

  always_comb begin
    bank0_read_en = 1'b0;
    bank1_read_en = 1'b0;
    bank0_read_address = transform_read_address0;
    bank1_read_address = transform_read_address1;
    bank0_write_en = 1'b0;
    bank1_write_en = 1'b0;
    bank0_write_address = transform_write_address0;
    bank1_write_address = transform_write_address1;
    bank0_write_data = transform_write_data0;
    bank1_write_data = transform_write_data1;
    if (owner_transform) begin
      bank0_read_en = transform_read_en;
      bank1_read_en = transform_read_en;
      bank0_write_en = transform_write_en;
      bank1_write_en = transform_write_en;
    end
    if (owner_loader) begin
      bank0_write_en = loader_write_en;
      bank1_write_en = loader_write_en;
      bank0_write_address = loader_write_address0;
      bank1_write_address = loader_write_address1;
      bank0_write_data = loader_write_data0;
      bank1_write_data = loader_write_data1;
    end
    if (owner_pass) begin
      bank0_read_en = pass_bank_read_en & ~pass_read_parity;
      bank1_read_en = pass_bank_read_en & pass_read_parity;
      bank0_read_address = pass_read_word;
      bank1_read_address = pass_read_word;
      bank0_write_en = pass_bank_write_en & ~pass_write_parity;
      bank1_write_en = pass_bank_write_en & pass_write_parity;
      bank0_write_address = pass_write_word;
      bank1_write_address = pass_write_word;
      bank0_write_data = pass_bank_write_data;
      bank1_write_data = pass_bank_write_data;
    end
  end

  // BANKS
  amdem_sram_2p_256x32 u_bank0 (
      .clk(clk),
      .rst_n(rst_n),
      .read_en(bank0_read_en),
      .read_address(bank0_read_address),
      .read_data(bank0_read_data),
      .write_en(bank0_write_en),
      .write_address(bank0_write_address),
      .write_data(bank0_write_data)
  );

  amdem_sram_2p_256x32 u_bank1 (
      .clk(clk),
      .rst_n(rst_n),
      .read_en(bank1_read_en),
      .read_address(bank1_read_address),
      .read_data(bank1_read_data),
      .write_en(bank1_write_en),
      .write_address(bank1_write_address),
      .write_data(bank1_write_data)
  );

  // SHARED MULTIPLIER
  // Its registers run only while a transform or a pass can use them.
  logic        multiplier_clk;
  logic        multiplier_enable;
  logic [31:0] mul_a;
  logic [33:0] mul_b;

  assign multiplier_enable = phase != IDLE & phase != LOAD;

  amdem_clock_gate u_multiplier_gate (
      .clk(clk),
      .enable(multiplier_enable | transform_busy),
      .test_enable(scan_en),
      .gated_clk(multiplier_clk)
  );

  assign mul_a = operand_pass ? pass_mul_a : transform_mul_a;
  assign mul_b = operand_pass ? pass_mul_b : transform_mul_b;

  amdem_cmul u_cmul (
      .clk(multiplier_clk),
      .a(mul_a),
      .b(mul_b),
      .product(mul_product)
  );

endmodule
