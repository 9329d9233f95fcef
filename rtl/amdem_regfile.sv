// Core side of the APB handshake with the control registers and event counters.
module amdem_regfile #(
    parameter int CHANNELS = 24
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        request,            // from the pclk domain
    input  logic [9:0]  hold_address,       // word address, held by the APB slave
    input  logic [31:0] hold_write_data,
    input  logic        hold_write,
    output logic        acknowledge,
    output logic [31:0] response_data,
    output logic        response_error,
    output logic [2:0]  iterations,
    output logic [7:0]  blank_mult,
    output logic [4:0]  z_shift,
    output logic [4:0]  llr_shift,
    output logic [11:0] group_shift,
    output logic [9:0]  deadline,
    input  logic        fifo_overflow,
    input  logic        tag_drop,
    input  logic        short_symbol,
    input  logic        dropped_symbol,
    input  logic        cut_symbol,
    input  logic        symbol_done,
    input  logic        blanked_sample,
    input  logic        ring_wait,
    input  logic [15:0] symbol_cycles
);

  // WORD ADDRESSES
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_ITERATIONS = 10'h002;
  localparam logic [9:0] ADDRESS_BLANK_MULT = 10'h003;
  localparam logic [9:0] ADDRESS_Z_SHIFT = 10'h004;
  localparam logic [9:0] ADDRESS_LLR_SHIFT = 10'h005;
  localparam logic [9:0] ADDRESS_GROUP_SHIFT = 10'h006;
  localparam logic [9:0] ADDRESS_DEADLINE = 10'h007;
  localparam logic [9:0] ADDRESS_COUNTER_FIRST = 10'h010;
  localparam logic [9:0] ADDRESS_SYMBOL_CYCLES = 10'h018;

  localparam int COUNTERS = 8;

  // IDENTIFIER
  // Bits 15:8 are the metal revision, 1 in the base layers.
  logic [7:0]  metal_revision;
  logic [31:0] identifier;

  amdem_metal_revision u_metal_revision (.revision(metal_revision));

  assign identifier = {16'h414D, metal_revision, 8'(CHANNELS)};

  // REQUEST SYNCHRONIZER
  logic request_sync;

  amdem_sync2 u_request_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(request),
      .q(request_sync)
  );

  // RELEASE FILTER
  // With pclk stopped the APB slave can raise a request before it has seen
  // rst_n, and drop it later. A request that is already high when the core
  // leaves reset is therefore acknowledged with an error and not performed.
  // The synchronizer shows a sample taken after the release from the second
  // edge on, which is when its low output starts to count.
  logic [1:0] release_stage;
  logic       request_seen_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= 2'b00;
      request_seen_low <= 1'b0;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
      if (release_stage[1] && !request_sync) begin
        request_seen_low <= 1'b1;
      end
    end
  end

  // HANDSHAKE
  logic access;
  logic perform;

  assign access = request_sync & ~acknowledge;
  assign perform = access & request_seen_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // ADDRESS DECODE
  logic       counter_address;
  logic [2:0] counter_index;
  logic       address_known;
  logic       register_write;

  assign counter_address = hold_address[9:3] == ADDRESS_COUNTER_FIRST[9:3];
  assign counter_index = hold_address[2:0];

  always_comb begin
    case (hold_address)
      ADDRESS_ID,
      ADDRESS_ITERATIONS,
      ADDRESS_BLANK_MULT,
      ADDRESS_Z_SHIFT,
      ADDRESS_LLR_SHIFT,
      ADDRESS_GROUP_SHIFT,
      ADDRESS_DEADLINE,
      ADDRESS_SYMBOL_CYCLES: address_known = 1'b1;
      default: address_known = counter_address;
    endcase
  end

  assign register_write = perform & hold_write;

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iterations <= 3'd6;
      blank_mult <= 8'd32;
      z_shift <= 5'd8;
      llr_shift <= 5'd12;
      group_shift <= 12'd0;
      deadline <= 10'd863;
    end else if (register_write) begin
      case (hold_address)
        ADDRESS_ITERATIONS: iterations <= (hold_write_data[2:0] == 3'd7) ? 3'd6 : hold_write_data[2:0];
        ADDRESS_BLANK_MULT: blank_mult <= hold_write_data[7:0];
        ADDRESS_Z_SHIFT: z_shift <= hold_write_data[4:0];
        ADDRESS_LLR_SHIFT: llr_shift <= hold_write_data[4:0];
        ADDRESS_GROUP_SHIFT: group_shift <= hold_write_data[11:0];
        ADDRESS_DEADLINE: deadline <= hold_write_data[9:0];
        default: ;
      endcase
    end
  end

  // EVENT COUNTERS
  // A write in the cycle of an event clears the counter and loses the event.
  logic [COUNTERS-1:0] event_pulse;
  logic [15:0]         counter [COUNTERS];

  assign event_pulse = {ring_wait, blanked_sample, symbol_done, cut_symbol, dropped_symbol, short_symbol, tag_drop, fifo_overflow};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < COUNTERS; k++) begin
        counter[k] <= 16'd0;
      end
    end else begin
      for (int k = 0; k < COUNTERS; k++) begin
        if (register_write && counter_address && counter_index == 3'(k)) begin
          counter[k] <= 16'd0;
        end else if (event_pulse[k] && counter[k] != 16'hFFFF) begin
          counter[k] <= counter[k] + 16'd1;
        end
      end
    end
  end

  // READ RESPONSE
  // The response is held with the acknowledge, so the APB slave samples it
  // after the acknowledge has passed its synchronizer.
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (hold_address)
      ADDRESS_ID: read_value = identifier;
      ADDRESS_ITERATIONS: read_value[2:0] = iterations;
      ADDRESS_BLANK_MULT: read_value[7:0] = blank_mult;
      ADDRESS_Z_SHIFT: read_value[4:0] = z_shift;
      ADDRESS_LLR_SHIFT: read_value[4:0] = llr_shift;
      ADDRESS_GROUP_SHIFT: read_value[11:0] = group_shift;
      ADDRESS_DEADLINE: read_value[9:0] = deadline;
      ADDRESS_SYMBOL_CYCLES: read_value[15:0] = symbol_cycles;
      default: begin
        if (counter_address) begin
          read_value[15:0] = counter[counter_index];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      response_data <= (hold_write || !request_seen_low) ? 32'd0 : read_value;
      response_error <= ~address_known | ~request_seen_low;
    end
  end

endmodule
