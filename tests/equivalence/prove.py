#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

# The kit's SRAM models give the macros their ports. They stay black boxes.
SRAM_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
               "RM_IHPSG13_1P_2048x64_c2_bm_bist.v", "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
               "RM_IHPSG13_1P_64x64_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
               "RM_IHPSG13_2P_256x32_c2_bm_bist.v"]
SRAM_MODULES = ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
                "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
                "RM_IHPSG13_2P_256x32_c2_bm_bist", "SRAM_1P_behavioral_bm_bist", "SRAM_2P_behavioral_bm_bist"]
CLOCK_GATE_CELL = os.path.join(ROOT, "tests", "unit", "pass", "tb", "sg13g2_slgcp_1.sv")
TIE_CELLS = os.path.join(ROOT, "tests", "equivalence", "sg13g2_tie_cells.sv")


def fail(message):
    print("FAIL: " + message)
    sys.exit(1)


# MUTATED COPY
def apply_edit(text, edit):
    """Each replacement must match exactly as often as the case says, or the case is stale."""
    for old, new, count in edit:
        found = text.count(old)
        if found != count:
            fail("edit expected %d match(es) of %r, found %d" % (count, old, found))
        text = text.replace(old, new)
    return text


def edits_of(section):
    return [(item["old"], item["new"], item.get("count", 1)) for item in section["replace"]]


# DESIGN PREPARATION
def design_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    return [os.path.join(ROOT, path) for path in design["files"]]


