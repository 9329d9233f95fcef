#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

# The flow's own synthesis with the hierarchy kept, so that every unit keeps
# its cells. Logic is not optimized across unit boundaries here, so the total
# is somewhat above that of the flat synthesis.
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "")
LIBERTY = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join(ROOT, "build", "cell_breakdown")
NETLIST = os.path.join(WORK, "results/ihp-sg13g2/drayton_amdem/base/1_2_yosys.v")

BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
FLOP = re.compile(r"^sg13g2_(s?df|dlh|dll)")


def stop(message):
    print("FAIL " + message)
    print("cell_breakdown: cannot run")
    sys.exit(2)


def synthesize():
    arguments = [
        "make", "-C", FLOW_HOME,
        "DESIGN_CONFIG=" + os.path.join(ROOT, "flow", "config.mk"),
        "WORK_HOME=" + WORK,
        "NUM_CORES=2",
        "SYNTH_HIERARCHICAL=1",
        "SYNTH_MINIMUM_KEEP_SIZE=0",
    ]
    os.makedirs(WORK, exist_ok=True)
    with open(os.path.join(WORK, "make.log"), "w") as log:
        for target in ("clean_synth", "synth"):
            if subprocess.run(arguments + [target], stdout=log, stderr=subprocess.STDOUT).returncode:
                stop("hierarchical synthesis failed, see %s/make.log" % WORK)


def read_areas(path):
    areas = {}
    with open(path) as liberty:
        text = liberty.read()
    for match in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([0-9.]+)', text):
        areas[match.group(1)] = float(match.group(2))
    return areas


def read_netlist(path):
    # Each module's own leaf cells and its submodule instances.
    modules = {}
    current = None
    instance = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\($")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                name = line.split()[1].split("(")[0].lstrip("\\")
                current = {"cells": {}, "children": []}
                modules[name] = current
            elif line.startswith("endmodule"):
                current = None
            elif current is not None:
                match = instance.match(line)
                if match:
                    master = match.group(1).lstrip("\\")
                    current["children"].append((master, match.group(2).lstrip("\\")))
    # Spares (spare_*) are counted apart from the unit's cells.
    for module in modules.values():
        module["spares"] = 0
        for master, name in module["children"]:
            if master in modules:
                continue
            if name.startswith("spare_"):
                module["spares"] += 1
            else:
                module["cells"][master] = module["cells"].get(master, 0) + 1
        module["children"] = [child for child in module["children"] if child[0] in modules]
    return modules


def own_counts(module, areas):
    counts = {"flops": 0, "logic": 0, "buffers": 0, "ties": 0, "macros": 0, "spares": module["spares"], "area": 0.0}
    for master, number in module["cells"].items():
        if master.startswith("RM_IHPSG13_"):
            counts["macros"] += number
            continue
        if BUFFER.match(master):
            counts["buffers"] += number
        elif TIE.match(master):
            counts["ties"] += number
        elif FLOP.match(master):
            counts["flops"] += number
            counts["area"] += number * areas.get(master, 0.0)
        else:
            counts["logic"] += number
            counts["area"] += number * areas.get(master, 0.0)
    return counts


def walk(modules, areas, name, path, depth, rows):
    counts = own_counts(modules[name], areas)
    row = {"path": path, "depth": depth, "own": dict(counts), "total": dict(counts)}
    rows.append(row)
    for master, instance in modules[name]["children"]:
        child = walk(modules, areas, master, path + "." + instance if path else instance, depth + 1, rows)
        for key in row["total"]:
            row["total"][key] += child["total"][key]
    return row


def main():
    parser = argparse.ArgumentParser(description="Cells per unit of drayton_amdem")
    parser.add_argument("--netlist", help="hierarchical netlist, synthesized afresh if left out")
    parser.add_argument("--top", default="drayton_amdem")
    options = parser.parse_args()

    if not os.path.isfile(LIBERTY):
        stop("Liberty file %s not found" % LIBERTY)
    netlist = options.netlist
    if netlist is None:
        synthesize()
        netlist = NETLIST
    if not os.path.isfile(netlist):
        stop("netlist %s not found" % netlist)

    areas = read_areas(LIBERTY)
    modules = read_netlist(netlist)
    if options.top not in modules:
        stop("module %s not in %s" % (options.top, netlist))

    rows = []
    top = walk(modules, areas, options.top, "", 0, rows)
    top["path"] = options.top

    # Counted as in the flat synthesis: no buffers, no ties
    print("%-52s %7s %7s %7s %11s   %7s %7s" % ("instance", "flops", "logic", "cells", "area um2",
                                               "own", "buffers"))
    for row in rows:
        total = row["total"]
        own = row["own"]
        cells = total["flops"] + total["logic"]
        print("%-52s %7d %7d %7d %11.0f   %7d %7d" % ("  " * row["depth"] + row["path"].split(".")[-1],
                                                     total["flops"], total["logic"], cells, total["area"],
                                                     own["flops"] + own["logic"], total["buffers"]))
    total = top["total"]
    print("total without buffers, ties and spares %d (flops %d, logic %d), buffers %d, ties %d, macros %d, spares %d"
          % (total["flops"] + total["logic"], total["flops"], total["logic"], total["buffers"],
             total["ties"], total["macros"], total["spares"]))


if __name__ == "__main__":
    main()
