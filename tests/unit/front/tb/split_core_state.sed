# The core state reaches the request and holding registers 0.3 ns after the
# response registers, as after layout. The request register gets its own
# process, and the shared process keeps the response registers.
/^ *request <= 1'b[01];$/d
s/^    if (start_request) begin$/    if (start_request_late) begin/
/^  assign start_request = /a\
\
  logic core_running_late;\
  logic refuse_late;\
  logic start_request_late;\
\
  assign #0.3 core_running_late = core_running;\
  assign refuse_late = transfer & ~core_running_late;\
  assign start_request_late = active & transfer & core_running_late & handshake_idle;\
\
  always_ff @(posedge pclk or negedge presetn) begin\
    if (!presetn) begin\
      request <= 1'b0;\
    end else if (refuse_late || complete) begin\
      request <= 1'b0;\
    end else if (start_request_late) begin\
      request <= 1'b1;\
    end\
  end
