// Bank turnaround check at the macro pins of both transform banks.
module tb_turnaround_monitor #(
    parameter int LIMIT = 8
) (
    input logic       clk,
    input logic       transform_writing,   // the write requests of this cycle are butterfly results
    input logic       bank0_read,
    input logic [7:0] bank0_read_address,
    input logic       bank0_write,
    input logic [7:0] bank0_write_address,
    input logic       bank1_read,
    input logic [7:0] bank1_read_address,
    input logic       bank1_write,
    input logic [7:0] bank1_write_address
);

  longint edge_count = 0;
  longint last_read [2][256];
  logic   butterfly_write = 1'b0;
  int     worst = 0;
  int     checked = 0;

  initial begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int address = 0; address < 256; address++) begin
        last_read[bank][address] = -1000;
      end
    end
  end

  task automatic check(input int bank, input logic [7:0] address);
    longint distance;
    distance = edge_count - last_read[bank][address];
    checked++;
    if (distance > worst) begin
      worst = int'(distance);
    end
    if (distance > LIMIT) begin
      $display("TURNAROUND FAIL: bank%0d word %0d written %0d cycles after its operand read (limit %0d)", bank, address, distance, LIMIT);
      $fatal(1, "bank turnaround over the limit");
    end
  endtask

  // The pin registers seen at an edge are the values the macro is clocked with.
  always @(posedge clk) begin
    edge_count++;
    if (butterfly_write && bank0_write) begin
      check(0, bank0_write_address);
    end
    if (butterfly_write && bank1_write) begin
      check(1, bank1_write_address);
    end
    if (bank0_read) begin
      last_read[0][bank0_read_address] = edge_count;
    end
    if (bank1_read) begin
      last_read[1][bank1_read_address] = edge_count;
    end
    butterfly_write = transform_writing;
  end

endmodule
