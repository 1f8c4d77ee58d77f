#!/usr/bin/env python3
import argparse
import json
import re
import sys

RESETS = ["mc_rst_n", "fab_rst_n"]

# scan held off
FUNCTIONAL = {"test_mode": 0, "scan_en": 0}

GATES = {
    "$_BUF_": ("A",), "$_NOT_": ("A",), "$_AND_": ("A", "B"), "$_NAND_": ("A", "B"),
    "$_OR_": ("A", "B"), "$_NOR_": ("A", "B"), "$_XOR_": ("A", "B"), "$_XNOR_": ("A", "B"),
    "$_ANDNOT_": ("A", "B"), "$_ORNOT_": ("A", "B"), "$_MUX_": ("A", "B", "S"),
    "$_NMUX_": ("A", "B", "S"), "$_AOI3_": ("A", "B", "C"), "$_OAI3_": ("A", "B", "C"),
    "$_AOI4_": ("A", "B", "C", "D"), "$_OAI4_": ("A", "B", "C", "D"),
}
X = None


def t_not(a):
    return X if a is X else 1 - a


def t_and(*values):
    if 0 in values:
        return 0
    return X if X in values else 1


def t_or(*values):
    if 1 in values:
        return 1
    return X if X in values else 0


def t_xor(a, b):
    return X if a is X or b is X else a ^ b


def t_mux(a, b, s):
    if s == 0:
        return a
    if s == 1:
        return b
    return a if a == b and a is not X else X


def evaluate(kind, v):
    if kind == "$_BUF_":
        return v["A"]
    if kind == "$_NOT_":
        return t_not(v["A"])
    if kind == "$_AND_":
        return t_and(v["A"], v["B"])
    if kind == "$_NAND_":
        return t_not(t_and(v["A"], v["B"]))
    if kind == "$_OR_":
        return t_or(v["A"], v["B"])
    if kind == "$_NOR_":
        return t_not(t_or(v["A"], v["B"]))
    if kind == "$_XOR_":
        return t_xor(v["A"], v["B"])
    if kind == "$_XNOR_":
        return t_not(t_xor(v["A"], v["B"]))
    if kind == "$_ANDNOT_":
        return t_and(v["A"], t_not(v["B"]))
    if kind == "$_ORNOT_":
        return t_or(v["A"], t_not(v["B"]))
    if kind == "$_MUX_":
        return t_mux(v["A"], v["B"], v["S"])
    if kind == "$_NMUX_":
        return t_not(t_mux(v["A"], v["B"], v["S"]))
    if kind == "$_AOI3_":
        return t_not(t_or(t_and(v["A"], v["B"]), v["C"]))
    if kind == "$_OAI3_":
        return t_not(t_and(t_or(v["A"], v["B"]), v["C"]))
    if kind == "$_AOI4_":
        return t_not(t_or(t_and(v["A"], v["B"]), t_and(v["C"], v["D"])))
    return t_not(t_and(t_or(v["A"], v["B"]), t_or(v["C"], v["D"])))


