#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    print("FAIL no klayout module in %s" % sys.executable)
    print("mask_compare: cannot run")
    sys.exit(2)

USAGE = """mask_compare.py [--threads N] [--report FILE] BASE.gds FIX.gds
       mask_compare.py --add-box LAYER/DATATYPE BASE.gds COPY.gds"""

TECH = "ihp-sg13g2/libs.tech/klayout/tech"

# Recognition and marker layers of the kit that never become a mask. The
# kit's files do not mark them as such, so they are named here.
MARKERS = ("DigiBnd", "DigiSub", "SRAM", "Recog", "NoRCX", "NoDRC", "NoMetFiller")

LAYOUTS = []
STORE = None


def stop(message):
    print("FAIL " + message)
    print("mask_compare: cannot run")
    sys.exit(2)


# LAYER CLASSES
# metal: every GDS layer that the kit's stream map gives to a routing layer
#   or via (rows with NET or VIA), Metal1 to TopMetal2, in every datatype
#   (pin, text, filler, nofill, slit and so on)
# mark: the other layers of the stream map (TEXT, prBoundary) and MARKERS
# base: every other layer in the kit's layer properties, the masks below
#   Metal1 and the few non-routing masks above it (Passiv, MIM)
# unknown: a layer that the kit does not name, which fails like a base layer
#   when it differs
def read_kit():
    tech = os.path.join(os.environ.get("PDK_ROOT", ""), TECH)
    map_path = os.path.join(tech, "sg13g2.map")
    properties_path = os.path.join(tech, "sg13g2.lyp")
    for path in (map_path, properties_path):
        if not os.path.isfile(path):
            stop("kit file %s not found (PDK_ROOT is %r)" % (path, os.environ.get("PDK_ROOT")))

    names = {}
    layer_names = {}
    for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        name = (entry.findtext("name") or "").strip()
        if not match or not name:
            continue
        layer, datatype = int(match.group(1)), int(match.group(2))
        names[(layer, datatype)] = name
        layer_name = name.split(".")[0]
        if layer_names.setdefault(layer, layer_name) != layer_name:
            stop("%s names GDS layer %d both %s and %s" % (properties_path, layer, layer_names[layer], layer_name))

    routing = set()
    others = set()
    for line in open(map_path):
        fields = line.split()
        if line.startswith("#") or len(fields) != 4 or not fields[2].isdigit():
            continue
        if {"NET", "VIA"} & set(fields[1].split(",")):
            routing.add(int(fields[2]))
        else:
            others.add(int(fields[2]))
    if not routing:
        stop("%s gives no routing layer" % map_path)

    classes = {}
    for layer in routing:
        classes[layer] = "metal"
    for layer in others - routing:
        classes[layer] = "mark"
    found = set()
    for layer, layer_name in layer_names.items():
        if layer_name in MARKERS:
            classes.setdefault(layer, "mark")
            found.add(layer_name)
        classes.setdefault(layer, "base")
    if found != set(MARKERS):
        stop("%s lacks the marker layers %s" % (properties_path, ", ".join(sorted(set(MARKERS) - found))))
    return classes, names, layer_names


