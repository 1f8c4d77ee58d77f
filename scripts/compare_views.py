#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_pins import DefError, placed_shapes, read_pins


class ViewError(Exception):
    pass


# liberty

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}():;,])|([^\s{}():;,"]+))', re.S)


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    tokens = []
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        tokens.append(match.group(1) or match.group(2) or match.group(3))
    if text[position:].strip():
        raise ViewError(f"liberty: unparsed text near '{text[position:position + 40]}'")
    return tokens


def liberty_group(tokens, index):
    """Attributes and subgroups from tokens[index] up to the closing brace."""
    group = {"attributes": {}, "groups": []}
    while index < len(tokens):
        name = tokens[index]
        if name == "}":
            return group, index + 1
        if tokens[index + 1] == ":":
            group["attributes"][name] = tokens[index + 2].strip('"')
            index += 3
            if tokens[index] == ";":
                index += 1
            continue
        if tokens[index + 1] != "(":
            raise ViewError(f"liberty: unexpected '{tokens[index + 1]}' after {name}")
        close = tokens.index(")", index)
        arguments = [token.strip('"') for token in tokens[index + 2:close] if token != ","]
        index = close + 1
        if tokens[index] == "{":
            child, index = liberty_group(tokens, index + 1)
            child["type"] = name
            child["arguments"] = arguments
            group["groups"].append(child)
        else:
            group["attributes"][name] = arguments
            if tokens[index] == ";":
                index += 1
    return group, index


def numbers(values):
    return [[float(value) for value in row.split(",")] for row in values]


def read_liberty(path):
    with open(path) as stream:
        tokens = liberty_tokens(stream.read())
    if tokens[:2] != ["library", "("]:
        raise ViewError(f"{path}: not a Liberty library")
    close = tokens.index(")")
    library, _ = liberty_group(tokens, close + 2)
    templates = {}
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            attributes = group["attributes"]
            indices = [numbers(attributes[key])[0] for key in ("index_1", "index_2") if key in attributes]
            variables = [attributes[key] for key in ("variable_1", "variable_2") if key in attributes]
            templates[group["arguments"][0]] = (variables, indices)
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, where a block view has one")
    pins = {}
    for group in cells[0]["groups"]:
        for pin in [group] if group["type"] == "pin" else group["groups"] if group["type"] == "bus" else []:
            if pin["type"] == "pin":
                pins[pin["arguments"][0]] = pin
    return templates, pins


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def lookup(templates, table, point):
    if table["arguments"][0] == "scalar":
        return numbers(table["attributes"]["values"])[0][0]
    variables, indices = templates[table["arguments"][0]]
    attributes = table["attributes"]
    indices = [numbers(attributes[f"index_{axis + 1}"])[0] if f"index_{axis + 1}" in attributes else indices[axis]
               for axis in range(len(variables))]
    values = numbers(attributes["values"])
    place = [interpolate(indices[axis], point[variables[axis]]) for axis in range(len(variables))]
    if len(variables) == 1:
        lower, upper, share = place[0]
        row = values[0]
        return row[lower] + share * (row[upper] - row[lower])
    (row_low, row_high, row_share), (column_low, column_high, column_share) = place

    def along(row):
        return values[row][column_low] + column_share * (values[row][column_high] - values[row][column_low])

    return along(row_low) + row_share * (along(row_high) - along(row_low))


def liberty_value(templates, pins, port, clock, kind, load):
    if port not in pins:
        raise ViewError(f"liberty has no pin {port}")
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": load}
    wanted = {"setup": "setup_rising", "hold": "hold_rising", "max": "rising_edge", "min": "rising_edge"}[kind]
    found = []
    for timing in pins[port]["groups"]:
        attributes = timing["attributes"]
        if timing["type"] != "timing" or attributes.get("timing_type") != wanted:
            continue
        # the model keeps its early clock-to-output arcs in the groups with an sdf_cond
        if kind in ("max", "min") and ("sdf_cond" in attributes) != (kind == "min"):
            continue
        if attributes.get("related_pin") != clock:
            continue
        tables = ("rise_constraint", "fall_constraint") if kind in ("setup", "hold") else ("cell_rise", "cell_fall")
        values = [lookup(templates, table, point) for table in timing["groups"] if table["type"] in tables]
        if not values:
            raise ViewError(f"liberty {port} {wanted} has no table")
        found.append(min(values) if kind == "min" else max(values))
    if len(found) > 1:
        raise ViewError(f"liberty {port}: {len(found)} {kind} arcs from {clock}, where one is expected")
    return found[0] if found else None


# block timing

LINE = re.compile(r"^\s*((?:-?\d+\.\d+\s+)*)([v^]\s+)?(.*?)\s*$")


def report_lines(text):
    lines = []
    for raw in text.splitlines():
        match = LINE.match(raw)
        values = [float(value) for value in match.group(1).split()]
        if values:
            lines.append((values, match.group(3)))
    return lines


def read_paths(path):
    arcs = []
    with open(path) as stream:
        text = stream.read()
    blocks = re.split(r"^arc (\S+) (input|output) (max|min)\n", text, flags=re.M)
    if blocks[0].strip():
        raise ViewError(f"{path}: text before the first arc")
    for at in range(1, len(blocks), 4):
        port, direction, side, report = blocks[at:at + 4]
        arcs.append((port, direction, side, block_figure(port, direction, side, report, path)))
    if not arcs:
        raise ViewError(f"{path}: no arc")
    return arcs


def block_figure(port, direction, side, report, path):
    if re.search(r"^No paths found", report, flags=re.M) and "data arrival time" not in report:
        return None
    if "data arrival time" not in report or "slack" not in report:
        raise ViewError(f"{path}: unparsed report for {port} {direction} {side}")
    launch_text, capture_text = report.split("data arrival time", 1)
    launch = report_lines(launch_text)
    capture = report_lines(capture_text.split("data required time", 1)[0])
    arrival = float(re.search(r"(-?\d+\.\d+)\s+data arrival time", report).group(1))

    def clock_port(lines):
        ports = [description for _, description in lines if description.endswith("(in)")]
        return ports[0][:-len(" (in)")] if ports else None

    def edge_time(lines):
        edges = [values[-1] for values, description in lines if re.fullmatch(r"clock \S+ \((rise|fall) edge\)", description)]
        if not edges:
            raise ViewError(f"{path}: no clock edge for {port} {direction} {side}")
        return edges[0]

    if direction == "output":
        if not any(description == f"{port} (out)" for _, description in launch):
            raise ViewError(f"{path}: {port} {side} path does not end at the port")
        load = re.search(rf"^ {re.escape(port)} output port pin (\S+)", report, flags=re.M)
        wire = re.search(r"^ Wire capacitance: (\S+)", report, flags=re.M)
        if not load or not wire:
            raise ViewError(f"{path}: no load of {port}")
        return {"clock": clock_port(launch), "figure": arrival - edge_time(launch), "load": float(load.group(1)),
                "wire": float(wire.group(1))}

    clock = clock_port(capture)
    port_times = [values[-1] for values, description in launch if description == f"{port} (in)"]
    if not port_times:
        raise ViewError(f"{path}: {port} {side} path does not start at the port")
    delay = arrival - port_times[-1]
    ends = ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time")
    first_end = next(index for index, (_, description) in enumerate(capture) if description in ends)
    clock_pin_time = capture[first_end - 1][0][-1]
    adjustments = sum(values[0] for values, description in capture
                      if description in ("clock reconvergence pessimism", "library setup time", "library hold time"))
    window = clock_pin_time + adjustments - edge_time(capture)
    figure = delay - window if side == "max" else window - delay
    return {"clock": clock, "figure": figure, "load": 0.0, "wire": None}


# abstract

def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstruction = False
    units = None
    with open(path) as stream:
        for raw in stream:
            words = raw.replace(";", " ; ").split()
            if not words:
                continue
            if words[:2] == ["DATABASE", "MICRONS"]:
                units = int(words[2])
            elif words[0] == "MACRO":
                if macro is not None:
                    raise ViewError(f"{path}: more than one macro")
                macro = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "OBS":
                in_obstruction = True
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obstruction:
                    obstructions.setdefault(layer, [])
            elif words[0] == "RECT":
                if units is None:
                    raise ViewError(f"{path}: RECT before the database units")
                rectangle = tuple(round(float(word) * units) for word in words[1:5])
                if in_obstruction:
                    obstructions[layer].append(rectangle)
                elif pin is not None:
                    pin["shapes"].append((layer, *rectangle))
                else:
                    raise ViewError(f"{path}: RECT outside a pin or obstruction")
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin["name"]:
                    pin = None
                elif in_obstruction and words[1] == macro:
                    in_obstruction = False
            elif words[0] == "END" and in_obstruction:
                in_obstruction = False
    if macro is None or size is None:
        raise ViewError(f"{path}: no macro or no size")
    return macro, size, units, pins, obstructions


def compare_pins(lef_path, def_path):
    macro, size, lef_units, lef_pins, obstructions = read_lef(lef_path)
    units, die, def_pins = read_pins(def_path)
    faults = []
    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    if abs(size[0] - die_size[0]) > 0.0005 or abs(size[1] - die_size[1]) > 0.0005:
        faults.append(f"size {size[0]} by {size[1]} against the die's {die_size[0]} by {die_size[1]}")
    scale = lef_units / units
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} is in the LEF only")
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name} is in the DEF only")
    compared = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        expected = sorted((layer, *(round(value * scale) for value in box)) for layer, *box in placed_shapes(def_pins[name]))
        written = sorted(lef_pins[name]["shapes"])
        compared += 1
        if written != expected:
            missing = [shape for shape in expected if shape not in written]
            extra = [shape for shape in written if shape not in expected]
            faults.append(f"pin {name}: {len(missing)} DEF shapes missing from the LEF (first {missing[:1]}), {len(extra)} LEF shapes not in the DEF (first {extra[:1]})")
    for supply in ("VDD", "VSS"):
        layers = {shape[0] for shape in lef_pins.get(supply, {"shapes": []})["shapes"]}
        for layer in ("M8", "M9"):
            if layer not in layers:
                faults.append(f"supply pin {supply} has no shape on {layer}")
    sides = {}
    for name, pin in lef_pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            side = ("north" if y1 == round(size[1] * lef_units) else "south" if y0 == 0 else
                    "west" if x0 == 0 else "east" if x1 == round(size[0] * lef_units) else "inside")
            sides.setdefault((side, layer), 0)
            sides[(side, layer)] += 1
    supplies = {supply: {layer: sum(1 for shape in lef_pins[supply]["shapes"] if shape[0] == layer)
                         for layer in sorted({shape[0] for shape in lef_pins[supply]["shapes"]})}
                for supply in ("VDD", "VSS") if supply in lef_pins}
    return {"macro": macro, "size": size, "compared": compared, "faults": faults, "sides": sides,
            "supplies": supplies, "obstructions": {layer: len(boxes) for layer, boxes in obstructions.items()}}


