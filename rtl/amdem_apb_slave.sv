// APB3 slave in pclk that hands each access to the core by request and acknowledge.
module amdem_apb_slave (
    input  logic        pclk,
    input  logic        presetn,            // synchronized APB reset
    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    input  logic        core_rst_n,         // synchronized core reset, from the clk domain
    output logic        request,
    output logic [9:0]  hold_address,
    output logic [31:0] hold_write_data,
    output logic        hold_write,
    input  logic        acknowledge,        // from the clk domain
    input  logic [31:0] response_data,
    input  logic        response_error
);

  // CROSSINGS
  // The core reset state is sampled as data and not cleared by either reset,
  // so both of its edges reach every pclk register through the two flops
  // with one value, and an APB reset alone does not hide a core reset.
  logic acknowledge_sync;
  logic core_running;

  amdem_sync2 u_acknowledge_sync (
      .clk(pclk),
      .rst_n(presetn),
      .d(acknowledge),
      .q(acknowledge_sync)
  );

  amdem_sync2 u_core_state_sync (
      .clk(pclk),
      .rst_n(1'b1),
      .d(core_rst_n),
      .q(core_running)
  );

  // TRANSFER STATE
  logic active;
  logic transfer;
  logic handshake_idle;
  logic start_request;
  logic refuse;
  logic complete;

  assign transfer = apb_psel & ~apb_pready;
  assign handshake_idle = ~request & ~acknowledge_sync;
  assign refuse = transfer & ~core_running;
  assign complete = request & acknowledge_sync;
  assign start_request = active & transfer & core_running & handshake_idle;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  // REQUEST AND RESPONSE
  // A transfer during core reset ends in its first access cycle with an
  // error, and a request still waiting then is withdrawn.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (refuse) begin
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= 32'd0;
      end else if (complete) begin
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= response_error;
        apb_prdata <= response_data;
      end else if (start_request) begin
        request <= 1'b1;
      end
    end
  end

  // HOLDING REGISTERS
  // No reset, and loaded only while request and acknowledge are both low, so
  // a request that the core has already seen keeps its own address and data
  // through an APB reset.
  always_ff @(posedge pclk) begin
    if (start_request) begin
      hold_address <= apb_paddr[11:2];
      hold_write_data <= apb_pwdata;
      hold_write <= apb_pwrite;
    end
  end

endmodule