def read_layout(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        stop("layout %s not found or not readable" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop("cannot read %s: %s" % (path, str(error).splitlines()[0]))
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        stop("%s has %d top cells: %s" % (path, len(tops), " ".join(tops[:5])))
    return layout


# Texts become 1 dbu squares that carry their string, and only squares
# with equal strings cancel, so a moved or renamed label counts. A Region
# XOR alone drops texts, and a flat walk takes minutes on the 31 million
# labels of the SRAM bit cells.
def text_squares(layout, index, store):
    texts = db.Texts(layout.top_cell().begin_shapes_rec(index), store)
    return texts.polygons(1, "text")


# Each worker is a forked process that sees LAYOUTS as read by the parent.
# The deep XOR of KLayout 0.30 runs on one core whatever the store's thread
# count, so layers are spread over processes instead. A worker keeps its
# store from layer to layer because the store's first copy of the hierarchy
# (a million instances) costs more than most layers' XOR.
def start_worker():
    global STORE
    STORE = db.DeepShapeStore()


def compare_layer(key):
    start = time.time()
    store = STORE
    regions = []
    texts = []
    for layout in LAYOUTS:
        index = layout.find_layer(*key)
        if index is None:
            regions.append(db.Region())
            texts.append(db.Region())
            continue
        regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        texts.append(text_squares(layout, index, store))

    # The deep XOR leaves its result cut at cell edges in ways that depend on
    # the order of the inputs, so it is merged flat before counting.
    difference = (regions[0] ^ regions[1]).flatten().merged()
    same = db.Region.SamePropertiesConstraint
    moved_texts = texts[0].not_(texts[1], same).count() + texts[1].not_(texts[0], same).count()
    dbu = LAYOUTS[0].dbu
    polygons = difference.count()

    return {
        "key": key,
        "polygons": polygons,
        "area": difference.area() * dbu * dbu,
        "extent": difference.bbox().to_dtype(dbu) if polygons else None,
        "texts": moved_texts,
        "seconds": time.time() - start,
    }


def add_box(spec, base_path, copy_path):
    match = re.fullmatch(r"(\d+)/(\d+)", spec)
    if not match:
        stop("--add-box wants LAYER/DATATYPE, not %r" % spec)
    layout = read_layout(base_path)
    top = layout.top_cell()

    # A 2 um square 10 um beyond the right edge cannot merge into existing
    # shapes, so the copy differs from its base on this layer alone.
    extent = top.dbbox()
    box = db.DBox(extent.right + 10, extent.bottom + 10, extent.right + 12, extent.bottom + 12)
    index = layout.layer(int(match.group(1)), int(match.group(2)))
    top.shapes(index).insert(box)
    try:
        layout.write(copy_path)
    except RuntimeError as error:
        stop("cannot write %s: %s" % (copy_path, str(error).splitlines()[0]))
    print("%s: %s with a box %s on %s" % (copy_path, base_path, box, spec))


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("base")
    parser.add_argument("fix")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report")
    parser.add_argument("--add-box", metavar="LAYER/DATATYPE")
    arguments = parser.parse_args()
    if arguments.add_box:
        add_box(arguments.add_box, arguments.base, arguments.fix)
        return 0
    if arguments.threads < 1:
        stop("--threads must be at least 1")

    start = time.time()
    classes, names, layer_names = read_kit()

    # LAYOUTS
    for path in (arguments.base, arguments.fix):
        LAYOUTS.append(read_layout(path))
    base, fix = LAYOUTS
    tops = [layout.top_cell().name for layout in LAYOUTS]
    if tops[0] != tops[1]:
        stop("top cells differ: %s in %s, %s in %s" % (tops[0], arguments.base, tops[1], arguments.fix))
    if abs(base.dbu - fix.dbu) > 1e-9:
        stop("database units differ: %g and %g um" % (base.dbu, fix.dbu))
    read_seconds = time.time() - start

    # XOR PER LAYER AND DATATYPE
    keys = set()
    weights = collections.Counter()
    for layout in LAYOUTS:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
            weights[(info.layer, info.datatype)] += sum(cell.shapes(index).size() for cell in layout.each_cell())
    if not keys:
        stop("neither layout holds a layer")
    order = sorted(keys, key=lambda key: -weights[key])
    processes = min(arguments.threads, len(order))
    results = {}
    compare_start = time.time()
    # A worker killed by the kernel breaks the pool, which then raises here
    # rather than waiting for a result that never comes.
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(processes, mp_context=context, initializer=start_worker) as pool:
        for result in pool.map(compare_layer, order):
            results[result["key"]] = result
    compare_seconds = time.time() - compare_start

    # REPORT
    rows = [("layer", "name", "class", "result", "polygons", "area um2", "texts", "extent um", "s")]
    changed = {}
    failing = []
    unknown_equal = []
    for key in sorted(results):
        result = results[key]
        layer_class = classes.get(key[0], "unknown")
        if key in names:
            name = names[key]
        elif key[0] in layer_names:
            name = layer_names[key[0]] + ".?"
        else:
            name = "-"
        differs = result["polygons"] > 0 or result["texts"] > 0
        if differs:
            mask = layer_names.get(key[0], "%d/%d" % key)
            changed.setdefault((layer_class, mask), []).append("%d/%d" % key)
            if layer_class == "base":
                failing.append("%s (%d/%d)" % (name, key[0], key[1]))
            elif layer_class == "unknown":
                failing.append("%d/%d (not named by the kit)" % key)
        elif layer_class == "unknown":
            unknown_equal.append("%d/%d" % key)
        extent = result["extent"]
        rows.append((
            "%d/%d" % key,
            name,
            layer_class,
            "differs" if differs else "equal",
            str(result["polygons"]),
            "%.3f" % result["area"],
            str(result["texts"]),
            "%.2f,%.2f %.2f,%.2f" % (extent.left, extent.bottom, extent.right, extent.top) if extent else "",
            "%.0f" % result["seconds"],
        ))

    lines = [
        "Mask comparison",
        "===============",
        "",
        "| base: %s (top cell %s, %d bytes)" % (arguments.base, tops[0], os.path.getsize(arguments.base)),
        "| fix: %s (top cell %s, %d bytes)" % (arguments.fix, tops[1], os.path.getsize(arguments.fix)),
        "| %d layer/datatype pairs, flat XOR of the top cell in %d processes" % (len(results), processes),
        "| run time: %.0f s (reading %.0f s, XOR %.0f s)" % (time.time() - start, read_seconds, compare_seconds),
        "",
    ]
    lines += table(rows)
    lines.append("")
    for layer_class in ("metal", "mark", "base", "unknown"):
        masks = [mask if group == "unknown" else "%s (%s)" % (mask, " ".join(pairs))
                 for (group, mask), pairs in sorted(changed.items()) if group == layer_class]
        lines.append("| changed %s layers: %s" % (layer_class, ", ".join(masks) if masks else "none"))
    if unknown_equal:
        lines.append("| layers that the kit does not name, equal: %s" % " ".join(unknown_equal))
    lines.append("")
    if failing:
        lines.append("mask_compare: FAIL base layers differ: %s" % ", ".join(failing))
    else:
        lines.append("mask_compare: pass")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text)
    return 1 if failing else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        stop("%s: %s" % (type(error).__name__, error))
