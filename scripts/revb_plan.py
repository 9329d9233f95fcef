#!/usr/bin/env python3
"""Repair plan for revision B from revision A's layout timed on B's constraints.

    revb_plan.py PLAN_DIR [--rst FILE]

PLAN_DIR holds scripts/corner_timing.sh's logs of revision A's final layout
with revision B's constraints. Prints, per mode and corner, the endpoints
under hold and the pins over the 0.8 ns transition limit, and where they
lie. Exit 2 if a log is missing or has no figures.
"""
import re
import sys
from collections import Counter
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
TILE_UM = 500


def unit(pin):
    parts = pin.split("/")[0].split(".")
    return ".".join(parts[:2]) if len(parts) > 1 and not parts[0].startswith("_") else "unnamed cells"


def main(argv):
    plan = Path(argv[1])
    rows, places = [], {}
    for mode in MODES:
        for corner in CORNERS:
            log = plan / f"{mode}.{corner}.log"
            if not log.exists():
                print(f"revb_plan: {log} missing")
                return 2
            text = log.read_text()
            m = re.search(r"^corner_timing: mode \S+ corner \S+ setup (\S+) hold (\S+)$", text, re.M)
            n = re.search(r"^corner_timing: endpoints failing setup (\d+) hold (\d+), pins over their slew limit (\d+)$", text, re.M)
            if not m or not n:
                print(f"revb_plan: {log} has no figures")
                return 2
            slews = re.findall(r"^corner_timing: over_slew (\S+) (\S+) (\S+) ?(\S+)?$", text, re.M)
            holds = re.findall(r"^corner_timing: under_hold (\S+) (\S+) (\S+) ?(\S+)?$", text, re.M)
            worst_slew = max((float(s[1]) for s in slews), default=0.0)
            rows.append([mode, corner, m.group(1), m.group(2), n.group(2), str(len(holds)), n.group(3),
                         f"{worst_slew:.3f}" if slews else "-"])
            places[(mode, corner)] = (slews, holds)
    head = ["mode", "corner", "setup WNS (ns)", "hold WNS (ns)", "endpoints under hold", "listed",
            "pins over 0.8 ns", "worst transition (ns)"]
    out = [".. list-table:: Revision A's final layout on revision B's constraints", "   :header-rows: 1", ""]
    for row in [head] + rows:
        out.append("   * - " + row[0])
        out += ["     - " + cell for cell in row[1:]]
    out.append("")
    for (mode, corner), (slews, holds) in places.items():
        if not slews and not holds:
            continue
        if slews:
            units = Counter(unit(s[0]) for s in slews)
            tiles = Counter((int(float(s[2]) // TILE_UM), int(float(s[3]) // TILE_UM)) for s in slews if s[2] != "port")
            out.append(f"* {mode} {corner}, transition: " + ", ".join(f"{u} {c}" for u, c in units.most_common(6))
                       + f"; densest {TILE_UM} um tiles (lower-left corner, um): "
                       + ", ".join(f"({x * TILE_UM}, {y * TILE_UM}) {c}" for (x, y), c in tiles.most_common(4)))
        if holds:
            out.append(f"* {mode} {corner}, hold: " + ", ".join(f"{h[0]} {float(h[1]) * 1000:+.1f} ps at ({h[2]}, {h[3]})" for h in holds[:10])
                       + (f" and {len(holds) - 10} more" if len(holds) > 10 else ""))
    text = "\n".join(out) + "\n"
    print(text)
    if len(argv) == 4 and argv[2] == "--rst":
        Path(argv[3]).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
