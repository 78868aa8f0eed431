#!/usr/bin/env python3
# ============================================================================
# antenna.py : strict antenna check on a level's merged GDS
# ============================================================================

import hashlib
import json
import os
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

THREADS = 4
TIMEOUT_S = 7200
WORST_SHOWN = 10

# The guide's edits to the kit's deck: count the driver's diffusion on a
# net only from the metal that joins it, and never as a diode for the whole
# net. Each must match exactly once, so a changed kit deck stops the check.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


class CheckError(Exception):
    pass


def setting(name, default):
    return os.environ.get(name) or default


# ----------------------------------------------------------------------------
# Strict deck
# ----------------------------------------------------------------------------

def strict_deck(kit_decks, work):
    kit_deck = kit_decks / "antenna.drc"
    if not kit_deck.is_file():
        raise CheckError(f"no kit deck {kit_deck}")
    text = kit_deck.read_text()

    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            raise CheckError(f"'{old}' found {count} times in {kit_deck}, once expected")
        text = text.replace(old, new)

    # The copy lives outside the kit, so its rule values are read from there
    text, count = re.subn(r"^ *script_dir = .*$", lambda _: f"script_dir = '{kit_decks}'", text,
                          flags=re.MULTILINE)
    if count != 1:
        raise CheckError(f"script_dir set {count} times in {kit_deck}, once expected")

    deck = work / "strict.drc"
    deck.write_text(text)
    return deck, text


# Rules of the deck, and for each rule that attaches ratios to its markers
# the property that holds the ratio it judged
def deck_rules(text):
    rules = set(re.findall(r"\.output\('(Ant\.\w+)'", text))
    ratios = {}
    steps = re.findall(r"\{ (met|via)_name: '(\w+)',\s*ratio: \"(\w+)\"", text)
    families = re.findall(r"\.output\(\"(Ant\.\w)_#\{(met|via)_name\}\"", text)
    for prefix, kind in families:
        for step_kind, name, ratio in steps:
            if step_kind == kind:
                ratios[f"{prefix}_{name}"] = ratio
    if not rules or len(families) != 4 or not ratios:
        raise CheckError("the kit deck's rules are not in the expected form")
    return rules | set(ratios), ratios


# ----------------------------------------------------------------------------
# KLayout run
# ----------------------------------------------------------------------------

def identity(gds, cell, deck_text):
    status = gds.stat()
    return {
        "gds": str(gds),
        "size": status.st_size,
        "mtime_ns": status.st_mtime_ns,
        "cell": cell,
        "deck": hashlib.sha256(deck_text.encode()).hexdigest(),
    }


# Runs the deck unless the report on hand came from the same GDS, cell and
# deck. A report is written under a temporary name and renamed only after a
# clean exit, so that a crashed or stopped run never leaves one behind.
def run_deck(deck, deck_text, gds, cell, work, timeout):
    report = work / f"{cell}.lyrdb"
    stamp = work / f"{cell}.stamp"
    log = work / f"{cell}.log"
    wanted = identity(gds, cell, deck_text)
    if report.is_file() and stamp.is_file():
        try:
            kept = json.loads(stamp.read_text())
        except ValueError:
            kept = {}
        if {key: kept.get(key) for key in wanted} == wanted:
            return report, log, kept.get("seconds"), True

    for old in (report, stamp):
        old.unlink(missing_ok=True)
    partial = work / f"{cell}.lyrdb.part"
    partial.unlink(missing_ok=True)

    command = ["klayout", "-b", "-r", str(deck),
               "-rd", f"input={gds}", "-rd", f"topcell={cell}", "-rd", f"report={partial}",
               "-rd", f"threads={THREADS}", "-rd", "run_mode=deep"]
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            raise CheckError(f"klayout: {error.strerror}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            partial.unlink(missing_ok=True)
            raise CheckError(f"klayout stopped after the time-out of {timeout} s ({log})")
    seconds = time.monotonic() - start

    text = log.read_text(errors="replace")
    if status != 0:
        partial.unlink(missing_ok=True)
        errors = [line for line in text.splitlines() if line.startswith("ERROR:")]
        raise CheckError(f"klayout exited with {status} ({log}): {errors[-1] if errors else 'no message'}")
    if not partial.is_file():
        raise CheckError(f"klayout wrote no report ({log})")

    # A GDS without devices on the deck's layers would pass untested
    counts = dict(re.findall(r"(activ_drw|gatpoly_drw) has (\d+) polygons", text))
    if int(counts.get("activ_drw", 0)) == 0 or int(counts.get("gatpoly_drw", 0)) == 0:
        partial.unlink()
        raise CheckError(f"no Activ or GatPoly read from {gds} ({log})")

    partial.rename(report)
    stamp.write_text(json.dumps({**wanted, "seconds": round(seconds)}, indent=1) + "\n")
    return report, log, seconds, False


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

SHAPE = re.compile(r"^(?:polygon|box|edge-pair|edge): (.*)$")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?")


def shape_box(value):
    match = SHAPE.match(value)
    if not match:
        return None
    numbers = [float(n) for n in NUMBER.findall(match.group(1))]
    if len(numbers) < 2 or len(numbers) % 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def read_report(report, rules, ratios):
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"report {report} does not parse: {error}")

    # Every rule of the deck leaves a category, violated or not, so a missing
    # one means the run did not finish.
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name", "").strip("'")
        description = category.findtext("description", "")
        found = re.search(r"(\d+(?:\.\d+)?)\.?\s*$", description)
        limits[name] = float(found.group(1)) if found else None
    missing = rules - set(limits)
    if missing:
        raise CheckError(f"report {report} lacks the rules {', '.join(sorted(missing))}")

    markers = []
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        if rule not in limits:
            raise CheckError(f"report {report} has a marker of an unknown rule {rule}")
        values = [v.text or "" for v in item.iter("value")]
        shapes = [v for v in values if not v.startswith("[#")]
        box = shape_box(shapes[0]) if shapes else None
        if box is None:
            raise CheckError(f"marker of {rule} in {report} has no shape that parses")
        properties = {}
        for value in values:
            found = re.match(r"^\[#(\w+)\] \w+: (\S+)$", value)
            if found:
                properties[found.group(1)] = float(found.group(2))
        ratio = None
        if rule in ratios:
            if ratios[rule] not in properties:
                raise CheckError(f"marker of {rule} in {report} lacks its ratio {ratios[rule]}")
            ratio = properties[ratios[rule]]
            if limits[rule] is None or ratio < limits[rule]:
                raise CheckError(f"marker of {rule} in {report} has ratio {ratio:.2f} "
                                 f"within the limit {limits[rule]}")
        markers.append({
            "rule": rule,
            "cell": item.findtext("cell", ""),
            "shape": shapes[0],
            "box": box,
            "ratio": ratio,
            "limit": limits[rule],
            "count": int(item.findtext("multiplicity", "1") or 1),
        })
    return markers, limits, root.findtext("top-cell", "")


