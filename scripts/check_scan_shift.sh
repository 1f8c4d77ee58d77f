#!/usr/bin/env bash
# the simulator is reached through a hook, called as HOOK FILE_LIST TOP SEED
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
simulate=$root/tools/simulate_scan.sh
bench=$root/tests/scan_shift/scan_shift_tb.sv
shim=$root/tests/cells/asap7_slvt_shim.v
seed=${SCAN_SHIFT_SEED:-1}
wall_limit_s=${SCAN_SHIFT_WALL_LIMIT_S:-1200}

fail() {
  echo "CHECK FAIL: $*"
  exit 1
}

usage() {
  echo "usage: $0 [--edit SED_SCRIPT] NETLIST [BUILD_DIR]"
  exit 2
}

# arguments
edit=
if [ "${1:-}" = "--edit" ]; then
  [ $# -ge 2 ] || usage
  edit=$2
  shift 2
fi
[ $# -ge 1 ] && [ $# -le 2 ] || usage
netlist=$1
out=${2:-$root/build/scan_shift}

# inputs
[ -f "$netlist" ] || fail "netlist $netlist not found"
[ -x "$simulate" ] || fail "simulator hook $simulate not found"
[ -f "$bench" ] || fail "testbench $bench not found"
[ -f "$shim" ] || fail "cell shim $shim not found"
[[ $seed =~ ^[0-9]+$ ]] || fail "seed '$seed' is not a number"
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
models=()
for model in INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101; do
  [ -f "$cells/asap7sc7p5t_$model.v" ] || fail "kit cell model $cells/asap7sc7p5t_$model.v not found"
  models+=("$cells/asap7sc7p5t_$model.v")
done
[ -f "$cells/empty.v" ] || fail "kit cell model $cells/empty.v not found"
models+=("$cells/empty.v" "$shim")
for macro in fakeram_256x128 fakeregfile_64x64; do
  [ -f "$root/tb/macros/$macro.sv" ] || fail "macro model tb/macros/$macro.sv not found"
  models+=("$root/tb/macros/$macro.sv")
done
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/scan_shift.log "$out"/scan_shift.status "$out"/chains.txt "$out"/chain_order.txt "$out"/chain_map.sv "$out"/cells.v "$out"/scan_shift.f "$out"/source.v "$out"/netlist.v

# the netlist is copied first, so that a flow run that rewrites it cannot split the parse from the simulation
source_netlist=$netlist
netlist=$out/netlist.v
cp "$source_netlist" "$out/source.v" || fail "cannot copy $source_netlist"

# bad input: the copy spoiled by a sed script
if [ -n "$edit" ]; then
  [ -f "$edit" ] || fail "edit $edit not found"
  sed -f "$edit" "$out/source.v" > "$netlist" || fail "edit $edit does not run on $source_netlist"
  cmp -s "$out/source.v" "$netlist" && fail "edit $edit changed nothing in $source_netlist"
  rm -f "$out/source.v"
  echo "bad input: $source_netlist with $(basename "$edit") applied"
else
  mv "$out/source.v" "$netlist" || fail "cannot copy $source_netlist"
fi

# chains from the netlist, and the files that the bench needs
python3 - "$netlist" "$out" "${models[@]}" <<'EOF' || fail "chains could not be derived from $source_netlist"
import re
import sys

netlist_path, out = sys.argv[1], sys.argv[2]
model_paths = sys.argv[3:]
CHAINS = 16

token_pattern = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:#@`'"+\-*/<>!~&|^?%])
""", re.X | re.S)


def tokens(text, path):
    position = 0
    result = []
    for match in token_pattern.finditer(text):
        if match.start() != position:
            raise SystemExit(f"{path}: unparsed text at offset {position}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            result.append(match.group(kind))
    if position != len(text):
        raise SystemExit(f"{path}: unparsed text at offset {position}")
    return result


# cell models: pin directions and, for one-input cells, the function
DIRECTIONS = {"input", "output", "inout"}
SKIPPED = {"wire", "reg", "logic", "signed", "unsigned", "var", "tri"}
models = {}
for path in model_paths:
    text = open(path).read()
    for body in re.findall(r"^\s*module\b(.*?)^\s*endmodule\b", text, re.M | re.S):
        body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
        body = re.sub(r"^\s*`.*$", "", body, flags=re.M)
        words = tokens(body, path)
        name = words[0]
        pins = {}
        direction = None
        depth = 0
        for word in words[1:]:
            if word == "[":
                depth += 1
            elif word == "]":
                depth -= 1
            elif depth:
                continue
            elif word in DIRECTIONS:
                direction = word
            elif word == ";":
                direction = None
            elif direction and re.fullmatch(r"[A-Za-z_]\w*", word) and word not in SKIPPED:
                pins[word] = direction
        gates = re.findall(r"^\s*(\w+)\s*\(", body.split(";", 1)[-1], re.M)
        function = None
        inputs = [pin for pin, way in pins.items() if way == "input"]
        outputs = [pin for pin, way in pins.items() if way == "output"]
        if len(inputs) == 1 and len(outputs) == 1 and gates in (["buf"], ["not"]):
            function = gates[0]
        elif len(inputs) == 2 and len(outputs) == 1 and gates == ["and"]:
            function = "and"
        if name in models:
            raise SystemExit(f"{path}: model {name} defined twice")
        models[name] = {"pins": pins, "function": function}

# netlist: the top module, its ports, assigns and instances
text = open(netlist_path).read()
modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
if len(modules) != 1 or modules[0] != "offing_rse":
    raise SystemExit(f"{netlist_path}: expected one module offing_rse, found {modules}")
words = tokens(text, netlist_path)
if "endmodule" not in words:
    raise SystemExit(f"{netlist_path}: no endmodule")


def take_net(words, index):
    word = words[index]
    if word == "{":
        nets = []
        index += 1
        while words[index] != "}":
            part, index = take_net(words, index)
            nets.extend(part)
            if words[index] == ",":
                index += 1
        return nets, index + 1
    if re.fullmatch(r"\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+", word):
        return [word], index + 1
    if word.startswith("\\") or re.fullmatch(r"[A-Za-z_][\w$]*", word):
        if words[index + 1] == "[" and words[index + 3] == "]":
            return [f"{word}[{words[index + 2]}]"], index + 4
        return [word], index + 1
    raise SystemExit(f"{netlist_path}: unparsed net reference '{word}'")


ports = {}
aliases = {}
instances = []
index = words.index(";") + 1
while words[index] != "endmodule":
    word = words[index]
    if word in ("input", "output", "inout", "wire"):
        width = None
        index += 1
        if words[index] == "[":
            width = (int(words[index + 1]), int(words[index + 3]))
            index += 5
        names = []
        while words[index] != ";":
            if words[index] != ",":
                names.append(words[index])
            index += 1
        if word != "wire":
            for name in names:
                if width:
                    high, low = width
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = word
                else:
                    ports[name] = word
        index += 1
    elif word == "assign":
        left, index = take_net(words, index + 1)
        if words[index] != "=":
            raise SystemExit(f"{netlist_path}: unparsed assign near {left}")
        right, index = take_net(words, index + 1)
        if words[index] != ";" or len(left) != len(right):
            raise SystemExit(f"{netlist_path}: unparsed assign near {left}")
        for target, source in zip(left, right):
            aliases[target] = source
        index += 1
    else:
        cell = word
        name = words[index + 1]
        index += 2
        if words[index] == "#":
            raise SystemExit(f"{netlist_path}: parameters on instance {name} are not read")
        if words[index] != "(":
            raise SystemExit(f"{netlist_path}: unparsed instance {cell} {name}")
        index += 1
        pins = {}
        while words[index] != ")":
            if words[index] == ",":
                index += 1
                continue
            if words[index] != ".":
                raise SystemExit(f"{netlist_path}: instance {name} has connections by order")
            pin = words[index + 1]
            if words[index + 2] != "(":
                raise SystemExit(f"{netlist_path}: unparsed pin {pin} of {name}")
            index += 3
            nets = []
            if words[index] != ")":
                nets, index = take_net(words, index)
            if words[index] != ")":
                raise SystemExit(f"{netlist_path}: unparsed pin {pin} of {name}")
            pins[pin] = nets
            index += 1
        if words[index + 1] != ";":
            raise SystemExit(f"{netlist_path}: unparsed instance {cell} {name}")
        index += 2
        instances.append((cell, name, pins))


def resolve(net):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


# models for cells that the kit lacks: other threshold voltages map to RVT, and cells
# without pins (taps, fillers, decaps) get empty modules
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|SRAM)$")
generated = []
for cell in sorted({cell for cell, _, _ in instances} - set(models)):
    connected = {pin for c, _, pins in instances if c == cell for pin in pins}
    rvt = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
    if rvt != cell and rvt in models and not models[rvt]["pins"] and not connected:
        generated.append(f"module {cell};\nendmodule")
        models[cell] = {"pins": {}, "function": None}
    elif rvt != cell and rvt in models:
        pins = models[rvt]["pins"]
        order = list(pins)
        lines = [f"module {cell} ({', '.join(order)});"]
        for pin in order:
            lines.append(f"  {pins[pin]} {pin};")
        lines.append(f"  {rvt} u_cell ({', '.join(f'.{pin}({pin})' for pin in order)});")
        lines.append("endmodule")
        generated.append("\n".join(lines))
        models[cell] = dict(models[rvt])
    elif not connected and re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        generated.append(f"module {cell};\nendmodule")
        models[cell] = {"pins": {}, "function": None}
    else:
        raise SystemExit(f"{netlist_path}: no simulation model for cell {cell}")
for cell, name, pins in instances:
    for pin in pins:
        if pin not in models[cell]["pins"]:
            raise SystemExit(f"{netlist_path}: {name} connects pin {pin} that {cell} lacks")
# shim cells wrap RVT cells, so they take their function from them
for cell, model in models.items():
    rvt = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
    if model["function"] is None and rvt in models:
        model["function"] = models[rvt]["function"]

# drivers of every net
drivers = {}
for cell, name, pins in instances:
    for pin, nets in pins.items():
        if models[cell]["pins"][pin] == "output":
            for net in nets:
                drivers.setdefault(resolve(net), []).append((cell, name, pin))
for port, way in ports.items():
    if way == "input":
        drivers.setdefault(resolve(port), []).append(("port", port, None))
by_name = {name: (cell, pins) for cell, name, pins in instances}


def buffered_from(net):
    """The input port that drives net through buffers and an even number of inverters, else None."""
    inverters = 0
    seen = set()
    net = resolve(net)
    while net not in seen:
        seen.add(net)
        found = drivers.get(net, [])
        if len(found) != 1:
            return None
        cell, name, pin = found[0]
        if cell == "port":
            return name if inverters % 2 == 0 else None
        if models[cell]["function"] not in ("buf", "not"):
            return None
        if models[cell]["function"] == "not":
            inverters += 1
        source = [nets for way, nets in by_name[name][1].items() if models[cell]["pins"][way] == "input"]
        if len(source) != 1 or len(source[0]) != 1:
            return None
        net = resolve(source[0][0])
    return None


def is_scan_flop(cell):
    pins = models[cell]["pins"]
    return pins.get("SI") == "input" and pins.get("SE") == "input" and pins.get("QN") == "output"


# each chain, traced back from its scan output to a scan input
chains = []
owner = {}
for chain in range(CHAINS):
    net = resolve(f"scan_out[{chain}]")
    flops = []
    inverters = 0
    problem = None
    start = None
    visited = set()
    if ports.get(f"scan_out[{chain}]") != "output":
        problem = f"no output port scan_out[{chain}]"
    while problem is None:
        if net in visited:
            problem = f"the path loops at net {net}"
            break
        visited.add(net)
        found = drivers.get(net, [])
        if len(found) != 1:
            where = f"after {flops[-1]}" if flops else f"at scan_out[{chain}]"
            problem = f"net {net} {where} has {len(found)} drivers"
            break
        cell, name, pin = found[0]
        if cell == "port":
            match = re.fullmatch(r"scan_in\[(\d+)\]", name)
            if not match:
                problem = f"the path starts at port {name}, not at a scan input"
            else:
                start = int(match.group(1))
                if start != chain:
                    problem = f"the path starts at scan_in[{start}]"
            break
        pins = by_name[name][1]
        if is_scan_flop(cell) and pin == "QN":
            flops.append(name)
            source = pins.get("SI", [])
        elif models[cell]["function"] in ("buf", "not"):
            if models[cell]["function"] == "not":
                inverters += 1
            source = [nets for way, nets in pins.items() if models[cell]["pins"][way] == "input"]
            source = source[0] if source else []
        elif models[cell]["function"] == "and":
            # the gate that holds a scan output low in operation passes the chain when test_mode is 1;
            # the layout may drive test_mode to it through buffers and pairs of inverters
            inputs = [nets for way, nets in pins.items() if models[cell]["pins"][way] == "input"]
            gated = [nets for nets in inputs if len(nets) == 1 and buffered_from(nets[0]) == "test_mode"]
            if len(inputs) != 2 or len(gated) != 1:
                problem = f"{name} ({cell}) drives the chain but is not gated by test_mode"
                break
            source = [nets for nets in inputs if nets is not gated[0]][0]
        else:
            problem = f"net {net} is driven by {cell} {name} pin {pin}, not by a scan flop, a buffer or the test_mode gate"
            break
        if not source:
            problem = f"{name} ({cell}) has its chain input open"
            break
        if len(source) != 1 or re.fullmatch(r"\d+'.*", source[0]):
            problem = f"{name} ({cell}) has its chain input tied to {' '.join(source)}"
            break
        net = resolve(source[0])
    if problem is None and not flops:
        problem = "the chain holds no flop"
    flops.reverse()
    for flop in flops:
        if flop in owner and problem is None:
            problem = f"{flop} is also on chain {owner[flop]}"
        owner.setdefault(flop, chain)
    chains.append((chain, flops, (len(flops) + inverters) % 2, problem))

scan_flops = [name for cell, name, _ in instances if is_scan_flop(cell)]
outside = [name for name in scan_flops if name not in owner]

with open(f"{out}/chains.txt", "w") as chain_file:
    for chain, flops, inverted, problem in chains:
        status = f"broken: {problem}" if problem else "traced"
        chain_file.write(f"chain {chain} {len(flops)} {inverted} {status}\n")
    chain_file.write(f"outside {len(outside)} {' '.join(outside[:5])}\n")
with open(f"{out}/chain_order.txt", "w") as order_file:
    for chain, flops, _, _ in chains:
        for position, flop in enumerate(flops):
            order_file.write(f"{chain} {position} {flop}\n")

with open(f"{out}/cells.v", "w") as cell_file:
    cell_file.write("// written by scripts/check_scan_shift.sh\n`timescale 1ns/1ps\n")
    for module in generated:
        cell_file.write(module + "\n\n")

# the map of the chains and the device under test with every functional input at 0
lengths = ", ".join(str(len(flops)) for _, flops, _, _ in chains)
inversions = ", ".join(f"1'b{inverted}" for _, _, inverted, _ in chains)
tied = []
for port, way in sorted(ports.items()):
    base = port.split("[")[0]
    if way == "input" and base not in ("scan_clk", "test_mode", "scan_en", "scan_in", "mc_rst_n", "fab_rst_n", "clk_mc_hi", "clk_mc_lo", "clk_fab"):
        tied.append(base)
    elif way == "inout":
        raise SystemExit(f"{netlist_path}: inout port {port} is not handled")
connections = [f"    .{name} ({name})" for name in ("scan_clk", "test_mode", "scan_en", "scan_in", "scan_out", "mc_rst_n", "fab_rst_n", "clk_mc_hi", "clk_mc_lo", "clk_fab")]
connections += [f"    .{name} ('0)" for name in sorted(set(tied))]
with open(f"{out}/chain_map.sv", "w") as map_file:
    map_file.write(f"""// written by scripts/check_scan_shift.sh from {netlist_path}
`timescale 1ns/1ps
package scan_chain_map;
  localparam int CHAINS = {CHAINS};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inversions}}};
endpackage

module scan_shift_dut (
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        mc_rst_n,
  input  logic        fab_rst_n,
  input  logic        clk_mc_hi,
  input  logic        clk_mc_lo,
  input  logic        clk_fab
);

  offing_rse u_dut (
{(","+chr(10)).join(connections)}
  );

endmodule
""")
EOF

# structure
[ "$(grep -c '^chain ' "$out/chains.txt")" -eq 16 ] || fail "the chain list $out/chains.txt does not hold 16 chains"
read -r word outside names < <(grep '^outside ' "$out/chains.txt")
[ "$word" = outside ] || fail "no count of scan flops outside the chains"
broken=$(grep -c '^chain [0-9]* [0-9]* [01] broken:' "$out/chains.txt")
if [ "$broken" -gt 0 ] || [ "$outside" -gt 0 ]; then
  while read -r word chain length inverted status rest; do
    [ "$word" = chain ] || continue
    if [ "$status" = traced ]; then
      printf 'chain %2d  %4d flops  traced, not simulated\n' "$chain" "$length"
    else
      printf 'chain %2d  %4d flops  FAIL  %s\n' "$chain" "$length" "$rest"
    fi
  done < "$out/chains.txt"
  [ "$outside" -eq 0 ] || echo "scan flops on no chain: $outside ($names ...)"
  fail "$broken of 16 chains do not run from their scan_in to their scan_out and $outside scan flops are on no chain; not simulated"
fi

# simulation
{
  printf '%s\n' "${models[@]}"
  echo "$out/cells.v"
  echo "$netlist"
  echo "$out/chain_map.sv"
  echo "$bench"
} > "$out/scan_shift.f"
started=$(date +%s)
timeout "$wall_limit_s" "$simulate" "$out/scan_shift.f" scan_shift_tb "$seed" > "$out/scan_shift.log" 2>&1
sim_status=$?
elapsed=$(($(date +%s) - started))
echo $sim_status > "$out/scan_shift.status"
[ $sim_status -ne 124 ] || fail "simulation stopped by the wall-clock limit of $wall_limit_s s ($out/scan_shift.log)"
[ $sim_status -ne 127 ] || fail "the hook found no simulator to run ($out/scan_shift.log)"

# verdict, one line a chain
failed=0
while read -r word chain length inverted status rest; do
  [ "$word" = chain ] || continue
  line=$(grep -m 1 "^SCAN_SHIFT CHAIN $chain " "$out/scan_shift.log")
  read -r _ _ _ sim_length compared wrong unknown first <<< "$line"
  polarity=$([ "$inverted" = 1 ] && echo inverting || echo non-inverting)
  if [ -z "$line" ] || [ "$sim_length" != "$length" ] || ! [[ $compared =~ ^[0-9]+$ && $wrong =~ ^[0-9]+$ && $unknown =~ ^[0-9]+$ ]]; then
    printf 'chain %2d  %4d flops  %-13s  FAIL  no result from the simulation\n' "$chain" "$length" "$polarity"
    failed=$((failed + 1))
  elif [ "$compared" -le "$length" ]; then
    printf 'chain %2d  %4d flops  %-13s  FAIL  only %d bits compared\n' "$chain" "$length" "$polarity" "$compared"
    failed=$((failed + 1))
  elif [ "$wrong" -gt 0 ] || [ "$unknown" -gt 0 ]; then
    printf 'chain %2d  %4d flops  %-13s  FAIL  %d of %d bits wrong, %d unknown, first at shift %s\n' "$chain" "$length" "$polarity" "$wrong" "$compared" "$unknown" "$first"
    failed=$((failed + 1))
  else
    printf 'chain %2d  %4d flops  %-13s  pass  %d bits\n' "$chain" "$length" "$polarity" "$compared"
  fi
done < "$out/chains.txt"

if [ $sim_status -ne 0 ]; then
  grep -m 5 -iE 'error|STOPPED' "$out/scan_shift.log" | sed 's/^/  /'
  fail "simulation exit $sim_status ($out/scan_shift.log)"
fi
grep -q '^SCAN_SHIFT DONE' "$out/scan_shift.log" || fail "bench did not finish ($out/scan_shift.log)"
[ $failed -eq 0 ] || fail "$failed of 16 chains lost or changed bits in shift ($out/scan_shift.log)"
echo "CHECK PASS: every chain shifts its pattern unchanged, simulated in $elapsed s"
