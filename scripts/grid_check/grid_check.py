#!/usr/bin/env python3
# Grid drop and current density

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

BIN = 20000

# A via row whose merged nodes both lie off every via is given the nearest
# via within twice this distance (dbu) of its two ends together
REACH = 5000

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Shapes are tried in this order, and a segment takes its width from the
# first group that holds it, so a follow-pin is judged alone and not with
# the cell pins over it. Macro, pad and port pins come third.
WIRE_GROUPS = {"STRIPE": 0, "RING": 0, "FOLLOWPIN": 0, "COREWIRE": 0, "PADRING": 0, "BLOCKRING": 0,
               "NONE": 0, "VIA": 1, "DRCFILL": 1, "CELL": 3}
LAST_GROUP = 3


# Names of the shape kinds in the report. Straps, rings, follow-pins and
# macro pins are told apart by width as well.
KINDS = {"STRIPE": "strap", "RING": "ring", "FOLLOWPIN": "follow-pin", "BLOCK": "macro pins", "VIA": "via metal",
         "DRCFILL": "via metal", "CELL": "cell pins", "PORT": "port pins", "COVER": "bond pad", "NONE": "wire"}
SIZED = {"STRIPE", "RING", "FOLLOWPIN", "BLOCK"}


class Failure(Exception):
    pass


def wire_class(kind, width, units):
    name = KINDS.get(kind, "pad pins" if kind.startswith("PAD") else kind.lower())
    return f"{name} {width / units:g} um" if kind in SIZED else name


def say(text):
    print(f"grid_check: {text}", flush=True)


def read_lef(path):
    limits = {}
    order = []
    kinds = {}
    layer = None
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read the technology LEF {path}: {error}")
    statements = re.sub(r"#[^\n]*", "", text)
    for line in statements.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer = words[1]
            order.append(layer)
        elif words[0] == "END" and len(words) >= 2 and words[1] == layer:
            layer = None
        elif layer and words[0] == "TYPE":
            kinds[layer] = words[1].rstrip(";")
        elif layer and words[0] == "DCCURRENTDENSITY":
            match = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line.strip())
            if not match:
                raise Failure(f"{layer}: cannot read this DCCURRENTDENSITY statement: {line.strip()}")
            limits[layer] = float(match[1])
    return limits, order, kinds


