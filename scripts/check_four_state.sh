#!/usr/bin/env bash
# the simulator is reached through a hook, called as HOOK FILE_LIST TOP SEED
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/checks}
out=$build/four_state
simulate=$root/tools/simulate.sh
seeds=${FOUR_STATE_SEEDS:-"1 2 3 4"}
wall_limit_s=${FOUR_STATE_WALL_LIMIT_S:-600}
bad_case=$root/tests/cases/four_state_rsp_last_no_reset.patch
bench=$root/tests/four_state/four_state_tb.sv

fail() {
  echo "CHECK FAIL: $*"
  exit 1
}

# inputs
[[ $seeds =~ ^[[:space:]]*[0-9]+([[:space:]]+[0-9]+)*[[:space:]]*$ ]] || fail "seeds '$seeds' are not a list of numbers"
[ -x "$simulate" ] || fail "simulator hook $simulate not found"
[ -f "$bench" ] || fail "testbench $bench not found"
[ -f "$bad_case" ] || fail "bad input $bad_case not found"
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
for model in asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v; do
  [ -f "$cells/$model" ] || fail "kit cell model $cells/$model not found"
done
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/*.log "$out"/*.status "$out"/*.f

python3 - "${FOUR_STATE_DESIGN:-$root/design.json}" > "$out/rtl_files.txt" <<'EOF' || fail "no RTL file list for offing_rse in design.json"
import json
import sys

design = json.load(open(sys.argv[1]))
if design.get("top") != "offing_rse" or not design.get("files"):
    sys.exit(1)
for name in design["files"]:
    print(name)
EOF

write_list() {
  local list=$1
  local replaced=${2:-}
  local replacement=${3:-}
  {
    echo "$root/tests/cells/asap7_slvt_shim.v"
    echo "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    echo "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
    echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    echo "$root/tb/macros/fakeram_256x128.sv"
    echo "$root/tb/macros/fakeregfile_64x64.sv"
    while read -r name; do
      if [ "$name" = "$replaced" ]; then
        echo "$replacement"
      else
        echo "$root/$name"
      fi
    done < "$out/rtl_files.txt"
    echo "$bench"
  } > "$list"
}

# one case, every seed in turn; the verdict is read from the logs afterwards
run_seeds() {
  local name=$1
  for seed in $seeds; do
    timeout "$wall_limit_s" "$simulate" "$out/$name.f" four_state_tb "$seed" > "$out/$name.seed$seed.log" 2>&1
    echo $? > "$out/$name.seed$seed.status"
  done
}

# totals the unknown samples over the seeds; returns 1 on any unknown sample or a run that cannot be judged
judge() {
  local name=$1
  local total=0
  local misses=0
  for seed in $seeds; do
    local log=$out/$name.seed$seed.log
    local status
    status=$(cat "$out/$name.seed$seed.status" 2>/dev/null || echo missing)
    local figure
    figure=$(awk '$1 == "FIGURE" && $2 == "four_state_unknown_samples" { value = $3 } END { print value }' "$log" 2>/dev/null)
    if [ "$status" = "124" ]; then
      echo "  seed $seed: stopped by the wall-clock limit of $wall_limit_s s ($log)"
      misses=$((misses + 1))
    elif [ "$status" != "0" ]; then
      echo "  seed $seed: simulation exit $status ($log)"
      grep -m 3 'STOPPED' "$log" | sed 's/^/    /'
      misses=$((misses + 1))
    fi
    if ! grep -q '^FOUR_STATE BENCH DONE' "$log" 2>/dev/null; then
      echo "  seed $seed: bench did not finish ($log)"
      misses=$((misses + 1))
    fi
    if ! [[ $figure =~ ^[0-9]+$ ]]; then
      echo "  seed $seed: no unknown-sample count ($log)"
      misses=$((misses + 1))
      continue
    fi
    echo "  seed $seed: $figure unknown control-output samples"
    grep -E '^FOUR_STATE ([0-9]+ requests answered|NOTE)' "$log" | sed 's/^FOUR_STATE /    /'
    grep '^FOUR_STATE UNKNOWN' "$log" | sed 's/^FOUR_STATE UNKNOWN /    unknown /'
    if [ "$figure" -gt 0 ]; then
      misses=$((misses + 1))
    fi
    total=$((total + figure))
  done
  unknown_total=$total
  [ $misses -eq 0 ]
}

# bad input: a copy of the file named by the patch, with the patch applied
target=$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$bad_case" | head -n 1)
# the design's own copy of that file, which a patched design keeps under another folder
design_file=$(grep -E "(^|/)$target\$" "$out/rtl_files.txt" | head -n 1)
[ -n "$target" ] && [ -n "$design_file" ] && [ -f "$root/$design_file" ] || fail "bad input names no file of the design"
mkdir -p "$out/bad_input" || fail "cannot make $out/bad_input"
bad_file=$out/bad_input/$(basename "$target")
cp "$root/$design_file" "$bad_file" || fail "cannot copy $design_file"
patch --quiet --no-backup-if-mismatch "$bad_file" "$bad_case" || fail "bad input does not apply to $design_file"
write_list "$out/bad_input.f" "$design_file" "$bad_file"
write_list "$out/four_state.f"

# both cases side by side, one simulation each
run_seeds bad_input &
bad_pid=$!
run_seeds four_state &
design_pid=$!
wait $bad_pid
wait $design_pid
if grep -qx 127 "$out"/*.status; then
  fail "the hook found no simulator to run (exit 127, see $out/*.log)"
fi

echo "bad input: $target without the reset of host_rsp_last (tests/cases/$(basename "$bad_case"))"
unknown_total=0
if judge bad_input; then
  fail "the check passed a design whose host_rsp_last has no reset"
fi
# the design may have unknowns of its own, so the one that the patch makes must be among them
for seed in $seeds; do
  grep -q '^FOUR_STATE UNKNOWN host_rsp_last:' "$out/bad_input.seed$seed.log" ||
    fail "seed $seed of the bad input did not show host_rsp_last unknown"
done
echo "bad input failed with $unknown_total unknown samples, as it must"

echo "design: RTL of offing_rse from design.json, seeds $seeds"
unknown_total=0
judge four_state
verdict=$?
echo "FIGURE four_state_unknown_samples $unknown_total"
[ $verdict -eq 0 ] || fail "control outputs of offing_rse are unknown after reset, or a run did not finish"
echo "CHECK PASS: every control output known from the first clk_mc_hi edge after a 10 ns reset"
