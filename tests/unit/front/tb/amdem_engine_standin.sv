// Stand-in for the transform engine: reads a window from the ring store and sends 100 beats per job.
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

  typedef enum logic [1:0] {
    IDLE,
    READ,
    SEND
  } phase_t;

  phase_t      phase;
  logic [7:0]  reads_left;
  logic [7:0]  returns_left;
  logic [6:0]  beats_left;
  logic [35:0] checksum;
  logic        zero;
  logic [15:0] cycles;

  // No lock test, so every job acquires
  assign estimate_judged = 1'b0;
  assign pilots_lost = 1'b0;
  assign data_lost = 1'b0;
  assign above_noise = 1'b0;

  assign job_ready = phase == IDLE;
  assign ring_read_valid = phase == READ && reads_left != 8'd0;
  assign mask_read_valid = phase == READ && reads_left == 8'd1;
  assign mask_read_word = ring_read_word[7:4];
  assign mask_read_chan = ring_read_chan;
  assign ring_wait = ring_read_valid & ~ring_read_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      reads_left <= 8'd0;
      returns_left <= 8'd0;
      beats_left <= 7'd0;
      llr_valid <= 1'b0;
      job_done <= 1'b0;
      symbol_done <= 1'b0;
      symbol_cycles <= 16'd0;
      cycles <= 16'd0;
      checksum <= 36'd0;
      zero <= 1'b0;
      ring_read_chan <= 5'd0;
      ring_read_word <= 8'd0;
      llr_chan <= 5'd0;
      llr_carrier <= 8'd0;
      llr_data <= 36'd0;
    end else begin
      job_done <= 1'b0;
      symbol_done <= 1'b0;
      cycles <= cycles + 16'd1;
      case (phase)
        IDLE: begin
          if (job_valid) begin
            if (job_zero) begin
              phase <= SEND;
            end else begin
              phase <= READ;
            end
            reads_left <= 8'd128;
            returns_left <= 8'd128;
            beats_left <= 7'd100;
            zero <= job_zero;
            checksum <= 36'd0;
            cycles <= 16'd0;
            ring_read_chan <= job_chan;
            ring_read_word <= job_start[8:1] + 8'd7;
            llr_chan <= job_chan;
          end
        end
        READ: begin
          if (ring_read_valid && ring_read_ready) begin
            reads_left <= reads_left - 8'd1;
            ring_read_word <= ring_read_word + 8'd1;
          end
          if (ring_read_data_valid) begin
            returns_left <= returns_left - 8'd1;
            checksum <= checksum ^ {4'd0, ring_read_data[63:32] ^ ring_read_data[31:0]};
          end
          if (returns_left == 8'd0) begin
            phase <= SEND;
          end
        end
        default: begin
          if (!llr_valid || llr_ready) begin
            if (beats_left != 7'd0) begin
              llr_valid <= 1'b1;
              llr_carrier <= {1'b0, beats_left};
              llr_data <= zero ? 36'd0 : checksum ^ {29'd0, beats_left};
              beats_left <= beats_left - 7'd1;
            end else begin
              llr_valid <= 1'b0;
              phase <= IDLE;
              job_done <= 1'b1;
              symbol_done <= 1'b1;
              symbol_cycles <= cycles;
            end
          end
        end
      endcase
    end
  end

endmodule
