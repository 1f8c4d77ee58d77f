#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_pins import DefError, placed_shapes, read_pins


# neighbour of each edge, the south edge split by port
def neighbour(side, name):
    if side == "north":
        return "mesh_stop"
    if side == "south":
        if name.startswith("fast_"):
            return "fast_controller"
        if name.startswith("slow_"):
            return "slow_controller"
        return "clock_reset"
    if side == "west":
        return "test_controller"
    return f"{side}_edge"


def edge_of(shape, die):
    layer, x0, y0, x1, y1 = shape
    touched = []
    if y1 == die[3]:
        touched.append("north")
    if y0 == die[1]:
        touched.append("south")
    if x0 == die[0]:
        touched.append("west")
    if x1 == die[2]:
        touched.append("east")
    return touched


def main():
    parser = argparse.ArgumentParser(description="pin order of each edge of a placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    arguments = parser.parse_args()

    try:
        units, die, pins = read_pins(arguments.def_file)
    except (DefError, OSError) as error:
        print(f"PIN ORDER FAIL: {error}")
        return 1

    rows = {}
    faults = []
    for name, pin in sorted(pins.items()):
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        try:
            shapes = placed_shapes(pin)
        except DefError as error:
            faults.append(str(error))
            continue
        if len(shapes) != 1:
            faults.append(f"pin {name} has {len(shapes)} shapes, where the order takes one")
            continue
        shape = shapes[0]
        sides = edge_of(shape, die)
        if len(sides) != 1:
            faults.append(f"pin {name} touches {len(sides)} edges of the die")
            continue
        side = sides[0]
        layer, x0, y0, x1, y1 = shape
        along = (x0 + x1) / 2 - die[0] if side in ("north", "south") else (y0 + y1) / 2 - die[1]
        rows.setdefault(neighbour(side, name), []).append((along / units, name, side, layer, pin["direction"] or "-"))

    if faults:
        for fault in faults:
            print(f"PIN ORDER FAIL: {fault}")
        return 1
    if not rows:
        print("PIN ORDER FAIL: no signal pin in the DEF")
        return 1

    os.makedirs(arguments.out_dir, exist_ok=True)
    for group, entries in sorted(rows.items()):
        entries.sort()
        path = os.path.join(arguments.out_dir, f"{group}.pins")
        with open(path, "w") as stream:
            stream.write(f"{'order':>5}  {'pin':<22} {'direction':<9} {'side':<5} {'layer':<5} {'offset_um':>10}\n")
            for order, (along, name, side, layer, direction) in enumerate(entries, 1):
                stream.write(f"{order:>5}  {name:<22} {direction.lower():<9} {side:<5} {layer:<5} {along:>10.3f}\n")
        first, last = entries[0], entries[-1]
        print(f"pin order {group}: {len(entries)} pins on the {first[2]} edge, {first[1]} at {first[0]:.3f} um to {last[1]} at {last[0]:.3f} um, in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
