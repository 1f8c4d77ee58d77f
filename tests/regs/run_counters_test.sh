#!/usr/bin/env bash
# the simulator is reached through a hook, called as HOOK FILE_LIST TOP SEED
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/checks/counters}
simulate=${SIMULATE:-$root/tools/simulate.sh}
seeds=${COUNTERS_SEEDS:-"1 2 3"}
counters="CNT_READ CNT_WRITE CNT_HIT CNT_MISS CNT_SWAP CNT_ERROR CNT_TRACKER_FULL"

fail() {
  echo "TEST FAIL: $*"
  exit 1
}

# inputs
[ -x "$simulate" ] || fail "simulator hook $simulate not found"
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
for file in "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
            "$root/rtl/rse_sync.sv" "$root/rtl/rse_rst_sync.sv" "$root/rtl/rse_counter.sv" \
            "$root/rtl/rse_regs.sv" "$root/tests/regs/counters_tb.sv"; do
  [ -f "$file" ] || fail "$file not found"
done

bad_inputs="counters_split_carry counters_late_enable counters_clear_loses"
for name in $bad_inputs; do
  [ -f "$root/tests/cases/$name.patch" ] || fail "tests/cases/$name.patch not found"
done
mkdir -p "$out" || fail "cannot make $out"

write_list() {
  local counter_file=$1
  local list=$2
  {
    echo "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    echo "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
    echo "$root/rtl/rse_sync.sv"
    echo "$root/rtl/rse_rst_sync.sv"
    echo "$counter_file"
    echo "$root/rtl/rse_regs.sv"
    echo "$root/tests/regs/counters_tb.sv"
  } > "$list"
}

misses=0

# the design must pass on every seed with its pass line
list=$out/design.f
write_list "$root/rtl/rse_counter.sv" "$list"
failed=""
for seed in $seeds; do
  log=$out/design.seed$seed.log
  "$simulate" "$list" counters_tb "$seed" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q '^COUNTERS BENCH PASS' "$log" || grep -q '^MISS: ' "$log"; then
    failed="$failed $seed"
  fi
done
if [ -z "$failed" ]; then
  echo "design rtl/rse_counter.sv: pass on seeds $seeds"
else
  echo "design rtl/rse_counter.sv: FAIL on seeds$failed (logs $out/design.seed*.log)"
  misses=$((misses + 1))
fi

# every bad input must fail on every seed by the bench's own checks, with a miss on each of the
# seven counters. a run that stops early, as on a compile error, does not count as caught.
for name in $bad_inputs; do
  mkdir -p "$out/$name" || fail "cannot make $out/$name"
  counter_file=$out/$name/rse_counter.sv
  cp "$root/rtl/rse_counter.sv" "$counter_file" || fail "cannot copy rtl/rse_counter.sv"
  if ! patch --quiet --fuzz=0 --no-backup-if-mismatch "$counter_file" "$root/tests/cases/$name.patch" \
       > "$out/$name/patch.log" 2>&1; then
    echo "bad input $name: FAIL, the patch does not apply ($out/$name/patch.log)"
    misses=$((misses + 1))
    continue
  fi
  list=$out/$name/$name.f
  write_list "$counter_file" "$list"
  missed=""
  for seed in $seeds; do
    log=$out/$name/seed$seed.log
    "$simulate" "$list" counters_tb "$seed" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] || grep -q '^COUNTERS BENCH PASS' "$log" || ! grep -q '^COUNTERS BENCH FAIL' "$log"; then
      missed="$missed seed$seed"
      continue
    fi
    for counter in $counters; do
      grep -q "^MISS: $counter " "$log" || missed="$missed seed$seed:$counter"
    done
  done
  if [ -z "$missed" ]; then
    first=$(grep -m 1 '^MISS: ' "$out/$name/seed${seeds%% *}.log")
    echo "bad input $name: caught on seeds $seeds on all seven counters, first miss \"$first\""
  else
    echo "bad input $name: FAIL, not caught in$missed (logs in $out/$name)"
    misses=$((misses + 1))
  fi
done

[ $misses -eq 0 ] || fail "$misses of 4 cases"
echo "TEST PASS: counters"
