#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gate_picture.py : shift groups and bank clock gates on the core
# ------------------------------------------------------------------------------
# Draws the die, the core rows, the SRAM macros and the fuse keep-out of the
# routed DEF, every chain flip-flop as a dot in its shift group's colour, and
# every bank clock gate as a black square. The marks are drawn larger than
# the cells so that they show at this scale. Run with the kit's KLayout
# Python module:
#   $PYTHON_EXE scripts/gate_picture.py build/flow runs/jfe_chip_2_0_release.png
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_picture import fail, macro_sizes, read_def  # noqa: E402

FLOP_UM = 4.0
GATE_UM = 16.0
COLOURS = {
    "die": 0x000000, "core": 0xf2f2f2, "macro": 0xc8b48c, "keepout": 0xe0e0e0,
    "group0": 0x4c78c8, "group1": 0x3aa05a, "group2": 0xd8902a, "group3": 0xb04cb0,
    "gate": 0x101010,
}


def chain_groups(path):
    text = open(path).read()
    groups = {int(c): int(g) for c, g in re.findall(r"^(\d+)\s+(\d+)\s+sram_dq", text, re.M)}
    if len(groups) != 8:
        fail("%s lists %d chains, not 8" % (path, len(groups)))
    flops = {}
    for chain, body in re.findall(r"^chain (\d+)\n((?:  .*\n?)*)", text, re.M):
        for name in re.findall(r"^  (\S+)$", body, re.M):
            flops[name.replace("\\", "")] = groups[int(chain)]
    if not flops:
        fail("no chain members in %s" % path)
    return flops


def main():
    if len(sys.argv) != 3:
        fail("usage: gate_picture.py FLOW_DIR PICTURE")
    flow, picture = sys.argv[1], sys.argv[2]
    die, core, cells, blockages = read_def(os.path.join(flow, "5_3_eco.def"))
    sizes = macro_sizes()
    flops = chain_groups(os.path.join(flow, "scan_chains.txt"))
    gates = [name for name, (master, x, y) in cells.items()
             if re.match(r"sg13g2_s?lgcp_", master) and ".u_clock_reset." not in name]
    if not gates:
        fail("no bank clock gate in the DEF")
    missing = [name for name in flops if name not in cells]
    if missing:
        fail("%d chain flip-flops are not in the DEF, such as %s" % (len(missing), missing[0]))

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("jfe_chip")
    layers = {key: layout.layer(index + 1, 0) for index, key in enumerate(COLOURS)}

    def box(key, x0, y0, x1, y1):
        top.shapes(layers[key]).insert(db.DBox(x0, y0, x1, y1))

    def mark(key, x, y, size):
        box(key, x - size / 2, y - size / 2, x + size / 2, y + size / 2)

    x0, y0, x1, y1 = die
    for frame in ((x0, y0, x1, y0 + 4), (x0, y1 - 4, x1, y1), (x0, y0, x0 + 4, y1), (x1 - 4, y0, x1, y1)):
        box("die", *frame)
    box("core", *core)
    for bx0, by0, bx1, by1 in blockages:
        box("keepout", bx0, by0, bx1, by1)
    macros = 0
    for name, (master, x, y) in cells.items():
        if master in sizes:
            w, h = sizes[master]
            box("macro", x, y, x + w, y + h)
            macros += 1
    if macros != 8:
        fail("%d SRAM macros found, not 8" % macros)
    for name, group in flops.items():
        mark("group%d" % group, cells[name][1], cells[name][2], FLOP_UM)
    for name in gates:
        mark("gate", cells[name][1], cells[name][2], GATE_UM)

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
    print("gate_picture: %d chain flip-flops in 4 groups, %d bank clock gates, %d macros -> %s"
          % (len(flops), len(gates), macros, picture))


if __name__ == "__main__":
    main()
