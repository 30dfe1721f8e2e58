#!/usr/bin/env python3
# ============================================================================
# eco_layers.py  Layer XOR of base and metal-only ECO GDS
# ============================================================================

import argparse
import os
import re
import sys
import time
from collections import Counter

import klayout.db as db

# Layer numbers and names come from KLayout/asap7.lyp and the reader's layer
# map in KLayout/asap7.lyt of the ASAP7 platform. The technology names the
# DEF placement blockage layer PLACEMENT_BLK without a number, so the GDS merge
# writes the blockages on the first free number, 31/0 in this block.
EXTRA_LAYERS = {(31, 0): "PLACEMENT_BLK"}
METAL_NAME = re.compile(r"^[MV][1-9](\.|\s|$)")


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------

def read_layer_map(platform):
    names = {}
    with open(os.path.join(platform, "KLayout", "asap7.lyp")) as handle:
        properties = re.findall(r"<properties>(.*?)</properties>", handle.read(), re.S)
    for block in properties:
        source = re.search(r"<source>\s*(\d+)/(\d+)", block)
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s*(.*?)\s*</name>", block)
        if source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1) if name else ""
    with open(os.path.join(platform, "KLayout", "asap7.lyt")) as handle:
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", handle.read()):
            if not names.get((int(layer), int(datatype))):
                names[(int(layer), int(datatype))] = name
    names.update(EXTRA_LAYERS)
    return names


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def used_layers(layout, top):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes() if not top.bbox(index).empty()}


def xor_layers(base, eco, tops, layers, threads, tile):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.dbu = base.dbu
    results = {}
    script = []
    for layer, datatype in layers:
        key = "%d_%d" % (layer, datatype)
        for tag, layout, top in (("a", base, tops[0]), ("b", eco, tops[1])):
            index = layout.layer(db.LayerInfo(layer, datatype))
            processor.input(tag + key, top.begin_shapes_rec(index))
        results[(layer, datatype)] = db.Region()
        processor.output("o" + key, results[(layer, datatype)])
        script.append("_output(o%s, a%s ^ b%s)" % (key, key, key))
    processor.queue("; ".join(script))
    processor.execute("ECO layer XOR")
    return {layer: region.merged() for layer, region in results.items()}


def read_texts(layout, top, layer):
    index = layout.layer(db.LayerInfo(*layer))
    return Counter((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each())


def describe(region, dbu, count):
    boxes = sorted((polygon.bbox() for polygon in region.each()), key=lambda box: (box.left, box.bottom))
    text = ["(%.3f, %.3f) (%.3f, %.3f)" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
            for box in boxes[:count]]
    if len(boxes) > count:
        text.append("and %d more" % (len(boxes) - count))
    return text


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--top", default="tif")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0)
    parser.add_argument("--list", type=int, default=5)
    args = parser.parse_args()
    started = time.time()

    # Inputs
    print("layers  base  %s" % args.base)
    print("        ECO   %s" % args.eco)
    try:
        names = read_layer_map(args.platform)
        base = db.Layout()
        base.read(args.base)
        eco = db.Layout()
        eco.read(args.eco)
    except (OSError, RuntimeError) as error:
        print("FAIL  read: %s" % error)
        return 1
    tops = (base.cell(args.top), eco.cell(args.top))
    if None in tops:
        print("FAIL  top cell %s missing from the %s GDS" % (args.top, "base" if tops[0] is None else "ECO"))
        return 1
    if abs(base.dbu - eco.dbu) > 1e-12:
        print("FAIL  database units differ: base %g, ECO %g" % (base.dbu, eco.dbu))
        return 1
    read_time = time.time() - started
    print("        map   %d layers from KLayout/asap7.lyp and asap7.lyt, %d added here"
          % (len(names) - len(EXTRA_LAYERS), len(EXTRA_LAYERS)))

    layers = sorted(used_layers(base, tops[0]) | used_layers(eco, tops[1]))
    unknown = [layer for layer in layers if layer not in names]
    metal = [layer for layer in layers if layer in names and METAL_NAME.match(names[layer])]
    fixed = [layer for layer in layers if layer not in metal]
    print("        %d base and other layers, %d metal and via layers, %d unknown"
          % (len(fixed) - len(unknown), len(metal), len(unknown)))

    # XOR
    xor_start = time.time()
    differences = xor_layers(base, eco, tops, layers, args.threads, args.tile)
    xor_time = time.time() - xor_start
    text_start = time.time()
    text_changes = {}
    for layer in layers:
        before = read_texts(base, tops[0], layer)
        after = read_texts(eco, tops[1], layer)
        text_changes[layer] = sorted(((before - after) + (after - before)).elements())
    text_time = time.time() - text_start

    # Report
    changed = {"base": [], "metal": []}
    for layer in layers:
        regions = differences[layer].count()
        texts = text_changes[layer]
        if not regions and not texts:
            continue
        group = "metal" if layer in metal else "base"
        label = "%d/%d %s" % (layer[0], layer[1], names.get(layer, "(unknown)"))
        changed[group].append(label)
        print("%-6s %-24s %6d regions %6d texts" % (group, label, regions, len(texts)))
        for line in describe(differences[layer], base.dbu, args.list):
            print("        " + line)
        for string, x, y in texts[:args.list]:
            print("        text %s at (%.3f, %.3f)" % (string, x * base.dbu, y * base.dbu))

    # What changed and where. The frozen check of sign-off judges it.
    print("unknown layers:                %s" % (" ".join("%d/%d" % layer for layer in unknown) or "none"))
    print("base layers and markers changed: %s" % (", ".join(changed["base"]) or "none"))
    print("metal and via layers changed:    %s" % (", ".join(changed["metal"]) or "none"))
    print("runtime %.1f s (read %.1f, XOR %.1f on %d threads with %.0f um tiles, texts %.1f)"
          % (time.time() - started, read_time, xor_time, args.threads, args.tile, text_time))
    return 0

if __name__ == "__main__":
    sys.exit(main())
