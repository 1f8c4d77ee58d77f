#!/usr/bin/env python3
import re
import sys
from pathlib import Path

netlist_path = Path(sys.argv[1])
out = Path(sys.argv[2])
model_paths = [Path(path) for path in sys.argv[3:]]

instance_pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
pin_pattern = re.compile(r"\.([A-Za-z0-9_]+)\s*\(")


def fail(text):
    print(f"CHECK FAIL: {text}")
    sys.exit(1)


# instances and their pins
cells = {}
used_types = set()
current = None
with netlist_path.open() as netlist:
    for line in netlist:
        match = instance_pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            current = match.group(2)
            cells[current] = (match.group(1), set())
            used_types.add(match.group(1))
        if current is not None:
            cells[current][1].update(pin_pattern.findall(line))
            if ";" in line:
                current = None


def find(prefix, pins, exact=False):
    names = [name for name in cells if name == prefix or (not exact and name.startswith(prefix))]
    if len(names) != 1:
        fail(f"{len(names)} instances named {prefix}{'' if exact else '*'} in {netlist_path}")
    name = names[0]
    kind, found = cells[name]
    missing = [pin for pin in pins if pin not in found]
    if missing:
        fail(f"{name} ({kind}) has no pin {', '.join(missing)}")
    return name, kind, found


def register(prefix):
    name, kind, found = find(prefix, [])
    scope = f"rate_switch_tb.bench.dut.{name} "
    if "Q" in found:
        return f"{scope}.Q"
    if "QN" in found:
        return f"~{scope}.QN"
    fail(f"{name} ({kind}) has neither Q nor QN")


def cell_pin(name, pin_name):
    find(name, [pin_name], exact=True)
    return f"rate_switch_tb.bench.dut.{name} .{pin_name}"


probes = {
    "clk_mc": cell_pin("\\u_clk_mux/u_combine", "Y"),
    "gated_hi": cell_pin("\\u_clk_mux/u_hi_gate/u_cell", "GCLK"),
    "gated_lo": cell_pin("\\u_clk_mux/u_lo_gate/u_cell", "GCLK"),
    "switching": register("\\u_rate/switching"),
    "select_lo": register("\\u_rate/select_lo"),
    "source_lo": register("\\u_clk_mux/u_source_sync/stage[1]"),
}

# probe module, by the netlist's cell pins
lines = ["`timescale 1ns/1ps", "", "module rate_switch_probes ("]
lines.append(",\n".join(f"  output wire {name}" for name in probes))
lines.append(");")
lines.append("")
for name, path in probes.items():
    lines.append(f"  assign {name} = {path};")
lines.append("")
lines.append("endmodule")
(out / "rate_switch_probes.sv").write_text("\n".join(lines) + "\n")
for name, path in probes.items():
    print(f"probe {name} = {path}")

# SLVT models: the kit's RVT models, renamed, so that delays annotate at the cells' own pins
module_pattern = re.compile(r"^module\s+([A-Za-z0-9_]+)_ASAP7_75t_R\b.*?^endmodule\b", re.M | re.S)
wanted = {kind[: -len("_ASAP7_75t_SL")] for kind in used_types if kind.endswith("_ASAP7_75t_SL")}
written = set()
models = []
for path in model_paths:
    text = path.read_text()
    for match in module_pattern.finditer(text):
        base = match.group(1)
        if base in wanted and base not in written:
            body = match.group(0).replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_SL", 1)
            models.append(body)
            written.add(base)
missing = sorted(wanted - written)
if missing:
    fail(f"no RVT model for the SLVT cells {', '.join(missing)}")
header = "`timescale 1ns/10ps\n`celldefine\n"
(out / "slvt_cells.v").write_text("".join(f"{header}{body}\n`endcelldefine\n" for body in models))
print(f"slvt models: {len(models)} ({', '.join(sorted(written))})")