def read_derates(path):
    """The design-wide early and late derates of a flat SDC, as written by the timer."""
    derates = {}
    with open(path) as stream:
        for line in stream:
            match = re.fullmatch(r"set_timing_derate(?: -cell_delay)? -(early|late) (\S+)\s*", line)
            if match:
                derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise ViewError(f"{path}: no design-wide early and late derate")
    return derates


KINDS = {("input", "max"): "setup", ("input", "min"): "hold", ("output", "max"): "max", ("output", "min"): "min"}


def compare_timing(liberty_path, paths_path, sdc_path, tolerance):
    templates, pins = read_liberty(liberty_path)
    derates = read_derates(sdc_path)
    rows = []
    for port, direction, side, block in read_paths(paths_path):
        kind = KINDS[(direction, side)]
        if block is None:
            arcs = [timing for timing in pins.get(port, {"groups": []})["groups"] if timing["type"] == "timing"
                    and timing["attributes"].get("timing_type") in ("setup_rising", "hold_rising", "rising_edge")]
            rows.append({"port": port, "kind": kind, "clock": "-", "liberty": None, "derated": None, "block": None,
                         "difference": None, "wire": None, "fault": f"the block has no path, the view {len(arcs)} arcs" if arcs else None})
            continue
        # a timer at the top counts the view's output pin capacitance, which holds the port net's own wire,
        # into the load of the arc
        load = block["load"] + (float(pins[port]["attributes"]["capacitance"]) if direction == "output" and port in pins else 0.0)
        value = liberty_value(templates, pins, port, block["clock"], kind, load)
        if value is None:
            rows.append({"port": port, "kind": kind, "clock": block["clock"], "liberty": None, "derated": None,
                         "block": block["figure"], "difference": None, "wire": block["wire"],
                         "fault": "the block has a path, the view no arc"})
            continue
        # the model's clock-to-output arcs carry no derate, which the top applies to them as to every cell;
        # its setup and hold checks already hold the block's derates
        derated = value * {"max": derates["late"], "min": derates["early"]}.get(kind, 1.0)
        difference = derated - block["figure"]
        rows.append({"port": port, "kind": kind, "clock": block["clock"], "liberty": value, "derated": derated,
                     "block": block["figure"], "difference": difference, "wire": block["wire"],
                     "fault": f"{difference:+.2f} ps" if abs(difference) > tolerance else None})
    return rows