# ----------------------------------------------------------------------------
# Location in the layout
# ----------------------------------------------------------------------------

# For each marker: the instance path from the marker's cell to the cell that
# holds the gate, and the nearest signal pin label of each cell on that path
# that has child cells and labels (a partition, a macro). Also the placements
# of each marker's cell below the top. Instance names are the DEF names that
# the flow leaves on the instances as property 1.
def locate(gds, top_name, markers, gate_layer, cells):
    try:
        import klayout.db as db
    except ImportError:
        raise CheckError("no klayout Python module to locate the markers")
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(top_name)
    gate = layout.find_layer(*gate_layer)
    pin_layers = [index for index in layout.layer_indexes()
                  if layout.get_info(index).datatype == 25]
    dbu = layout.dbu

    def name(instance):
        given = instance.property(1)
        return str(given) if given is not None else instance.cell.name

    def nearest_pin(cell, trans, point):
        best = None
        for index in pin_layers:
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                label = shape.text.string
                if label.endswith("!") or label.upper().startswith(("VDD", "VSS")):
                    continue
                distance = (trans * db.Point(shape.text.x, shape.text.y) - point).length() * dbu
                if best is None or distance < best[0]:
                    best = (distance, label)
        if best:
            return f"{best[1]} of {cell.name} at {best[0]:.1f} um"
        return None

    placements = {}

    def place_of(cell):
        instances = top.begin_instances_rec()
        instances.targets = [cell.cell_index()]
        paths = []
        while not instances.at_end():
            chain = instances.path() + [instances.current_inst_element()]
            paths.append("/".join(name(element.inst()) for element in chain))
            instances.next()
        placements[cell.name] = sorted(paths)

    found = []
    for marker in markers:
        root = layout.cell(marker["cell"]) or top
        x0, y0, x1, y1 = marker["box"]
        point = db.Point(round((x0 + x1) / 2 / dbu), round((y0 + y1) / 2 / dbu))
        place = {"path": None, "cell": None, "pins": []}
        if root.cell_index() != top.cell_index():
            if root.name not in placements:
                place_of(root)
            pin = nearest_pin(root, db.ICplxTrans(), point)
            if pin:
                place["pins"].append(pin)
        shapes = root.begin_shapes_rec_touching(gate, db.Box(point, point)) if gate is not None else None
        if shapes is not None and not shapes.at_end():
            path = shapes.path()
            place["path"] = "/".join(name(element.inst()) for element in path) or root.name
            place["cell"] = shapes.cell().name
            trans = db.ICplxTrans()
            for element in path:
                trans = trans * element.specific_cplx_trans()
                owner = element.inst().cell
                if owner.child_cells():
                    pin = nearest_pin(owner, trans, point)
                    if pin:
                        place["pins"].append(pin)
        if not place["pins"]:
            pin = nearest_pin(top, db.ICplxTrans(), point)
            if pin:
                place["pins"].append(pin)
        found.append(place)
    for cell_name in cells:
        if cell_name != top_name and cell_name not in placements and layout.cell(cell_name):
            place_of(layout.cell(cell_name))
    return found, placements


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    gds = Path(setting("OWN_TOP_GDS", "build/flow/dlfa_top_eco/6_final.gds"))
    cell = setting("OWN_TOP_CELL", "dlfa_top")
    work = Path(setting("OWN_WORK", "build/own")).resolve() / "antenna"
    timeout = int(setting("OWN_ANTENNA_TIMEOUT", TIMEOUT_S))
    kit_decks = Path(setting("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    if not gds.is_file():
        raise CheckError(f"OWN_TOP_GDS: no file {gds}")
    gds = gds.resolve()
    work.mkdir(parents=True, exist_ok=True)

    deck, deck_text = strict_deck(kit_decks, work)
    rules, ratios = deck_rules(deck_text)
    layers = {name: (int(layer), int(datatype)) for name, layer, datatype in
              re.findall(r"^(\w+)_drw = get_polygons\((\d+), (\d+)\)", deck_text, re.MULTILINE)}
    if "gatpoly" not in layers:
        raise CheckError("the kit deck names no GatPoly layer")

    report, log, seconds, reused = run_deck(deck, deck_text, gds, cell, work, timeout)
    markers, limits, top = read_report(report, rules, ratios)
    if top != cell:
        raise CheckError(f"report {report} is of cell {top}, not {cell}")

    print()
    print(f"Strict antenna check of {cell} in {gds}")
    run = "reused from an earlier run" if reused else f"klayout, {THREADS} threads, deep mode"
    print(f"Deck {deck}, report {report} ({run}, {seconds or 0:.0f} s)")
    print()

    # Violated rules
    def at(marker):
        x0, y0, x1, y1 = marker["box"]
        inside = f" in {marker['cell']}" if marker["cell"] != cell else ""
        return f"{(x0 + x1) / 2:.2f}, {(y0 + y1) / 2:.2f}{inside}"

    by_rule = {}
    for marker in markers:
        by_rule.setdefault(marker["rule"], []).append(marker)
    print(f"{'rule':<18} {'limit':>8} {'markers':>8} {'worst ratio':>12}  at (um)")
    for rule in sorted(by_rule):
        group = by_rule[rule]
        rated = [m for m in group if m["ratio"] is not None]
        worst = max(rated, key=lambda m: m["ratio"]) if rated else group[0]
        ratio = f"{worst['ratio']:.2f}" if rated else "not given"
        limit = f"{limits[rule]:g}" if limits[rule] is not None else "--"
        print(f"{rule:<18} {limit:>8} {sum(m['count'] for m in group):>8} {ratio:>12}  {at(worst)}")
    if not by_rule:
        print(f"{'none of ' + str(len(rules)) + ' rules':<18} {'':>8} {0:>8}")

    # Worst gates, each once with the rule it breaks most
    gates = {}
    for marker in markers:
        if marker["ratio"] is None:
            continue
        key = (marker["cell"], marker["shape"])
        margin = marker["ratio"] / marker["limit"]
        if key not in gates or margin > gates[key][0]:
            gates[key] = (margin, marker)
    worst = [m for _, m in sorted(gates.values(), key=lambda g: -g[0])][:WORST_SHOWN]
    unrated = [group[0] for rule, group in sorted(by_rule.items()) if rule not in ratios]
    shown = worst + unrated
    if shown:
        places, placements = locate(gds, cell, shown, layers["gatpoly"], {m["cell"] for m in markers})
        print()
        print(f"Worst of {len(gates)} gates with a ratio over the limit, and the first marker of each rule without a ratio")
        print(f"{'ratio':>9}  {'rule':<16} {'at (um)':<36} instance (cell), nearest pins")
        for marker, place in zip(shown, places):
            ratio = f"{marker['ratio']:.2f}" if marker["ratio"] is not None else "--"
            where = f"{place['path']} ({place['cell']})" if place["path"] else "no gate at the marker"
            print(f"{ratio:>9}  {marker['rule']:<16} {at(marker):<36} {where}")
            for pin in place["pins"]:
                print(f"{'':>65}{pin}")

        # A marker in a cell below the top stands for every placement of it
        for owner, paths in sorted(placements.items()):
            count = sum(m["count"] for m in markers if m["cell"] == owner)
            listed = ", ".join(paths[:8]) + (", ..." if len(paths) > 8 else "")
            print()
            print(f"{count} markers lie in {owner} and hold for each of its {len(paths)} placements ({listed})")

    failures = []
    total = sum(m["count"] for m in markers)
    if total:
        rated = [m for m in markers if m["ratio"] is not None]
        if rated:
            top_marker = max(rated, key=lambda m: m["ratio"] / m["limit"])
            ratio = f"{top_marker['ratio']:.1f} ({top_marker['rule']}, limit {top_marker['limit']:g})"
        else:
            ratio = "not given by the deck's rules " + ", ".join(sorted(by_rule))
        failures.append(f"{total} markers break the deck's limit, worst ratio {ratio}")
    return failures


if __name__ == "__main__":
    try:
        problems = main()
    except CheckError as error:
        problems = [f"could not run: {error}"]
    except (KeyError, ValueError, IndexError, OSError) as error:
        problems = [f"could not run: {type(error).__name__} {error}"]
    print()
    if problems:
        print("OWN FAIL antenna: " + "; ".join(problems))
        sys.exit(1)
    print("OWN PASS antenna")
