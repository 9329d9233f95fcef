"""Reads the report of the strict antenna check (scripts/antenna_strict.sh).

Every item of the report is a gate shape over one of the kit's antenna
limits. Each shape of a cumulative metal rule (Ant.b) carries its ratio;
shapes with the same ratio are taken as one net and listed once, with the
first metal on which they go over the limit and the highest ratio. A ratio
up to 1.1 times the limit is listed as standing and does not fail the
check; any other item fails it, and so does a report that cannot be read
or an item whose ratio cannot be found.

Usage: antenna_report.py REPORT.lyrdb
"""
import re
import sys
import xml.etree.ElementTree as ET

STANDING = 1.1
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def fail(message):
    print(f"antenna_report: FAIL {message}")
    sys.exit(1)


def centre(polygon):
    points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", polygon)
    if not points:
        return None
    xs = [float(x) for x, _ in points]
    ys = [float(y) for _, y in points]
    return (sum(xs) / len(xs), sum(ys) / len(ys))


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    try:
        root = ET.parse(sys.argv[1]).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"report not read: {error}")
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        text = category.findtext("description") or ""
        found = re.search(r"(?:=|:)\s*(\d+(?:\.\d+)?)\.?\s*$", text)
        if name and name.startswith("Ant.") and found:
            limits[name] = float(found.group(1))
    for layer in LAYERS:
        if f"Ant.b_{layer}" not in limits:
            fail(f"the report has no rule Ant.b_{layer} with a limit")
    items = root.find("items")
    if items is None:
        fail("the report has no list of items")
    shapes = {}
    others = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((v for v in values if v.startswith("polygon:")), None)
        if not category.startswith("Ant.b_"):
            others.append((category, polygon))
            continue
        layer = category[len("Ant.b_"):]
        if layer not in SUMS or polygon is None:
            fail(f"item of {category} not understood: {values[:2]}")
        ratio = None
        for value in values:
            found = re.match(r"\[#" + SUMS[layer] + r"\] float: ([-\d.e+]+)$", value)
            if found:
                ratio = float(found.group(1))
        if ratio is None:
            fail(f"item of {category} at {polygon} carries no {SUMS[layer]}")
        limit = limits[category]
        if ratio < limit:
            fail(f"item of {category} at {polygon} has ratio {ratio:.1f}, under its limit {limit:.0f}")
        record = shapes.setdefault(polygon, {"first": layer, "ratio": ratio, "limit": limit})
        if LAYERS.index(layer) < LAYERS.index(record["first"]):
            record["first"] = layer
        record["ratio"] = max(record["ratio"], ratio)
    nets = {}
    for polygon, record in shapes.items():
        key = (round(record["ratio"], 6), record["first"])
        net = nets.setdefault(key, {"gates": 0, "at": centre(polygon), "limit": record["limit"]})
        net["gates"] += 1
    failing = 0
    standing = 0
    for (ratio, first), net in sorted(nets.items(), key=lambda entry: -entry[0][0]):
        over = ratio > STANDING * net["limit"]
        failing += over
        standing += not over
        x, y = net["at"] if net["at"] else (float("nan"), float("nan"))
        verdict = "FAIL" if over else "standing"
        print(f"{verdict} ratio {ratio:.1f} against {net['limit']:.0f} from {first}, "
              f"{net['gates']} gate shapes, first at ({x:.2f}, {y:.2f}) um")
    for category, polygon in others:
        print(f"FAIL {category} at {polygon}")
    print(f"antenna_report: {len(shapes)} gate shapes over a cumulative metal limit in {len(nets)} nets, "
          f"{failing} over {STANDING:.1f} times the limit, {standing} within it; {len(others)} items of other rules")
    if failing or others:
        fail(f"{failing + len(others)} antenna faults")
    print("antenna_report: PASS")


if __name__ == "__main__":
    main()
