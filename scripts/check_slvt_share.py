#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_NETLIST = ROOT / "build/flow/synth/offing_rse.v"
LIMIT_PCT = 28

FLAVOURS = [("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"), ("SRAM", "SRAM")]
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|TAPCELL_WITH_FILLER|FILLER|FILLERxp5|DECAPx\w+)_ASAP7_75t_\w+$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`\w+[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<symbol>[()\[\]{},;:.#=~&|^+\-*/?!<>@])
""", re.S | re.X)

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "tri0", "tri1",
    "supply0", "supply1", "wand", "wor", "parameter", "localparam", "defparam",
    "assign", "genvar", "specparam",
}
BEHAVIOUR = {
    "always", "always_ff", "always_comb", "always_latch", "initial", "final",
    "begin", "end", "if", "else", "case", "function", "task", "generate", "for",
}
OPENING = {"(": ")", "[": "]", "{": "}"}


class NetlistError(Exception):
    pass


class Tokens:
    def __init__(self, text):
        self.items = []
        position = 0
        line = 1
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                end = text.find("\n", position)
                fragment = text[position:end if end >= 0 else len(text)]
                raise NetlistError(f"line {line}: cannot read '{fragment.strip()[:60]}'")
            kind = match.lastgroup
            value = match.group()
            if kind not in ("space", "comment", "attribute", "directive"):
                self.items.append((kind, value, line))
            line += value.count("\n")
            position = match.end()
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            return (None, None, self.items[-1][2] if self.items else 0)
        return self.items[self.index]

    def take(self):
        item = self.peek()
        if item[0] is None:
            raise NetlistError(f"line {item[2]}: file ends inside a statement")
        self.index += 1
        return item

    def expect(self, value):
        kind, found, line = self.take()
        if found != value:
            raise NetlistError(f"line {line}: expected '{value}', found '{found}'")

    def name(self):
        kind, value, line = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"line {line}: expected a name, found '{value}'")
        return value

    # skip a bracketed group, the opening bracket being the next token
    def group(self):
        kind, value, line = self.take()
        if value not in OPENING:
            raise NetlistError(f"line {line}: expected a bracket, found '{value}'")
        stack = [OPENING[value]]
        while stack:
            kind, value, inner = self.take()
            if value in OPENING:
                stack.append(OPENING[value])
            elif value in (")", "]", "}"):
                if value != stack.pop():
                    raise NetlistError(f"line {inner}: unbalanced '{value}'")
            elif value == ";":
                raise NetlistError(f"line {inner}: ';' inside brackets opened on line {line}")

    def statement(self):
        while True:
            kind, value, line = self.peek()
            if value == ";":
                self.take()
                return
            if value in OPENING:
                self.group()
            elif value in ("module", "endmodule"):
                raise NetlistError(f"line {line}: statement not closed by ';'")
            else:
                self.take()


def parse_netlist(text):
    tokens = Tokens(text)
    modules = {}
    while tokens.peek()[0] is not None:
        kind, value, line = tokens.take()
        if value not in ("module", "macromodule"):
            raise NetlistError(f"line {line}: '{value}' outside a module")
        module = tokens.name()
        if module in modules:
            raise NetlistError(f"line {line}: module {module} defined twice")
        tokens.statement()
        modules[module] = parse_body(tokens)
    if not modules:
        raise NetlistError("no module in the netlist")
    return modules


def parse_body(tokens):
    instances = Counter()
    while True:
        kind, value, line = tokens.take()
        if value == "endmodule":
            return instances
        if value in DECLARATIONS:
            tokens.statement()
            continue
        if value in BEHAVIOUR or kind not in ("name", "escaped"):
            raise NetlistError(f"line {line}: '{value}' is not a declaration or a cell instance")
        cell = value
        if tokens.peek()[1] == "#":
            tokens.take()
            tokens.group()
        while True:
            count = 1
            if tokens.peek()[1] != "(":
                tokens.name()
                if tokens.peek()[1] == "[":
                    count = instance_range(tokens)
            tokens.group()
            instances[cell] += count
            kind, separator, after = tokens.take()
            if separator == ";":
                break
            if separator != ",":
                raise NetlistError(f"line {after}: expected ',' or ';' after an instance, found '{separator}'")


def instance_range(tokens):
    tokens.expect("[")
    kind, left, line = tokens.take()
    tokens.expect(":")
    kind, right, line = tokens.take()
    tokens.expect("]")
    if not (left.isdigit() and right.isdigit()):
        raise NetlistError(f"line {line}: instance array range [{left}:{right}] is not numeric")
    return abs(int(left) - int(right)) + 1


def flatten(modules, top):
    leaves = {}

    def walk(module, path):
        if module in path:
            raise NetlistError(f"module {module} instantiates itself")
        if module in leaves:
            return leaves[module]
        total = Counter()
        for cell, count in modules[module].items():
            if cell in modules:
                for leaf, leaf_count in walk(cell, path | {module}).items():
                    total[leaf] += leaf_count * count
            else:
                total[cell] += count
        leaves[module] = total
        return total

    return walk(top, frozenset())


def find_top(modules, requested):
    if requested:
        if requested not in modules:
            raise NetlistError(f"top module {requested} not in the netlist")
        return requested
    used = {cell for body in modules.values() for cell in body if cell in modules}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot choose a top among {', '.join(sorted(tops)) or 'none'}")
    return tops[0]


def known_macros():
    design = ROOT / "design.json"
    if not design.is_file():
        return set()
    return set(json.loads(design.read_text()).get("macros", []))


def count(netlist, top, report):
    if not netlist.is_file():
        raise NetlistError(f"netlist {netlist} not found")
    modules = parse_netlist(netlist.read_text(errors="replace"))
    top = find_top(modules, top)
    leaves = flatten(modules, top)

    by_flavour = Counter()
    apart = {"macro": Counter(), "physical": Counter(), "other": Counter()}
    macros = known_macros()
    for cell, number in leaves.items():
        match = CELL.match(cell)
        if PHYSICAL.match(cell):
            apart["physical"][cell] += number
        elif match:
            by_flavour[match.group(1)] += number
        elif cell in macros:
            apart["macro"][cell] += number
        else:
            apart["other"][cell] += number

    total = sum(by_flavour.values())
    report(f"netlist: {netlist}")
    report(f"top: {top}")
    report("standard cells by threshold flavour:")
    for suffix, flavour in FLAVOURS:
        report(f"  {flavour:<5} _{suffix:<5} {by_flavour[suffix]:>8}")
    report(f"  total        {total:>8}")
    for group, cells in apart.items():
        for cell, number in sorted(cells.items()):
            report(f"not counted, {group}: {cell} {number}")
    if total == 0:
        raise NetlistError("no standard cell found, so no share can be given")

    share = 100.0 * by_flavour["SL"] / total
    report(f"FIGURE slvt_share_pct {share:.2f}")
    return by_flavour["SL"] * 100 > LIMIT_PCT * total, share


def run(netlist, top, log_path):
    lines = []

    def report(text):
        print(text)
        lines.append(text)

    try:
        over, share = count(netlist, top, report)
        outcome = "over" if over else "pass"
        if over:
            report(f"CHECK FAIL: SLVT share {share:.2f}% exceeds the specification's limit of {LIMIT_PCT}%")
    except (NetlistError, OSError) as error:
        outcome = "error"
        report(f"CHECK FAIL: {error}")
    log_path.write_text("\n".join(lines) + "\n")
    return outcome


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a gate-level netlist")
    parser.add_argument("build", nargs="?", default=str(ROOT / "build/checks"), help="build folder")
    parser.add_argument("--netlist", default=str(DEFAULT_NETLIST), help="gate-level Verilog netlist")
    parser.add_argument("--top", help="top module, found from the hierarchy when left out")
    arguments = parser.parse_args()

    out = Path(arguments.build) / "slvt_share"
    out.mkdir(parents=True, exist_ok=True)

    # bad inputs first, each of which must fail for its own reason
    cases = [("slvt_share_too_many_sl.v", "over"), ("slvt_share_unparsed_line.v", "error")]
    for case, expected in cases:
        source = ROOT / "tests/cases" / case
        if not source.is_file():
            print(f"CHECK FAIL: bad input {source} not found")
            return 1
        copy = out / case
        shutil.copyfile(source, copy)
        print(f"bad input: tests/cases/{case}")
        outcome = run(copy, None, out / (copy.stem + ".log"))
        if outcome != expected:
            print(f"CHECK FAIL: the bad input gave '{outcome}' where '{expected}' was due")
            return 1
        print("bad input failed, as it must")
        print()

    outcome = run(Path(arguments.netlist), arguments.top, out / "design.log")
    if outcome != "pass":
        return 1
    print(f"CHECK PASS: SLVT share within {LIMIT_PCT}% of standard cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
