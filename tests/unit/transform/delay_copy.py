#!/usr/bin/env python3
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Two more register stages in front of the bank write give a 9-cycle turnaround.
edits = [
    ("localparam int WRITE_STAGE = 7;", "localparam int WRITE_STAGE = 9;"),
    ("  assign bank0_write_data = write_data0;\n  assign bank1_write_data = write_data1;\n",
     "  logic [31:0] delayed_data0 [2];\n"
     "  logic [31:0] delayed_data1 [2];\n\n"
     "  always_ff @(posedge gated_clk) begin\n"
     "    delayed_data0[0] <= write_data0;\n"
     "    delayed_data1[0] <= write_data1;\n"
     "    delayed_data0[1] <= delayed_data0[0];\n"
     "    delayed_data1[1] <= delayed_data1[0];\n"
     "  end\n\n"
     "  assign bank0_write_data = delayed_data0[1];\n"
     "  assign bank1_write_data = delayed_data1[1];\n"),
]

for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"delay_copy: cannot find the line to change: {old.splitlines()[0]}")
    text = text.replace(old, new)

open(target, "w").write(text)
