#!/usr/bin/env python3
"""Flow against sign-off: setup, hold and worst slew per mode and corner.

    correlation.py FLOW_TIMING_DIR SIGNOFF_DIR [--rst FILE]

FLOW_TIMING_DIR holds the flow's last figures (scripts/corner_timing.sh: one
log per mode and corner). SIGNOFF_DIR is a sign-off run's output folder: its
report.json gives the slacks, timing/MODE/CORNER/max_slew.rpt the pin with
the least slew margin. The flow's figure must lie within 30 ps of slack and
2% of slew of sign-off's. Exit 1 if any lies outside; exit 2 if a figure is
missing or a line can't be read, which is never taken as agreement.
"""
import json
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SLACK_NS = 0.030
SLEW_SHARE = 0.02


class Unread(Exception):
    pass


def slew_row(text, source):
    """The first row of a maximum-slew table: pin, limit, slew, slack."""
    lines = text.splitlines()
    for i, line in enumerate(lines):
        if line.strip() == "max slew":
            for row in lines[i + 1:i + 8]:
                m = re.match(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)", row.strip())
                if m:
                    return m.group(1), float(m.group(2)), float(m.group(3)), float(m.group(4))
            raise Unread(f"{source}: maximum-slew table has no row")
    raise Unread(f"{source}: no maximum-slew table")


def flow_figures(log):
    text = log.read_text()
    m = re.search(r"^corner_timing: mode (\S+) corner (\S+) setup (-?[\d.]+) hold (-?[\d.]+)$", text, re.M)
    if not m:
        raise Unread(f"{log}: no figures line")
    return float(m.group(3)), float(m.group(4)), slew_row(text, str(log))


def main(argv):
    if len(argv) not in (3, 5) or (len(argv) == 5 and argv[3] != "--rst"):
        print(__doc__)
        return 2
    flow_dir, signoff_dir = Path(argv[1]), Path(argv[2])
    rows = []
    failed = False
    try:
        report = json.loads((signoff_dir / "report.json").read_text())
        figures = report["figures"]
        for mode in MODES:
            for corner in CORNERS:
                f_setup, f_hold, f_slew = flow_figures(flow_dir / f"{mode}.{corner}.log")
                try:
                    s_setup = figures[f"setup_slack_{mode}_{corner}_ns"]
                    s_hold = figures[f"hold_slack_{mode}_{corner}_ns"]
                except KeyError as missing:
                    raise Unread(f"{signoff_dir}/report.json: no figure {missing}")
                rpt = signoff_dir / "timing" / mode / corner / "max_slew.rpt"
                if not rpt.exists():
                    raise Unread(f"{rpt}: missing")
                s_slew = slew_row(rpt.read_text(), str(rpt))
                d_setup = f_setup - s_setup
                d_hold = f_hold - s_hold
                d_slew = (f_slew[2] - s_slew[2]) / s_slew[2]
                ok = abs(d_setup) <= SLACK_NS and abs(d_hold) <= SLACK_NS and abs(d_slew) <= SLEW_SHARE
                failed |= not ok
                rows.append([mode, corner, f"{f_setup:+.3f}", f"{s_setup:+.3f}", f"{f_hold:+.3f}",
                             f"{s_hold:+.3f}", f"{f_slew[2]:.3f}", f"{s_slew[2]:.3f}",
                             f"{d_slew * 100:+.1f}%", s_slew[0] if s_slew[0] == f_slew[0] else f"{f_slew[0]} / {s_slew[0]}",
                             "within" if ok else "OUTSIDE"])
    except (Unread, OSError, ValueError, KeyError) as error:
        print(f"correlation: cannot compare: {error}")
        return 2
    head = ["mode", "corner", "setup flow", "setup sign-off", "hold flow", "hold sign-off",
            "worst slew flow", "worst slew sign-off", "slew diff", "pin (flow / sign-off)", "verdict"]
    lines = [".. list-table:: Flow's last figures against sign-off's (ns)", "   :header-rows: 1", ""]
    for row in [head] + rows:
        lines.append("   * - " + row[0])
        lines += ["     - " + cell for cell in row[1:]]
    table = "\n".join(lines) + "\n"
    print(table)
    if len(argv) == 5:
        Path(argv[4]).write_text(table)
    print(f"correlation: {'FAIL' if failed else 'PASS'} (slack within {SLACK_NS * 1000:.0f} ps, slew within {SLEW_SHARE:.0%})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