def read_shapes(path):
    units = None
    supplies = {}
    wires = defaultdict(list)
    vias = defaultdict(list)
    try:
        stream = open(path)
    except OSError as error:
        raise Failure(f"cannot read the shapes file {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "units":
                    units = int(fields[1])
                elif fields[0] == "net":
                    supplies[fields[1]] = fields[2]
                elif fields[0] == "wire":
                    wires[fields[1], fields[2]].append((*map(int, fields[3:7]), fields[7]))
                elif fields[0] == "pin":
                    wires[fields[1], fields[2]].append((*map(int, fields[3:7]), fields[7]))
                elif fields[0] == "via":
                    net, bottom, top, cut, cuts = fields[1:6]
                    size = tuple(map(int, fields[10:12])) if len(fields) >= 12 else (0, 0)
                    vias[net, bottom, top].append((*map(int, fields[6:10]), cut, int(cuts), size))
                else:
                    raise ValueError(fields[0])
            except (ValueError, IndexError):
                raise Failure(f"{path} line {number} cannot be read: {line.strip()}")
    if units is None:
        raise Failure(f"{path} gives no database units")
    return units, supplies, wires, vias


class Index:
    """Boxes binned on a coarse grid, for point and segment look-ups."""

    def __init__(self, boxes):
        self.boxes = boxes
        self.bins = defaultdict(list)
        for number, box in enumerate(boxes):
            for x in range(box[0] // BIN, box[2] // BIN + 1):
                for y in range(box[1] // BIN, box[3] // BIN + 1):
                    self.bins[x, y].append(number)

    def near(self, x0, y0, x1, y1):
        found = set()
        for x in range(min(x0, x1) // BIN, max(x0, x1) // BIN + 1):
            for y in range(min(y0, y1) // BIN, max(y0, y1) // BIN + 1):
                found.update(self.bins.get((x, y), ()))
        return [self.boxes[number] for number in found]


def gap(box, x, y):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def wire_width(index, x0, y0, x1, y1):
    """The width that carries a segment, and the kind of shape that sets it."""
    along_x = abs(x1 - x0) >= abs(y1 - y0)
    candidates = index.near(x0, y0, x1, y1)

    length = max(abs(x1 - x0), abs(y1 - y0))

    # Give a segment shorter than a long shape's width that width, whichever
    # way it runs. The solver's segments at strap ends and corners are that
    # short and often diagonal, and across their own direction they would get
    # the strap's length as width.
    def extent(box):
        width, height = box[2] - box[0], box[3] - box[1]
        if max(width, height) >= 2 * min(width, height) and length <= min(width, height):
            return min(width, height)
        return height if along_x else width

    for group in range(LAST_GROUP + 1):
        holding = [box for box in candidates if WIRE_GROUPS.get(box[4], 2) <= group
                   and inside(box, x0, y0) and inside(box, x1, y1)]
        if holding:
            best = max(holding, key=extent)
            return extent(best), best[4]

    # Let a segment run over several abutting shapes, and take the narrowest
    # place along it. Testing the ends and the middle of every stretch
    # between two shape edges is enough.
    steps = {0.0, 1.0}
    for box in candidates:
        for edge, start, length in ((box[0], x0, x1 - x0), (box[2], x0, x1 - x0),
                                    (box[1], y0, y1 - y0), (box[3], y0, y1 - y0)):
            if length and 0 < (edge - start) / length < 1:
                steps.add((edge - start) / length)
    steps = sorted(steps)
    tests = steps + [(a + b) / 2 for a, b in zip(steps, steps[1:])]
    narrowest = None
    for t in tests:
        x, y = x0 + t * (x1 - x0), y0 + t * (y1 - y0)
        covering = [box for box in candidates if inside(box, x, y)]
        if not covering:
            return None, None
        widest = max(covering, key=extent)
        if narrowest is None or extent(widest) < narrowest[0]:
            narrowest = (extent(widest), widest[4])
    return narrowest


def read_rows(path, columns):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    with stream:
        reader = csv.DictReader(stream)
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            raise Failure(f"{path} has no column {', '.join(missing)}")
        yield from enumerate(reader, 2)


def number(row, column, path, line):
    try:
        value = float(row[column])
    except (TypeError, ValueError):
        raise Failure(f"{path} line {line}: {column} is not a number ({row[column]!r})")
    if not math.isfinite(value):
        raise Failure(f"{path} line {line}: {column} is {row[column]}")
    return value


def check_density(net, path, units, wires, vias, limits, order, scale, errors):
    """The worst share of the DC limit on each layer of one net."""
    indexes = {}
    via_indexes = {}
    worst = {}
    unmatched = []
    rows = 0
    via_rows = []

    def keep(layer, label, share, text, extra=None):
        entry = worst.setdefault((layer, label), [0, None, None, None])
        entry[0] += 1
        if entry[1] is None or share > entry[1]:
            entry[1:] = [share, text, extra]

    # Judge the wire segments and collect the via rows
    for line, row in read_rows(path, CURRENT_COLUMNS):
        rows += 1
        layer0, layer1 = row["Node0 Layer"], row["Node1 Layer"]
        x0, y0, x1, y1 = (round(number(row, column, path, line) * units) for column in
                          ("Node0 X location", "Node0 Y location", "Node1 X location", "Node1 Y location"))
        amperes = abs(number(row, "Current", path, line)) * scale
        if layer0 != layer1:
            via_rows.append((line, layer0, layer1, x0, y0, x1, y1, amperes))
            continue
        if layer0 not in limits:
            raise Failure(f"{path} line {line}: {layer0} has no DCCURRENTDENSITY in the technology LEF")
        if (net, layer0) not in indexes:
            indexes[net, layer0] = Index(wires.get((net, layer0), []))
        width, kind = wire_width(indexes[net, layer0], x0, y0, x1, y1)
        if width is None or width <= 0:
            unmatched.append(f"{layer0} ({x0 / units:g}, {y0 / units:g}) to ({x1 / units:g}, {y1 / units:g}) on line {line}")
            continue
        per_um = 1e3 * amperes / (width / units)
        share = 100 * per_um / limits[layer0]
        keep(layer0, wire_class(kind, width, units), share, f"{1e3 * amperes:.3g} mA in {width / units:g} um "
             f"at ({x0 / units:g}, {y0 / units:g}) to ({x1 / units:g}, {y1 / units:g})")
    if rows == 0:
        raise Failure(f"{path} has no rows")

    # Find the vias under each via row. The solver merges nearby nodes, so
    # the two ends of a row can sit apart, and one row can stand for several
    # cuts of a large via.
    found = []
    rows_per_via = defaultdict(int)
    for line, layer0, layer1, x0, y0, x1, y1, amperes in via_rows:
        pair = tuple(sorted((layer0, layer1), key=lambda layer: order.index(layer) if layer in order else -1))
        if pair not in via_indexes:
            via_indexes[pair] = Index(vias.get((net, *pair), []))
        near = via_indexes[pair].near(min(x0, x1) - REACH, min(y0, y1) - REACH, max(x0, x1) + REACH, max(y0, y1) + REACH)
        under = [via for via in near if inside(via, x0, y0) and inside(via, x1, y1)]
        under = under or [via for via in near if inside(via, x0, y0) or inside(via, x1, y1)]
        if not under and near:
            distance, via = min((gap(via, x0, y0) + gap(via, x1, y1), via) for via in near)
            under = [via] if distance <= 2 * REACH else []
        if not under:
            unmatched.append(f"via {layer0} to {layer1} at ({x0 / units:g}, {y0 / units:g}) on line {line}")
            continue
        for via in under:
            rows_per_via[via] += 1
        found.append((under, x0, y0, amperes))

    # Share each via's cuts equally among its rows, since the solver does
    # not say which cuts a merged row stands for
    for under, x, y, amperes in found:
        cuts, via = min(((via[5] / rows_per_via[via], via) for via in under), key=lambda entry: entry[0])
        cut = via[4]
        if cut not in limits:
            raise Failure(f"{path}: the cut layer {cut} has no DCCURRENTDENSITY in the technology LEF")
        if cuts <= 0:
            raise Failure(f"{path}: the via at ({x / units:g}, {y / units:g}) has no cuts")
        per_cut = 1e3 * amperes / cuts
        share = 100 * per_cut / limits[cut]

        # Read the limit as the LEF standard defines it for a cut layer too,
        # per square micrometre of cut, for the report only
        area = via[6][0] * via[6][1] / units ** 2
        per_area = 100 * per_cut / (limits[cut] * area) if area > 0 else None
        label = f"{via[5]} cuts, {(via[2] - via[0]) / units:g} x {(via[3] - via[1]) / units:g} um"
        keep(cut, label, share, f"{1e3 * amperes:.3g} mA through {cuts:.3g} of {via[5]} cuts at "
             f"({x / units:g}, {y / units:g})", per_area)

    if unmatched:
        errors.append(f"{net}: {len(unmatched)} rows of {path} lie on no wire or via of the net, "
                      f"first {'; '.join(unmatched[:3])}")
    say(f"{net} current file read, {rows} rows, {len(via_rows)} of them vias")
    return worst


def check_drop(net, path, nominal, supply, scale):
    """The worst drop of one net, in volts, with its place."""
    worst = None
    rows = 0
    for line, row in read_rows(path, VOLTAGE_COLUMNS):
        rows += 1
        volts = number(row, "Voltage", path, line)
        if nominal > 0 and volts > nominal + 1e-3:
            raise Failure(f"{path} line {line}: {volts:g} V lies above the {nominal:g} V supply, "
                          "so the run was made at another voltage")
        drop = abs(nominal - volts) * scale
        if worst is None or drop > worst[0]:
            worst = (drop, f"{row['Instance']}/{row['Terminal']} ({row['X location']}, {row['Y location']})")
    if worst is None:
        raise Failure(f"{path} has no rows")
    say(f"{net} voltage file read, {rows} rows")
    return worst


def read_power(paths, base, ir_folder, nets):
    """The factor from the ir run's power to the highest workload power of the corners."""
    core = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Failure(f"cannot read the power report {path}: {error}")
        found = re.findall(r"^workload_power: (\w+), ([0-9.]+) mW in all, ([0-9.]+) mW in the pad cells, "
                           r"([0-9.]+) mW in the core$", text, re.M)
        if len(found) != 1:
            raise Failure(f"{path} gives no single workload power line")
        corner, total, pads, inside = found[0]
        core[corner] = float(inside)
        say(f"workload power at the {corner} corner {float(total):.2f} mW, {float(inside):.2f} mW without the pad cells")
    if base not in core:
        raise Failure(f"no power report is of the {base} corner, at which the ir run was made")

    # The ir run must have solved the grid at the base corner's power
    for net in nets:
        log = Path(ir_folder) / f"{net}.log"
        try:
            match = re.search(r"^Total power\s*:\s*([0-9.eE+-]+) W", log.read_text(), re.M)
        except OSError as error:
            raise Failure(f"cannot read the ir log {log}: {error}")
        if not match:
            raise Failure(f"{log} gives no total power")
        solved = 1e3 * float(match[1])
        if abs(solved - core[base]) > 0.01 * core[base]:
            raise Failure(f"{log} solved {net} at {solved:.3g} mW, the {base} corner's core draws {core[base]:.2f} mW")
    peak = max(core, key=core.get)
    return peak, core[peak] / core[base]


def main():
    parser = argparse.ArgumentParser(description="Static drop and DC current density of the supply grid.")
    parser.add_argument("--shapes", required=True, help="supply shapes written by grid_shapes.tcl")
    parser.add_argument("--lef", required=True, help="technology LEF with the DCCURRENTDENSITY limits")
    parser.add_argument("--ir", required=True, help="folder with NET.voltage.csv and NET.current.csv")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2, help="supply of the power nets, volts")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the run's currents")
    parser.add_argument("--power", nargs="+", help="workload power reports of the corners; the currents are "
                        "scaled further from the ir run's corner to the one of highest power")
    parser.add_argument("--power-base", default="typ", help="corner of the ir run")
    parser.add_argument("--drop", type=float, default=2.0, help="largest drop, percent of the supply")
    parser.add_argument("--density", type=float, default=70.0, help="largest density, percent of the LEF limit")
    options = parser.parse_args()

    errors = []
    over = 0
    scale = options.scale
    basis = "the run's currents"
    try:
        if options.power:
            peak, ratio = read_power(options.power, options.power_base, options.ir, options.nets)
            scale = options.scale * ratio
            basis = f"the {peak} corner's workload power"
            say(f"highest power at the {peak} corner, {ratio:.4f} times the ir run's; currents scaled by "
                f"{options.scale:g} x {ratio:.4f} = {scale:.4f}")
        limits, order, kinds = read_lef(options.lef)
        say(f"{len(limits)} layer limits read from {options.lef}")
        units, supplies, wires, vias = read_shapes(options.shapes)
        say(f"{sum(map(len, wires.values()))} wire and pin shapes and {sum(map(len, vias.values()))} vias "
            f"read from {options.shapes}")
        for net in options.nets:
            if net not in supplies:
                raise Failure(f"{net} is not a supply net of the database")
            folder = Path(options.ir)
            nominal = options.supply if supplies[net] == "POWER" else 0.0
            drop, place = check_drop(net, folder / f"{net}.voltage.csv", nominal, options.supply, scale)
            worst = check_density(net, folder / f"{net}.current.csv", units, wires, vias, limits, order,
                                  scale, errors)

            # Print the drop and the worst density of each class of shape
            share = 100 * drop / options.supply
            verdict = "pass" if share <= options.drop else "FAIL"
            over += verdict == "FAIL"
            say(f"{net:4} drop      {share:6.2f}% of {options.supply:g} V (limit {options.drop:g}%), "
                f"{1e3 * drop:.3g} mV at {place}  {verdict}")
            for layer, label in sorted(worst, key=lambda key: (order.index(key[0]), key[1])):
                count, share, text, per_area = worst[layer, label]
                cut = kinds.get(layer) == "CUT"
                unit = "mA/cut" if cut else "mA/um"
                name = f"{layer} {label}"
                what = f"{count} {'via rows' if cut else 'segments'}"

                # Report the cells' own pins without judging them, because
                # they belong to the cell library and carry one cell's current
                if label == "cell pins":
                    say(f"{net:4} {name:34} {share:6.2f}% of {limits[layer]:g} {unit}, {what}, {text}  not judged")
                    continue
                note = f", {per_area:.0f}% read per um2 of cut" if per_area is not None else ""
                verdict = "pass" if share <= options.density else "FAIL"
                over += verdict == "FAIL"
                say(f"{net:4} {name:34} {share:6.2f}% of {limits[layer]:g} {unit} (limit {options.density:g}%), "
                    f"{what}, {text}{note}  {verdict}")
    except Failure as error:
        errors.append(str(error))

    for error in errors:
        say(f"error: {error}")
    if over or errors:
        say(f"FAIL, {over} figures over their limits and {len(errors)} errors")
        return 1
    say(f"PASS, {' and '.join(options.nets)} within {options.drop:g}% drop and {options.density:g}% of the "
        f"DC current limit at {options.scale:g} times {basis}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
