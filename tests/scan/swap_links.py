import re
import sys

netlist_path, order_path, chain, out_path = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]

# TWO FLOPS OF THE CHAIN
flops = []
with open(order_path) as order:
    for line in order:
        number, name = line.split(maxsplit=1)
        if number == chain:
            flops.append(name.strip().replace("\\", ""))
first, second = flops[100], flops[200]

# SWAP THEIR SCAN INPUTS
text = open(netlist_path).read()
scan_inputs = {}
for name in (first, second):
    pattern = re.compile(r"(\\" + re.escape(name) + r" \s*\((?:[^;]*?)\.SCD\()([^)]*)\)", re.S)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"flop {name} not found")
    scan_inputs[name] = (pattern, match.group(2))
for name, other in ((first, second), (second, first)):
    pattern = scan_inputs[name][0]
    net = scan_inputs[other][1]
    text = pattern.sub(lambda match: match.group(1) + net + ")", text, count=1)
open(out_path, "w").write(text)
print(f"chain {chain}: scan inputs of {first} and {second} exchanged")
