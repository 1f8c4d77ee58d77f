#!/usr/bin/env bash
# check_reset_cones.sh OUT [DESIGN_JSON]: elaborates the RTL to single-bit gates and runs reset_cones.py on it
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?usage: check_reset_cones.sh OUT [DESIGN_JSON]}
design=${2:-$root/design.json}

fail() {
  echo "CHECK FAIL: $*"
  exit 1
}

command -v yosys >/dev/null || fail "yosys not found"
[ -f "$design" ] || fail "design file $design not found"
mkdir -p "$out" || fail "cannot make $out"

files=$(python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); base = os.path.dirname(os.path.abspath(sys.argv[1])); print(" ".join(f if os.path.isabs(f) else os.path.join(base, f) for f in d["files"]))' "$design") ||
  fail "cannot read the file list of $design"
for file in $files; do
  [ -f "$file" ] || fail "RTL file $file not found"
done

cat > "$out/elaborate.ys" <<YOSYS
read_slang $files $root/scripts/reset_cones_cells.v --top offing_rse --ignore-assertions
hierarchy -top offing_rse
proc
flatten
memory -nomap
memory_map
opt_clean
techmap
opt_clean
write_json $out/gates.json
YOSYS
TMPDIR=/tmp yosys -q -l "$out/elaborate.log" "$out/elaborate.ys" > /dev/null 2>&1 || fail "elaboration failed ($out/elaborate.log)"
python3 "$root/scripts/reset_cones.py" "$out/gates.json" --report "$out/report.txt"
