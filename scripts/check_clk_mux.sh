#!/usr/bin/env bash
# the simulator is reached through a hook, called as HOOK FILE_LIST TOP SEED
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/check_clk_mux}
simulate=${SIMULATE:-$root/tools/simulate.sh}
seeds=${CLK_MUX_SEEDS:-"1 2 3 4 5 6 7 8"}
switch_limit=16
pulse_limit_ps=588

fail() {
  echo "CHECK FAIL: $*"
  exit 1
}

[ -x "$simulate" ] || fail "simulator hook $simulate not found"
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
for model in asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v; do
  [ -f "$cells/$model" ] || fail "kit cell model $cells/$model not found"
done
mkdir -p "$out" || fail "cannot make $out"

write_list() {
  local mux_file=$1
  local list=$2
  {
    echo "$root/tests/cells/asap7_slvt_shim.v"
    echo "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    echo "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
    echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    echo "$root/rtl/rse_sync.sv"
    echo "$root/rtl/rse_icg.sv"
    echo "$mux_file"
    echo "$root/tests/clk_mux/clk_mux_tb.sv"
  } > "$list"
}

# run every seed on one mux file; prints the worst figures, returns 1 on a miss
run_seeds() {
  local name=$1
  local mux_file=$2
  local list=$out/$name.f
  local worst_switch=""
  local worst_high=""
  local worst_low=""
  local misses=0
  write_list "$mux_file" "$list"
  for seed in $seeds; do
    local log=$out/$name.seed$seed.log
    "$simulate" "$list" clk_mux_tb "$seed" > "$log" 2>&1
    local status=$?
    if [ $status -ne 0 ]; then
      echo "  seed $seed: simulation exit $status ($log)"
      misses=$((misses + 1))
    fi
    if ! grep -q '^CLK_MUX BENCH DONE' "$log"; then
      echo "  seed $seed: bench did not finish ($log)"
      misses=$((misses + 1))
      continue
    fi
    local figures
    figures=$(awk '
      $1 == "FIGURE" && $2 ~ /^clk_mux_/ {
        if ($3 !~ /^[0-9]+(\.[0-9]+)?$/) { print "bad " $0; next }
        value[$2] = $3
      }
      END {
        if (!("clk_mux_switch_lo_cycles" in value) || !("clk_mux_min_high_ps" in value) || !("clk_mux_min_low_ps" in value) || !("clk_mux_switches" in value)) print "missing"
        else print value["clk_mux_switch_lo_cycles"], value["clk_mux_min_high_ps"], value["clk_mux_min_low_ps"], value["clk_mux_switches"]
      }' "$log")
    case $figures in
      bad*|missing)
        echo "  seed $seed: figures missing or unreadable ($log)"
        misses=$((misses + 1))
        continue
        ;;
    esac
    read -r switch high low count <<< "$figures"
    echo "  seed $seed: switch $switch clk_mc_lo cycles, high $high ps, low $low ps, $count switches"
    if [ "$count" -lt 4 ]; then
      echo "  seed $seed: too few switches"
      misses=$((misses + 1))
    fi
    if [ -z "$worst_switch" ] || awk -v a="$switch" -v b="$worst_switch" 'BEGIN { exit !(a > b) }'; then worst_switch=$switch; fi
    if [ -z "$worst_high" ] || awk -v a="$high" -v b="$worst_high" 'BEGIN { exit !(a < b) }'; then worst_high=$high; fi
    if [ -z "$worst_low" ] || awk -v a="$low" -v b="$worst_low" 'BEGIN { exit !(a < b) }'; then worst_low=$low; fi
  done
  if [ -z "$worst_switch" ]; then
    echo "  no figures"
    return 1
  fi
  echo "FIGURE ${name}_switch_lo_cycles $worst_switch"
  echo "FIGURE ${name}_min_high_ps $worst_high"
  echo "FIGURE ${name}_min_low_ps $worst_low"
  if awk -v a="$worst_switch" -v b="$switch_limit" 'BEGIN { exit !(a > b) }'; then
    echo "  switch time $worst_switch clk_mc_lo cycles exceeds $switch_limit"
    misses=$((misses + 1))
  fi
  if awk -v a="$worst_high" -v b="$pulse_limit_ps" 'BEGIN { exit !(a < b) }'; then
    echo "  high time $worst_high ps under $pulse_limit_ps ps"
    misses=$((misses + 1))
  fi
  if awk -v a="$worst_low" -v b="$pulse_limit_ps" 'BEGIN { exit !(a < b) }'; then
    echo "  low time $worst_low ps under $pulse_limit_ps ps"
    misses=$((misses + 1))
  fi
  [ $misses -eq 0 ]
}

# the bad input first: a mux without the wait on the other side must fail
bad_file=$out/rse_clk_mux_no_wait.sv
cp "$root/rtl/rse_clk_mux.sv" "$bad_file" || fail "cannot copy the mux"
patch --quiet "$bad_file" "$root/tests/cases/clk_mux_no_wait.patch" || fail "bad-input patch does not apply"
echo "bad input: mux without the wait on the other side (tests/cases/clk_mux_no_wait.patch)"
if run_seeds bad_input "$bad_file"; then
  fail "the check passed a mux without the wait on the other side"
fi
echo "bad input failed, as it must"

echo "design: rtl/rse_clk_mux.sv"
if ! run_seeds clk_mux "$root/rtl/rse_clk_mux.sv"; then
  fail "clock mux misses its limits"
fi
echo "CHECK PASS: clock mux within $switch_limit clk_mc_lo cycles and $pulse_limit_ps ps"