def prepare(work, side, files, case):
    sram = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    for name in SRAM_MODELS:
        if not os.path.isfile(os.path.join(sram, name)):
            fail("kit SRAM model %s not found (PDK_ROOT)" % name)
    libraries = " ".join("-v %s" % os.path.join(sram, name) for name in SRAM_MODELS)
    boxes = " ".join("--blackboxed-module %s" % name for name in SRAM_MODULES + case["cut"])
    script = [
        "read_slang %s -v %s -v %s --ignore-timing --top %s %s %s" % (libraries, CLOCK_GATE_CELL, TIE_CELLS, case["top"], boxes,
                                                               " ".join(files)),
        "hierarchy -top %s" % case["top"],
        "proc",
        "flatten",
        "memory -nomap -nordff",
        "memory_map",
        "opt_clean",
        # every register is compared, and every cut instance becomes ports
        "expose -dff",
        "expose -evert c:*",
        "opt_clean",
        "rename %s %s" % (case["top"], side),
        "write_rtlil %s.il" % side,
        "write_json %s.json" % side,
    ]
    with open(os.path.join(work, side + ".ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", side + ".log", side + ".ys"], cwd=work,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail("yosys failed on the %s copy, see %s" % (side, os.path.join(work, side + ".log")))
    with open(os.path.join(work, side + ".json")) as handle:
        module = json.load(handle)["modules"][side]
    cells = [c["type"] for c in module["cells"].values() if not c["type"].startswith("$")]
    if cells:
        fail("instances left after the cut: %s" % sorted(set(cells)))
    port_bits = set(b for port in module["ports"].values() for b in port["bits"])
    for name, cell in module["cells"].items():
        if "Q" in cell["connections"] and not set(cell["connections"]["Q"]) <= port_bits:
            fail("register %s of the %s copy is not compared" % (name, side))
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


# HARNESS
def wire(side, name):
    return side + "_" + re.sub(r"[^A-Za-z0-9]", "_", name)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def expand(text, ports):
    """{gold:NAME} and {gate:NAME} name a port's wire. {any:gold:NAME[*]} ORs every bit."""
    def replace(match):
        parts = match.group(1).split(":")
        if parts[0] == "any":
            side, name = parts[1], parts[2]
            if not name.endswith("[*]") or name[:-3] not in ports:
                fail("unknown port in %r" % match.group(0))
            return "(|%s)" % wire(side, name[:-3])
        side, name = parts
        base = re.sub(r"\[\d+\]$", "", name)
        if base not in ports:
            fail("unknown port in %r" % match.group(0))
        bit = re.search(r"\[(\d+)\]$", name)
        return wire(side, base) + ("[%s]" % bit.group(1) if bit else "")
    return re.sub(r"\{([^{}]+)\}", replace, text)


def harness(case, ports):
    inputs = [(n, w) for n, (d, w) in ports.items() if d == "input"]
    outputs = [(n, w) for n, (d, w) in ports.items() if d == "output"]
    lines = ["module harness (", "    input logic clk,"]
    lines += ["    input logic [%d:0] %s," % (w - 1, wire("in", n)) for n, w in inputs if n != case["clock"]]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    for side in ("gold", "gate"):
        for name, width in outputs:
            lines.append("  logic [%d:0] %s;" % (width - 1, wire(side, name)))
    for side in ("gold", "gate"):
        lines.append("  %s u_%s (" % (side, side))
        connections = []
        for name, width in inputs:
            source = "clk" if name == case["clock"] else wire("in", name)
            connections.append("      .%s(%s)" % (escaped(name), source))
        for name, width in outputs:
            connections.append("      .%s(%s)" % (escaped(name), wire(side, name)))
        lines.append(",\n".join(connections))
        lines.append("  );")
    lines += ["", "  logic [7:0] cycle = 8'd0;", "  always_ff @(posedge clk) begin",
              "    if (cycle != 8'hFF) cycle <= cycle + 8'd1;", "  end", ""]

    # Ignored bits are the mutated register's own. They are free at the start and not compared.
    ignored = {}
    for item in case["unmatched"]:
        match = re.fullmatch(r"(.+)\[(\d+)\]", item)
        name, bit = (match.group(1), int(match.group(2))) if match and match.group(1) in ports else (item, None)
        if name not in ports:
            fail("unmatched register %s is not a port after preparation" % item)
        ignored.setdefault(name, []).append(bit)
    relaxed = {item["port"]: item["unless"] for item in case.get("relaxed", [])}
    for name in relaxed:
        if name not in ports:
            fail("relaxed port %s is not a port after preparation" % name)

    lines.append("  always_comb begin")
    for text in case.get("assume_inputs", []):
        lines.append("    assume (%s);" % expand(text, ports))
    for name, cycles in case.get("reset_cycles", {}).items():
        lines.append("    if (cycle < 8'd%d) assume (%s == 1'b0);" % (cycles, wire("in", name)))
    for name, width in outputs:
        mask = "{%d{1'b1}}" % width
        if name in ignored:
            bits = ignored[name]
            if None in bits:
                continue
            keep = ["1'b0" if b in bits else "1'b1" for b in range(width - 1, -1, -1)]
            mask = "{%s}" % ", ".join(keep)
        equal = "((%s ^ %s) & %s) == '0" % (wire("gold", name), wire("gate", name), mask)
        lines.append("    if (cycle == 8'd0) assume (%s);" % equal)
        if name in relaxed:
            lines.append("    assert (%s || (%s));" % (equal, expand(relaxed[name], ports)))
        else:
            lines.append("    assert (%s);" % equal)
    for text in case.get("invariants", []):
        lines.append("    assert (%s);" % expand(text, ports))
    lines += ["  end", "", "endmodule", ""]
    return "\n".join(lines)


# PROOF
def run(case_path, variant, work):
    with open(case_path, "rb") as handle:
        case = tomllib.load(handle)
    section = case[variant]
    case["unmatched"] = section.get("unmatched", [])
    case["depth"] = section.get("depth", case.get("depth"))
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)

    files = design_files()
    target = os.path.join(ROOT, section["file"])
    if target not in files:
        fail("%s is not a design file" % section["file"])
    with open(target) as handle:
        mutated = apply_edit(handle.read(), edits_of(section))
    copy = os.path.join(work, "mutated", os.path.basename(target))
    os.makedirs(os.path.dirname(copy))
    with open(copy, "w") as handle:
        handle.write(mutated)

    gold_ports = prepare(work, "gold", files, case)
    gate_ports = prepare(work, "gate", [copy if f == target else f for f in files], case)
    if gold_ports != gate_ports:
        fail("the two copies differ in their ports: %s" % sorted(set(gold_ports.items()) ^ set(gate_ports.items())))
    with open(os.path.join(work, "harness.sv"), "w") as handle:
        handle.write(harness(case, gold_ports))

    if case.get("method") == "correspondence":
        correspondence(work, case, os.path.basename(case_path), variant)
        return

    depth = case["depth"]
    engine = case.get("engine", "smtbmc z3")
    options = ["[options]", "mode prove", "depth %d" % depth]
    if engine.startswith("abc"):
        options.append("aigsmt z3")
    sby = options + ["", "[engines]", engine, "",
           "[script]", "read_rtlil gold.il", "read_rtlil gate.il", "read_slang harness.sv --top harness",
           "prep -top harness", "", "[files]", os.path.join(work, "gold.il"), os.path.join(work, "gate.il"),
           os.path.join(work, "harness.sv"), ""]
    with open(os.path.join(work, "proof.sby"), "w") as handle:
        handle.write("\n".join(sby))
    result = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, capture_output=True, text=True)
    with open(os.path.join(work, "sby.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    status = re.findall(r"DONE \((\w+), rc=(\d+)\)", result.stdout)
    summary = [line for line in result.stdout.splitlines() if "summary:" in line or "engine_0" in line and
               ("Status" in line or "failed" in line or "Assert" in line)]
    if not status:
        fail("sby gave no result, see %s" % os.path.join(work, "sby.log"))
    verdict = status[-1][0]
    for line in summary[-6:]:
        print("  " + line.split("] ", 1)[-1])
    if verdict != "PASS":
        fail("%s %s: proof not complete (%s), see %s" % (os.path.basename(case_path), variant, verdict,
                                                         os.path.join(work, "sby.log")))
    print("PASS: %s %s: the copies agree at every compared port, k-induction at depth %d"
          % (os.path.basename(case_path), variant, depth))


# A change inside combinational logic leaves every register pair equal in
# every state, which ABC's register correspondence proves by induction.
def correspondence(work, case, name, variant):
    script = ["read_rtlil gold.il", "read_rtlil gate.il", "miter -equiv -flatten gold gate miter",
              "hierarchy -top miter", "async2sync", "dffunmap", "techmap", "opt_clean", "setundef -zero -init",
              "aigmap", "write_aiger -zinit miter.aig"]
    with open(os.path.join(work, "miter.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", "miter.log", "miter.ys"], cwd=work,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail("yosys failed on the miter, see %s" % os.path.join(work, "miter.log"))
    result = subprocess.run(["yosys-abc", "-c", "read_aiger miter.aig; strash; print_stats; dprove -v"], cwd=work,
                            capture_output=True, text=True, timeout=case.get("timeout", 1800))
    with open(os.path.join(work, "abc.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if "Latch-corr" in line or "Networks are" in line or "i/o =" in line:
            print("  " + re.sub(r"\x1b\[[0-9;]*m", "", line).strip())
    if "Networks are equivalent" not in result.stdout:
        fail("%s %s: proof not complete, see %s" % (name, variant, os.path.join(work, "abc.log")))
    print("PASS: %s %s: the copies agree at every compared port, ABC register correspondence" % (name, variant))


def main():
    parser = argparse.ArgumentParser(description="proves a mutated copy of the RTL equal to the RTL")
    parser.add_argument("case", help="case file, tests/equivalence/NAME.toml")
    parser.add_argument("--variant", default="mutant", help="mutant (must prove) or bad (must not)")
    parser.add_argument("--work", required=True, help="work folder, emptied first")
    args = parser.parse_args()
    run(args.case, args.variant, os.path.abspath(args.work))


if __name__ == "__main__":
    main()
