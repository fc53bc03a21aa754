#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_picture.py : spare islands and identification cells on the core
# ------------------------------------------------------------------------------
# Draws the die, the core rows, the SRAM macros and the fuse keep-out of the
# routed DEF, with these cells marked:
#   green   spare-cell islands (one square of 14 um per island, from the
#           spare map)
#   red     the identification register's cells
#   blue    where the layout holds release 1.3's ECO report
#           (reports/eco13_changes.txt), its setup repair
# The marks are drawn larger than the cells so that they show at this scale.
# Run with the kit's KLayout Python module:
#   $PYTHON_EXE scripts/spare_picture.py build/flow runs/jfe_chip_2_0.png
import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MARK_UM = {"spare": 14.0, "id": 10.0, "repair": 10.0}
COLOURS = {
    "die": 0x000000, "core": 0xececec, "macro": 0xc8b48c, "keepout": 0xe0e0e0,
    "spare": 0x1a9a2a, "id": 0xd01818, "repair": 0x1840d0,
}


def fail(message):
    sys.stderr.write("spare_picture: %s\n" % message)
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail("no UNITS or DIEAREA in %s" % path)
    scale = float(units.group(1))
    rows = [(int(x), int(y), int(n), int(step)) for x, y, n, step in
            re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        fail("no rows in %s" % path)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        fail("no COMPONENTS section in %s" % path)
    cells = {}
    for name, master, x, y in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
            text[start:end], re.M | re.S):
        cells[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale)
    blockages = [tuple(int(v) / scale for v in box) for box in
                 re.findall(r"PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                            text[text.find("\nBLOCKAGES"):text.find("\nEND BLOCKAGES")], re.S)] \
        if "\nBLOCKAGES" in text else []
    die_box = tuple(int(v) / scale for v in die.groups())
    row_box = (min(r[0] for r in rows) / scale, min(r[1] for r in rows) / scale,
               max(r[0] + r[2] * r[3] for r in rows) / scale, max(r[1] for r in rows) / scale + 3.78)
    return die_box, row_box, cells, blockages


def macro_sizes():
    sizes = {}
    folder = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    for name in os.listdir(folder):
        text = open(os.path.join(folder, name)).read()
        for macro, w, h in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[macro] = (float(w), float(h))
    if not sizes:
        fail("no SRAM LEF in %s" % folder)
    return sizes


def main():
    if len(sys.argv) != 3:
        fail("usage: spare_picture.py FLOW_DIR PICTURE")
    flow, picture = sys.argv[1], sys.argv[2]
    die, core, cells, blockages = read_def(os.path.join(flow, "5_3_eco.def"))
    sizes = macro_sizes()

    islands = {}
    with open(os.path.join(flow, "reports/spare_map.csv")) as handle:
        for row in csv.DictReader(handle):
            islands.setdefault(row["island"], []).append((float(row["x"]), float(row["y"])))
    if not islands:
        fail("the spare map lists no island")
    id_cells = [name for name in cells if name.startswith("chip_id_") or ".u_chip_id." in name]
    repair = []
    changes_file = os.path.join(flow, "reports/eco13_changes.txt")
    if os.path.exists(changes_file):
        changes = open(changes_file).read()
        repair += re.findall(r"^  (\S+)\s+sg13g2_\S+ -> ", changes, re.M)
        repair += [name for name in cells if name.startswith("eco13_setup_buffer_")
                   or name.startswith("eco13_isolate_buffer_")]
    if not id_cells:
        fail("no identification cell in the DEF")
    for name in id_cells + repair:
        if name not in cells:
            fail("cell %s is not in the DEF" % name)

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("jfe_chip")
    layers = {key: layout.layer(index + 1, 0) for index, key in enumerate(COLOURS)}

    def box(key, x0, y0, x1, y1):
        top.shapes(layers[key]).insert(db.DBox(x0, y0, x1, y1))

    def mark(key, x, y):
        half = MARK_UM[key] / 2
        box(key, x - half, y - half, x + half, y + half)

    x0, y0, x1, y1 = die
    for frame in ((x0, y0, x1, y0 + 4), (x0, y1 - 4, x1, y1), (x0, y0, x0 + 4, y1), (x1 - 4, y0, x1, y1)):
        box("die", *frame)
    box("core", *core)
    for x0, y0, x1, y1 in blockages:
        box("keepout", x0, y0, x1, y1)
    macros = 0
    for name, (master, x, y) in cells.items():
        if master in sizes:
            w, h = sizes[master]
            box("macro", x, y, x + w, y + h)
            macros += 1
    if macros != 8:
        fail("%d SRAM macros found, not 8" % macros)
    for points in islands.values():
        mark("spare", sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for name in id_cells:
        mark("id", cells[name][1], cells[name][2])
    for name in repair:
        mark("repair", cells[name][1], cells[name][2])

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for number, key in enumerate(COLOURS):
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@%d" % (number + 1, index + 1)
        node.fill_color = COLOURS[key]
        node.frame_color = COLOURS[key]
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(20, 20))
    view.save_image(picture, 900, 900)
    print("spare_picture: %d islands, %d identification cells, %d repair cells, %d macros -> %s"
          % (len(islands), len(id_cells), len(repair), macros, picture))


if __name__ == "__main__":
    main()
