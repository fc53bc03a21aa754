#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# antenna_strict.py : kit antenna deck counting late-joined drivers
# ------------------------------------------------------------------------------
"""Runs a stricter copy of the kit's antenna deck on a GDS and judges its
findings.

The kit's deck takes a gate as protected once any diffusion shares its net,
however high the metal that joins them. The copy, made at run time in a
temporary folder, counts each layer's area up to the layer on which a
diffusion (a driver or a diode) joins the net, which is the charge that the
gate sees while the wafer is made. A cumulative ratio of up to 1.1 times the
rule's limit (220 against 200 on metal) may stand.

Exit 0 when no finding is above that, 1 on any finding above it, and 1 when
the deck cannot be made, the run fails or its report cannot be read.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TOOL = "antenna_strict"

DECK_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                        "drc", "rule_decks")

# The ratio that may stand, as a share of the rule's limit
ALLOWANCE = 1.1

# Edits of the kit's deck: pattern, replacement, and the count expected.
# The diode flag is always 0, and each layer's ratio counts only while no
# diffusion of over 0.16 um2 is joined up to that layer.
DECK_EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),
    (r"(?m)^ *script_dir = .*$", None, 1),
]

# Cumulative ratio property of each rule, as the deck names it
METAL_STEPS = [("Metal1", "m1_ratio"), ("Metal2", "sum_m1_m2"), ("Metal3", "sum_m1_m3"), ("Metal4", "sum_m1_m4"),
               ("Metal5", "sum_m1_m5"), ("TopMetal1", "sum_m1_tm1"), ("TopMetal2", "sum_m1_tm2")]
VIA_STEPS = [("Via1", "sum_v1"), ("Via2", "sum_v1_v2"), ("Via3", "sum_v1_v3"), ("Via4", "sum_v1_v4"),
             ("TopVia1", "sum_v1_tv1"), ("TopVia2", "sum_v1_tv2")]
RATIO_PROPERTY = {f"Ant.b_{layer}": name for layer, name in METAL_STEPS}
RATIO_PROPERTY.update({f"Ant.d_{layer}": name for layer, name in VIA_STEPS})
LAYER_ORDER = [layer for layer, _ in METAL_STEPS] + [layer for layer, _ in VIA_STEPS]

# The deck's last rule, logged only when the run got through
LAST_RULE = "Executing rule Ant.i"

# GDS layers for naming a finding's pin, and the instance name property
GATPOLY, CONT, METAL1, METAL1_TEXT = (5, 0), (6, 0), (8, 0), (8, 25)
INSTANCE_NAME = 1

# Largest cell, in um2, whose pins are traced to its gates
MAX_TRACED_AREA = 2000.0

# The kit's antenna diode, which the flow places
DIODE_CELL = "sg13g2_antennanp"


class CheckError(Exception):
    pass


def say(text):
    print(f"{TOOL}: {text}")
    sys.stdout.flush()


# ------------------------------------------------------------------------------
# Strict deck
# ------------------------------------------------------------------------------
def make_deck(folder, limit_scale=1.0):
    source = os.path.join(DECK_DIR, "antenna.drc")
    if not os.path.exists(source):
        raise CheckError(f"the kit's antenna deck {source} is missing")
    text = open(source).read()
    for pattern, replacement, expected in DECK_EDITS:
        if replacement is None:
            replacement = f"script_dir = '{DECK_DIR}'"
        text, count = re.subn(pattern, lambda _: replacement, text)
        if count != expected:
            raise CheckError(f"the strict deck cannot be made: '{pattern}' matched {count} times in {source}, "
                             f"expected {expected}")
    if limit_scale != 1.0:
        text, count = re.subn(r"(ant_[bd]_ratio = drc_rules\['Ant_[bd]'\]\.to_f)", rf"\1 * {limit_scale}", text)
        if count != 2:
            raise CheckError(f"the metal and via limits matched {count} times in {source}, expected 2")
    deck = os.path.join(folder, "antenna_strict.drc")
    with open(deck, "w") as out:
        out.write(text)
    return deck


def run_deck(deck, gds, top, report, log, threads, timeout):
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={top}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={threads}"]
    start = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the deck ran past {timeout} s (log {log})")
    say(f"deck ran in {time.time() - start:.0f} s, log {log}")
    if result.returncode != 0:
        raise CheckError(f"klayout exited with {result.returncode} (log {log})")
    if LAST_RULE not in open(log, errors="replace").read():
        raise CheckError(f"the deck stopped before its last rule (log {log})")
    if not os.path.exists(report):
        raise CheckError(f"the deck wrote no report {report}")


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def read_report(report):
    """Rule limits and items of a report database."""
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"report {report} cannot be parsed: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise CheckError(f"report {report} has no categories or items")

    limits = {}
    for category in root.find("categories").iter("category"):
        name = category.findtext("name")
        if name in RATIO_PROPERTY:
            limit = re.search(r"= ([0-9]+(?:\.[0-9]+)?)\.?\s*$", category.findtext("description") or "")
            if not limit:
                raise CheckError(f"no limit in the description of rule {name}")
            limits[name] = float(limit.group(1))
    missing = sorted(set(RATIO_PROPERTY) - set(limits))
    if missing:
        raise CheckError(f"report {report} lacks the rules {', '.join(missing)}")

    items = []
    for item in root.find("items").iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((value for value in values if value.startswith("polygon: ")), None)
        properties = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if match:
                properties[match.group(1)] = float(match.group(2))
        if polygon is None:
            raise CheckError(f"an item of rule {rule} has no polygon")
        items.append((rule, cell, polygon, properties))
    return limits, items


def findings_of(limits, items):
    """One finding a gate and rule family, with its worst ratio and the
    first layer over the limit."""
    grouped = {}
    for rule, cell, polygon, properties in items:
        family, _, layer = rule.partition("_")
        ratio, limit = None, None
        if rule in RATIO_PROPERTY:
            if RATIO_PROPERTY[rule] not in properties:
                raise CheckError(f"an item of rule {rule} has no value {RATIO_PROPERTY[rule]}")
            ratio, limit = properties[RATIO_PROPERTY[rule]], limits[rule]
        grouped.setdefault((cell, polygon, family), []).append((rule, layer, ratio, limit))
    findings = []
    for (cell, polygon, family), steps in grouped.items():
        steps.sort(key=lambda step: LAYER_ORDER.index(step[1]) if step[1] in LAYER_ORDER else -1)
        worst = max(steps, key=lambda step: step[2] if step[2] is not None else float("inf"))
        findings.append({"rule": worst[0], "cell": cell, "polygon": polygon, "ratio": worst[2], "limit": worst[3],
                         "first": steps[0][1] or worst[0]})
    return findings


def centre(polygon):
    points = [tuple(map(float, point.split(","))) for point in polygon[len("polygon: ("):-1].split(";")]
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------
class Namer:
    """Instance and pin of a gate, from the GDS."""

    def __init__(self, gds, top):
        self.layout = db.Layout()
        self.layout.read(gds)
        self.top = self.layout.cell(top)
        if self.top is None:
            raise CheckError(f"{gds} has no cell {top}")
        self.layers = {key: self.layout.find_layer(*key) for key in (GATPOLY, CONT, METAL1, METAL1_TEXT)}
        self.masters = {}

    def pins_of(self, cell):
        """Gate poly of each pin label of a cell, joined through Metal1."""
        if cell.cell_index() in self.masters:
            return self.masters[cell.cell_index()]
        pins = []
        # Pins are traced in standard cells only: an SRAM's or a pad's
        # Metal1 is too large to merge, and their pins are on other layers.
        if None not in self.layers.values() and cell.dbbox().area() < MAX_TRACED_AREA:
            poly = db.Region(cell.begin_shapes_rec(self.layers[GATPOLY])).merged()
            cont = db.Region(cell.begin_shapes_rec(self.layers[CONT]))
            metal = db.Region(cell.begin_shapes_rec(self.layers[METAL1])).merged()
            texts = db.Texts(cell.begin_shapes_rec(self.layers[METAL1_TEXT]))
            for shape in metal.each():
                labels = texts.interacting(db.Region(shape))
                if labels.is_empty():
                    continue
                name = next(iter(labels.each())).string
                pins.append((name, poly.interacting(cont.interacting(db.Region(shape)))))
        self.masters[cell.cell_index()] = pins
        return pins

    def name(self, point):
        """Instance name, master and pin at a point in um."""
        spot = db.DBox(point[0] - 0.01, point[1] - 0.01, point[0] + 0.01, point[1] + 0.01)
        box = spot.to_itype(self.layout.dbu)
        best = None
        for instance in self.top.each_overlapping_inst(box):
            cell = instance.cell
            if cell.is_top() or self.layers[GATPOLY] is None:
                continue
            local = box.transformed(instance.cplx_trans.inverted())
            if db.Region(cell.begin_shapes_rec_touching(self.layers[GATPOLY], local)).is_empty():
                continue
            area = instance.bbox().area()
            if best is None or area < best[0]:
                best = (area, instance, local)
        if best is None:
            return None, None, None
        _, instance, local = best
        name = instance.property(INSTANCE_NAME) or "?"
        pin = None
        for label, poly in self.pins_of(instance.cell):
            if poly.interacting(db.Region(local)).count():
                pin = label
                break
        return name, instance.cell.name, pin


def def_nets(def_file, wanted):
    """Nets of (instance, pin) pairs, from the DEF's NETS section."""
    found = {}
    if not def_file or not wanted:
        return found
    text = open(def_file).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{def_file} has no NETS section")
    for net in re.finditer(r"^\s*-\s+(\S+)(.*?);", section.group(1), re.M | re.S):
        head = net.group(2).split("+", 1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            key = (instance.replace("\\", ""), pin)
            if key in wanted:
                found[key] = net.group(1).replace("\\", "")
    return found


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
def check(args, gds, work):
    scratch = tempfile.mkdtemp(prefix="antenna_strict_")
    try:
        deck = make_deck(scratch, args.limit_scale)
        report = os.path.join(work, "antenna_strict.lyrdb")
        run_deck(deck, gds, args.top, report, os.path.join(work, "antenna_strict.log"), args.threads, args.timeout)
    finally:
        shutil.rmtree(scratch, ignore_errors=True)
    limits, items = read_report(report)
    findings = findings_of(limits, items)
    say(f"{len(items)} markers on {len(findings)} gate shapes in report {report}")

    namer = Namer(gds, args.top) if findings else None
    wanted = set()
    for finding in findings:
        finding["at"] = centre(finding["polygon"])
        finding["instance"], finding["master"], finding["pin"] = None, None, None
        if finding["cell"] == args.top:
            finding["instance"], finding["master"], finding["pin"] = namer.name(finding["at"])
        if finding["instance"] and finding["pin"]:
            wanted.add((finding["instance"], finding["pin"]))
    nets = def_nets(args.def_file, wanted)

    # Both transistors of a pin give a marker: keep the worse
    pins = {}
    for finding in findings:
        key = (finding["instance"], finding["pin"], finding["rule"].split("_")[0])
        if finding["instance"] and not finding["pin"]:
            key = (finding["instance"], round(finding["at"][0], 1), finding["rule"].split("_")[0])
        elif not finding["instance"]:
            key = (finding["cell"], finding["polygon"], finding["rule"])
        old = pins.get(key)
        if old is None or (finding["ratio"] or float("inf")) > (old["ratio"] or float("inf")):
            pins[key] = finding
    findings = list(pins.values())

    over = 0
    findings.sort(key=lambda finding: -(finding["ratio"] or float("inf")))
    for finding in findings:
        net = nets.get((finding["instance"], finding["pin"]), "?")
        where = f"{finding['instance'] or '?'} ({finding['master'] or '?'}) pin {finding['pin'] or '?'} net {net}"
        at = f"at {finding['at'][0]:.2f} {finding['at'][1]:.2f}"
        if finding["cell"] != args.top:
            where, at = f"inside cell {finding['cell']}", f"at {at[3:]} in its own coordinates"
        if finding["ratio"] is None:
            over += 1
            say(f"FAIL {finding['rule']}: {where} {at}")
            continue
        allowed = finding["limit"] * ALLOWANCE
        verdict = "FAIL" if finding["ratio"] > allowed else "stands"
        over += verdict == "FAIL"
        say(f"{verdict} {finding['rule']}: ratio {finding['ratio']:.1f} (limit {finding['limit']:g}, "
            f"allowed {allowed:g}), over the limit from {finding['first']}: {where} {at}")
        finding["net"] = net
    return over, findings


def strip_diodes(gds, top, out):
    """A copy of the GDS without the diodes placed in the top cell."""
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    doomed = [instance for instance in cell.each_inst() if instance.cell.name == DIODE_CELL]
    if not doomed:
        raise CheckError(f"no {DIODE_CELL} in {gds}")
    for instance in doomed:
        instance.delete()
    layout.write(out)
    say(f"removed {len(doomed)} instances of {DIODE_CELL}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", default="jfe_chip")
    parser.add_argument("--def", dest="def_file", help="routed DEF, to name each finding's net")
    parser.add_argument("--work", default="build/flow/checks/antenna_strict")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--limit-scale", type=float, default=1.0,
                        help="scale the metal and via limits, only to see the check fail on a lowered limit")
    parser.add_argument("--bad-input", action="store_true",
                        help="remove every diode from a copy of the GDS; passes only if the check then fails")
    args = parser.parse_args()

    try:
        if not 0 < args.limit_scale <= 1:
            raise CheckError("--limit-scale may only lower the limits")
        if not os.path.exists(args.gds):
            raise CheckError(f"missing {args.gds}")
        if args.def_file and not os.path.exists(args.def_file):
            raise CheckError(f"missing {args.def_file}")
        if args.bad_input:
            work = args.work + "_bad"
            os.makedirs(work, exist_ok=True)
            bad = os.path.join(work, "without_diodes.gds")
            strip_diodes(args.gds, args.top, bad)
            over, _ = check(args, bad, work)
            say("PASS: the copy without diodes fails" if over else "FAIL: the copy without diodes was not caught")
            return 0 if over else 1
        os.makedirs(args.work, exist_ok=True)
        over, _ = check(args, args.gds, args.work)
    except (CheckError, OSError, RuntimeError, ValueError) as error:
        say(f"FAIL: {error}")
        return 1
    say("PASS: no antenna ratio above the allowance" if over == 0 else f"FAIL: {over} pins above the allowance")
    return 0 if over == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
