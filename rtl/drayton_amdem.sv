// Drayton-AMDEM top level: hybrid AM IBOC demodulator for up to 24 channels.
module drayton_amdem #(
    parameter int CHANNELS = 24
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        smp_valid,
    input  logic [15:0] smp_i,
    input  logic [15:0] smp_q,
    input  logic [4:0]  smp_chan,
    input  logic        smp_start,
    output logic        llr_valid,
    input  logic        llr_ready,
    output logic [35:0] llr_data,
    output logic [4:0]  llr_chan,
    output logic [7:0]  llr_carrier,
    input  logic        pclk,
    input  logic        presetn,
    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  amdem_reset_sync u_core_reset_sync (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .rst_n_sync(core_rst_n)
  );

  amdem_reset_sync u_apb_reset_sync (
      .clk(pclk),
      .rst_n(presetn),
      .test_mode(test_mode),
      .rst_n_sync(apb_rst_n)
  );

  // SCAN
  // The chains are stitched after synthesis, so the RTL only holds the ports.
  assign scan_out = 8'd0;

  // REGISTER VALUES AND EVENTS
  logic [2:0]  iterations;
  logic [7:0]  blank_mult;
  logic [4:0]  z_shift;
  logic [4:0]  llr_shift;
  logic [11:0] group_shift;
  logic [9:0]  deadline;
  logic        fifo_overflow;
  logic        tag_drop;
  logic        short_symbol;
  logic        dropped_symbol;
  logic        cut_symbol;
  logic        symbol_done;
  logic        blanked_sample;
  logic        ring_wait;
  logic [15:0] symbol_cycles;

  // INGEST
  logic        fifo_valid;
  logic        fifo_pop;
  logic [15:0] fifo_i;
  logic [15:0] fifo_q;
  logic [4:0]  fifo_chan;
  logic        fifo_start;
  logic        fifo_fresh;

  amdem_ingest #(
      .CHANNELS(CHANNELS)
  ) u_ingest (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .smp_valid(smp_valid),
      .smp_i(smp_i),
      .smp_q(smp_q),
      .smp_chan(smp_chan),
      .smp_start(smp_start),
      .fifo_valid(fifo_valid),
      .fifo_pop(fifo_pop),
      .fifo_i(fifo_i),
      .fifo_q(fifo_q),
      .fifo_chan(fifo_chan),
      .fifo_start(fifo_start),
      .fifo_fresh(fifo_fresh),
      .tag_drop(tag_drop),
      .fifo_overflow(fifo_overflow)
  );

  // BLANKER
  logic        ring_write_en;
  logic [4:0]  ring_write_chan;
  logic [8:0]  ring_write_pointer;
  logic [31:0] ring_write_sample;
  logic        mask_write_en;
  logic [4:0]  mask_write_chan;
  logic [8:0]  mask_write_pointer;
  logic        mask_write_bit;
  logic        symbol_push;
  logic [4:0]  symbol_chan;
  logic [8:0]  symbol_start;
  logic [8:0]  symbol_blanked;
  logic        symbol_restarted;

  amdem_blanker u_blanker (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .blank_mult(blank_mult),
      .fifo_valid(fifo_valid),
      .fifo_pop(fifo_pop),
      .fifo_i(fifo_i),
      .fifo_q(fifo_q),
      .fifo_chan(fifo_chan),
      .fifo_start(fifo_start),
      .fifo_fresh(fifo_fresh),
      .ring_write_en(ring_write_en),
      .ring_write_chan(ring_write_chan),
      .ring_write_pointer(ring_write_pointer),
      .ring_write_sample(ring_write_sample),
      .mask_write_en(mask_write_en),
      .mask_write_chan(mask_write_chan),
      .mask_write_pointer(mask_write_pointer),
      .mask_write_bit(mask_write_bit),
      .symbol_push(symbol_push),
      .symbol_chan(symbol_chan),
      .symbol_start(symbol_start),
      .symbol_blanked(symbol_blanked),
      .symbol_restarted(symbol_restarted),
      .short_symbol(short_symbol),
      .blanked_sample(blanked_sample)
  );

  // RING STORE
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

  amdem_ring_store #(
      .CHANNELS(CHANNELS)
  ) u_ring_store (
      .clk(clk),
      .rst_n(core_rst_n),
      .ring_write_en(ring_write_en),
      .ring_write_chan(ring_write_chan),
      .ring_write_pointer(ring_write_pointer),
      .ring_write_sample(ring_write_sample),
      .mask_write_en(mask_write_en),
      .mask_write_chan(mask_write_chan),
      .mask_write_pointer(mask_write_pointer),
      .mask_write_bit(mask_write_bit),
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
      .mask_read_data_valid(mask_read_data_valid)
  );

  // SCHEDULER
  logic       job_valid;
  logic       job_ready;
  logic [4:0] job_chan;
  logic [8:0] job_start;
  logic [8:0] job_blanked;
  logic [2:0] job_iterations;
  logic       job_zero;
  logic       job_first;
  logic       job_done;
  logic       estimate_judged;
  logic       pilots_lost;
  logic       data_lost;
  logic       above_noise;

  amdem_scheduler #(
      .CHANNELS(CHANNELS)
  ) u_scheduler (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .symbol_push(symbol_push),
      .symbol_chan(symbol_chan),
      .symbol_start(symbol_start),
      .symbol_blanked(symbol_blanked),
      .symbol_restarted(symbol_restarted),
      .iterations(iterations),
      .deadline(deadline),
      .job_valid(job_valid),
      .job_ready(job_ready),
      .job_chan(job_chan),
      .job_start(job_start),
      .job_blanked(job_blanked),
      .job_iterations(job_iterations),
      .job_zero(job_zero),
      .job_first(job_first),
      .estimate_judged(estimate_judged),
      .pilots_lost(pilots_lost),
      .data_lost(data_lost),
      .above_noise(above_noise),
      .cut_symbol(cut_symbol),
      .dropped_symbol(dropped_symbol)
  );

  // ENGINE
  // job_done has no load here. Queue order alone sets the dispatch.
  amdem_engine u_engine (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .job_valid(job_valid),
      .job_ready(job_ready),
      .job_chan(job_chan),
      .job_start(job_start),
      .job_blanked(job_blanked),
      .job_iterations(job_iterations),
      .job_zero(job_zero),
      .job_first(job_first),
      .z_shift(z_shift),
      .llr_shift(llr_shift),
      .group_shift(group_shift),
      .job_done(job_done),
      .symbol_done(symbol_done),
      .symbol_cycles(symbol_cycles),
      .estimate_judged(estimate_judged),
      .pilots_lost(pilots_lost),
      .data_lost(data_lost),
      .above_noise(above_noise),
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
      .llr_ready(llr_ready),
      .llr_data(llr_data),
      .llr_chan(llr_chan),
      .llr_carrier(llr_carrier)
  );

  // APB SLAVE
  logic        request;
  logic [9:0]  hold_address;
  logic [31:0] hold_write_data;
  logic        hold_write;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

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

  // REGISTER FILE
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
      .fifo_overflow(fifo_overflow),
      .tag_drop(tag_drop),
      .short_symbol(short_symbol),
      .dropped_symbol(dropped_symbol),
      .cut_symbol(cut_symbol),
      .symbol_done(symbol_done),
      .blanked_sample(blanked_sample),
      .ring_wait(ring_wait),
      .symbol_cycles(symbol_cycles)
  );

endmodule
