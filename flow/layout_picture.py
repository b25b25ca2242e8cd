#!/usr/bin/env python3
import argparse
import fnmatch
import os
import struct
import sys
import zlib

import klayout.db as db
import numpy

# COLOURS
# Drawn in this order on a black ground. Routing is drawn by the share of each pixel that its wires cover, so
# that single wires still show where the layers are sparse.
CELLS = (110, 110, 120)
SPARES = (255, 60, 150)
MACROS = (40, 75, 160)
MACRO_FRAME = (140, 175, 255)
MACRO_PINS = (255, 210, 60)
STRIPES = (190, 140, 255)
OUTLINE = (150, 150, 150)
ROUTING = [(("M2", "M3"), (70, 120, 210), 0.8), (("M4", "M5"), (230, 140, 40), 0.8), (("M6",), (60, 200, 110), 1.0),
           (("M7",), (40, 200, 230), 1.2)]
ROUTING_ALPHA = 0.45


def read_layout(def_file, lefs):
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.read_lef_with_def = False
    # Masters come from the LEF files alone. The default looks for a GDS first and leaves empty cells without one.
    config.macro_resolution_mode = 1
    config.produce_routing = True
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_obstructions = False
    config.produce_blockages = True
    config.produce_pins = False
    config.produce_lef_pins = True
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_placement_blockages = False
    config.produce_fills = False
    config.instance_property_name = "inst"
    config.pin_property_name = "pin"
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def shapes(layout, cell, name):
    index = layout.find_layer(db.LayerInfo(name))
    if index is None:
        raise SystemExit(f"the layout has no layer {name}")
    return db.Region(cell.shapes(index))


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = numpy.zeros((height, width * 3 + 1), dtype=numpy.uint8)
    rows[:, 1:] = pixels.reshape(height, width * 3)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws a routed DEF as a small picture.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--macros", nargs="+", required=True, help="masters drawn as macros")
    parser.add_argument("--hidden", nargs="+", default=[], help="masters left out, such as taps and fill")
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"], help="supply pins of the macros")
    parser.add_argument("--spares", default="spare_*", help="instance names of spare cells")
    parser.add_argument("--stripe-layer", default="M7", help="layer whose routing blockages are drawn")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--max-bytes", type=int, default=300_000, help="largest file that the documents take")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    label = f"picture {os.path.basename(args.out)}"

    layout = read_layout(args.def_file, args.lefs)
    top = layout.top_cell()

    # PLACED CELLS BY KIND
    cells, spares, macros, macro_pins = db.Region(), db.Region(), db.Region(), db.Region()
    counts = {"cells": 0, "spares": 0, "macros": 0, "hidden": 0}
    signal_pins = {}
    pin_layers = [index for index in layout.layer_indexes() if layout.get_info(index).name.endswith(".PIN")]
    for instance in top.each_inst():
        # Vias are instances too, and only the components carry a name.
        name = instance.property("inst")
        if name is None:
            continue
        master = instance.cell.name
        box = instance.bbox()
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in args.hidden):
            counts["hidden"] += 1
        elif master in args.macros:
            macros.insert(box)
            counts["macros"] += 1
            if master not in signal_pins:
                signal_pins[master] = db.Region()
                for index in pin_layers:
                    for shape in instance.cell.shapes(index).each():
                        if str(shape.property("pin")) not in args.supplies:
                            signal_pins[master].insert(shape.polygon)
            # The signal pins, widened into a strip inside the outline, mark the macro's pin edge.
            pins = signal_pins[master].transformed(instance.cplx_trans)
            macro_pins += pins.sized(round(0.6 / layout.dbu)) & db.Region(box)
        elif fnmatch.fnmatchcase(str(name), args.spares):
            spares.insert(box)
            counts["spares"] += 1
        else:
            cells.insert(box)
            counts["cells"] += 1
    stripes = shapes(layout, top, f"{args.stripe_layer}.BLK")
    print(f"{label}: {counts['cells']} standard cells, {counts['macros']} macros, {counts['spares']} spare cells, "
          f"{stripes.count()} reserved {args.stripe_layer} stripes, {counts['hidden']} taps and fill left out")
    if not counts["macros"] or not counts["cells"]:
        raise SystemExit(f"no macros or no standard cells in {args.def_file}")

    # RASTER
    # Each pixel takes the share of its area that a kind of shape covers.
    die = top.bbox().enlarged(round(1.0 / layout.dbu))
    step = die.width() / args.width
    height = round(die.height() / step)
    pixel = db.Vector(round(step), round(step))
    origin = db.Point(die.left, die.bottom)

    def coverage(region):
        area = region.merged().rasterize(origin, pixel, args.width, height)
        return numpy.flipud(numpy.array(area, dtype=float)) / (pixel.x * pixel.y)

    image = numpy.zeros((height, args.width, 3))

    def paint(share, color, strength=1.0, most=1.0):
        alpha = numpy.clip(share * strength, 0.0, most)[..., None]
        image[:] = image * (1 - alpha) + numpy.array(color, dtype=float) * alpha

    paint(coverage(cells), CELLS, 0.9)
    paint(coverage(macros), MACROS)
    covered = []
    for layers, color, strength in ROUTING:
        wires = db.Region()
        for name in layers:
            wires += shapes(layout, top, name)
        share = coverage(wires)
        covered.append(f"{'/'.join(layers)} {100 * share.mean():.1f}%")
        paint(share, color, strength, ROUTING_ALPHA)
    paint(coverage(macros), MACROS, 0.5)
    frames = db.Region()
    for box in macros.each():
        frames += db.Region(box) - db.Region(box).sized(-round(1.5 * step))
    paint(coverage(frames), MACRO_FRAME)
    paint(coverage(macro_pins), MACRO_PINS)
    paint(coverage(stripes), STRIPES, 0.16)
    paint(coverage(spares.sized(round(step))), SPARES)
    outline = db.Region(top.bbox())
    paint(coverage(outline - outline.sized(-round(step))), OUTLINE)
    print(f"{label}: wires cover {', '.join(covered)} of the picture")

    # A few levels a channel keep the file small.
    pixels = (numpy.round(image / 16) * 16).clip(0, 255).astype(numpy.uint8)
    write_png(args.out, pixels)
    size = os.path.getsize(args.out)
    print(f"{label}: {args.width} x {height} px, {size} bytes")
    if size > args.max_bytes:
        raise SystemExit(f"{args.out} has {size} bytes, more than {args.max_bytes}")


if __name__ == "__main__":
    sys.exit(main())