def number(value):
    return "-" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description="timing views and abstract of the block against its own timing and DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--view", nargs=3, action="append", default=[], metavar=("LIBERTY", "PATHS", "SDC"),
                        help="a timing view, the block's paths of the same session and the flat constraints of its mode")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--table", help="file for every compared arc")
    parser.add_argument("--show", type=int, default=20, help="arcs over the tolerance listed for each view")
    arguments = parser.parse_args()

    failed = False
    try:
        pins = compare_pins(arguments.lef, arguments.def_file)
        print(f"abstract {pins['macro']} {pins['size'][0]} by {pins['size'][1]} um, {pins['compared']} pins compared with the DEF")
        for (side, layer), count in sorted(pins["sides"].items()):
            print(f"  signal pins {side} {layer} {count}")
        for supply, layers in pins["supplies"].items():
            print(f"  supply {supply} " + ", ".join(f"{layer} {count}" for layer, count in layers.items()))
        print("  obstructions " + ", ".join(f"{layer} {count}" for layer, count in pins["obstructions"].items()))
        for fault in pins["faults"]:
            print(f"COMPARE FAIL: {fault}")
            failed = True
        if not arguments.view:
            raise ViewError("no timing view given")
        table = open(arguments.table, "w") if arguments.table else None
        if table:
            table.write(f"{'view':<26} {'port':<20} {'arc':<6} {'clock':<10} {'liberty':>8} {'derated':>8} {'block':>8} {'difference':>10} {'wire_ff':>7}\n")
        for liberty, paths, sdc in arguments.view:
            view = os.path.basename(liberty)
            rows = compare_timing(liberty, paths, sdc, arguments.tolerance_ps)
            timed = [row for row in rows if row["difference"] is not None]
            faults = [row for row in rows if row["fault"]]
            print(f"view {view}: {len(timed)} arcs compared, {len(rows) - len(timed)} without a path, tolerance {arguments.tolerance_ps} ps, {len(faults)} over")
            for kind in ("setup", "hold", "max", "min"):
                kinds = [row for row in timed if row["kind"] == kind]
                if kinds:
                    worst = max(kinds, key=lambda row: abs(row["difference"]))
                    print(f"  {kind:<5} {len(kinds):>4} arcs, worst {worst['difference']:+.2f} ps at {worst['port']}")
            for row in faults[:arguments.show]:
                print(f"COMPARE FAIL: {view} {row['port']} {row['kind']}: {row['fault']} (view {number(row['derated'])} ps, block {number(row['block'])} ps)")
            if len(faults) > arguments.show:
                print(f"COMPARE FAIL: {view}: {len(faults) - arguments.show} more arcs over the tolerance")
            failed = failed or bool(faults)
            if table:
                for row in rows:
                    table.write(f"{view:<26} {row['port']:<20} {row['kind']:<6} {row['clock']:<10} {number(row['liberty']):>8} {number(row['derated']):>8} "
                                f"{number(row['block']):>8} {number(row['difference']):>10} {number(row['wire']):>7}\n")
        if table:
            table.close()
    except (ViewError, DefError, OSError, ValueError, IndexError, KeyError, StopIteration) as error:
        print(f"COMPARE FAIL: {type(error).__name__}: {error}")
        return 1
    print("COMPARE FAIL" if failed else "COMPARE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