class Flop:
    """One flop after techmap: $_DFF_, $_DFFE_, $_SDFF_, $_SDFFE_, $_SDFFCE_ and their polarities."""

    PATTERN = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE)_([PN])([PN01]*)_$")

    def __init__(self, name, kind, conn):
        match = self.PATTERN.match(kind)
        if not match:
            raise ValueError(kind)
        family, clock, rest = match.groups()
        self.name = name
        self.kind = kind
        self.d = conn["D"][0]
        self.q = conn["Q"][0]
        self.clock = conn["C"][0]
        self.arst = None
        self.srst = None
        self.enable = None
        self.sync_reset_first = True
        if family == "DFF" and len(rest) == 2:
            self.arst = (conn["R"][0], rest[0] == "P", str(rest[1]))
        elif family == "ALDFF" and len(rest) == 1:
            self.arst = (conn["L"][0], rest[0] == "P", conn["AD"][0])
        elif family == "ALDFFE" and len(rest) == 2:
            self.arst = (conn["L"][0], rest[0] == "P", conn["AD"][0])
            self.enable = (conn["E"][0], rest[1] == "P")
        elif family == "DFFE" and len(rest) == 1:
            self.enable = (conn["E"][0], rest[0] == "P")
        elif family == "DFFE" and len(rest) == 3:
            self.arst = (conn["R"][0], rest[0] == "P", str(rest[1]))
            self.enable = (conn["E"][0], rest[2] == "P")
        elif family == "SDFF" and len(rest) == 2:
            self.srst = (conn["R"][0], rest[0] == "P", int(rest[1]))
        elif family in ("SDFFE", "SDFFCE") and len(rest) == 3:
            self.srst = (conn["R"][0], rest[0] == "P", int(rest[1]))
            self.enable = (conn["E"][0], rest[2] == "P")
            self.sync_reset_first = family == "SDFFE"
        elif not (family == "DFF" and rest == ""):
            raise ValueError(kind)

    def inputs(self):
        bits = [self.d]
        for part in (self.srst, self.enable):
            if part:
                bits.append(part[0])
        return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="offing_rse")
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        design = json.load(open(args.netlist))
        module = design["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        print(f"CHECK FAIL: cannot read {args.netlist}: {error}")
        return 1

    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"

    def label(bit):
        return names.get(bit, f"net {bit}")

    port_bits = {name: port["bits"] for name, port in module["ports"].items()}
    for name in RESETS + list(FUNCTIONAL):
        if name not in port_bits:
            print(f"CHECK FAIL: port {name} not found")
            return 1

    gates = []
    flops = []
    gate_outputs = {}
    free = set()
    gated_clock = {}
    unknown = []
    for name, cell in module["cells"].items():
        kind = cell["type"]
        conn = cell["connections"]
        if kind in GATES:
            gates.append((name, kind, conn))
            gate_outputs[conn["Y"][0]] = (kind, conn)
        elif kind.startswith("$_") and "DFF" in kind:
            try:
                flops.append(Flop(name, kind, conn))
            except (ValueError, KeyError):
                unknown.append((name, kind, conn))
        elif kind == "ICGx2_ASAP7_75t_SL":
            gated_clock[conn["GCLK"][0]] = (conn["ENA"][0], conn["SE"][0])
        elif kind in ("fakeram_256x128", "fakeregfile_64x64"):
            directions = cell.get("port_directions", {})
            for port, bits in conn.items():
                if directions[port] == "output":
                    free.update(bit for bit in bits if isinstance(bit, int))
        else:
            print(f"CHECK FAIL: cell {name} of kind {kind} is not understood")
            return 1

    # a flop of another kind passes only if nothing reads it, as for a variable local to a block
    read = set()
    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port, "input") != "output":
                read.update(bit for bit in bits if isinstance(bit, int))
    for port in module["ports"].values():
        if port["direction"] != "input":
            read.update(bit for bit in port["bits"] if isinstance(bit, int))
    for name, kind, conn in unknown:
        if any(bit in read for bit in conn.get("Q", [])):
            print(f"CHECK FAIL: flop {name} of kind {kind} is not understood")
            return 1

    # order of the gates from their inputs
    order = []
    state = {}

    def visit(bit):
        stack = [(bit, False)]
        while stack:
            node, done = stack.pop()
            if done:
                state[node] = 2
                order.append(node)
                continue
            if state.get(node) == 2 or node not in gate_outputs:
                continue
            if state.get(node) == 1:
                continue
            state[node] = 1
            stack.append((node, True))
            kind, conn = gate_outputs[node]
            for port in GATES[kind]:
                source = conn[port][0]
                if isinstance(source, int) and source in gate_outputs:
                    if state.get(source) == 1:
                        raise RuntimeError(f"combinational loop through {label(source)}")
                    stack.append((source, False))

    try:
        for bit in gate_outputs:
            visit(bit)
    except RuntimeError as error:
        print(f"CHECK FAIL: {error}")
        return 1

    def settle(values):
        def value(bit):
            if bit in ("0", "1"):
                return int(bit)
            if isinstance(bit, int):
                return values.get(bit, X)
            return X
        for bit in order:
            kind, conn = gate_outputs[bit]
            values[bit] = evaluate(kind, {port: value(conn[port][0]) for port in GATES[kind]})
        return value

    def active(level, high):
        return X if level is X else int(level == (1 if high else 0))

    lines = []
    violations = 0
    for reset in RESETS:
        # the asserted state: the pin low, scan off, every flop that it clears at its reset value
        values = {bit: 0 for bit in port_bits[reset]}
        for name, level in FUNCTIONAL.items():
            for bit in port_bits[name]:
                values[bit] = level
        cleared = set()
        while True:
            value = settle(values)
            changed = False
            for flop in flops:
                if flop.arst and flop.name not in cleared and active(value(flop.arst[0]), flop.arst[1]) == 1:
                    cleared.add(flop.name)
                    values[flop.q] = value(flop.arst[2])
                    changed = True
            if not changed:
                break

        # nets that move with the assertion, before any clock edge
        tainted = set(bit for bit in port_bits[reset] if isinstance(bit, int))
        for flop in flops:
            if flop.name in cleared:
                tainted.add(flop.q)
        for bit in order:
            kind, conn = gate_outputs[bit]
            if any(conn[port][0] in tainted for port in GATES[kind]):
                tainted.add(bit)

        examined = len(flops) - len(cleared)
        reached = 0
        synchronous = 0
        found = []
        for flop in flops:
            if flop.name in cleared:
                continue
            inputs = flop.inputs()
            enable_gate = gated_clock.get(flop.clock)
            if enable_gate:
                inputs += list(enable_gate)
            if not any(bit in tainted for bit in inputs):
                continue
            reached += 1
            next_value = value(flop.d)
            if flop.enable:
                enabled = active(value(flop.enable[0]), flop.enable[1])
                next_value = t_mux(X, next_value, enabled)
            if enable_gate:
                next_value = t_mux(X, next_value, t_or(value(enable_gate[0]), value(enable_gate[1])))
            if flop.srst:
                asserted = active(value(flop.srst[0]), flop.srst[1])
                if flop.sync_reset_first or not flop.enable:
                    next_value = t_mux(next_value, flop.srst[2], asserted)
                else:
                    enabled = active(value(flop.enable[0]), flop.enable[1])
                    next_value = t_mux(next_value, flop.srst[2], t_and(asserted, enabled))
            # a reset clears the flop when its next value is a constant while the reset is asserted
            if next_value is X:
                found.append(label(flop.q))
            else:
                synchronous += 1

        lines.append(f"{reset}: {len(cleared)} flops cleared at the assertion, {reached} of the other {examined} "
                     f"see it in their next value, {synchronous} of those cleared by it at the next edge, "
                     f"{len(found)} not cleared")
        for name in sorted(found):
            lines.append(f"  {reset} reaches {name}, which it does not clear")
        violations += len(found)

    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")
    if violations:
        print(f"CHECK FAIL: {violations} flops take their next value from a reset's assertion without being cleared by it")
        return 1
    print("CHECK PASS: every flop that a reset's assertion reaches is cleared by that reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
