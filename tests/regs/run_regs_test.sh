#!/usr/bin/env bash
# the simulator is reached through a hook, called as HOOK FILE_LIST TOP SEED
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/regs_test}
simulate=${SIMULATE:-$root/tools/simulate.sh}
seeds=${REGS_SEEDS:-"1 2 3 4"}

fail() {
  echo "TEST FAIL: $*"
  exit 1
}

[ -x "$simulate" ] || fail "simulator hook $simulate not found"
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
for model in asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v; do
  [ -f "$cells/$model" ] || fail "kit cell model $cells/$model not found"
done
mkdir -p "$out" || fail "cannot make $out"

write_list() {
  local regs_file=$1
  local list=$2
  {
    echo "$root/tests/cells/asap7_slvt_shim.v"
    echo "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    echo "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
    echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    echo "$root/rtl/rse_sync.sv"
    echo "$root/rtl/rse_rst_sync.sv"
    echo "$root/rtl/rse_icg.sv"
    echo "$root/rtl/rse_clk_mux.sv"
    echo "$root/rtl/rse_rate.sv"
    echo "$root/rtl/rse_counter.sv"
    echo "$regs_file"
    echo "$root/tests/regs/regs_tb.sv"
  } > "$list"
}

# every seed must end with the pass line and a clean exit
run_seeds() {
  local name=$1
  local regs_file=$2
  local list=$out/$name.f
  local misses=0
  write_list "$regs_file" "$list"
  for seed in $seeds; do
    local log=$out/$name.seed$seed.log
    "$simulate" "$list" regs_tb "$seed" > "$log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && grep -q '^REGS BENCH PASS' "$log"; then
      echo "  seed $seed: pass"
    else
      echo "  seed $seed: fail, exit $status ($log)"
      grep -m 3 -E 'ERROR|BENCH FAIL' "$log" | sed 's/^/    /'
      misses=$((misses + 1))
    fi
  done
  [ $misses -eq 0 ]
}

# the bad input first: crossing registers cleared by fab_rst_n must be caught
bad_file=$out/rse_regs_crossing_cleared.sv
cp "$root/rtl/rse_regs.sv" "$bad_file" || fail "cannot copy the register block"
patch --quiet "$bad_file" "$root/tests/cases/regs_crossing_cleared_by_fab_reset.patch" || fail "bad-input patch does not apply"
echo "bad input: crossing registers cleared by fab_rst_n (tests/cases/regs_crossing_cleared_by_fab_reset.patch)"
if run_seeds bad_input "$bad_file"; then
  fail "the test passed a register block that loses a started write in fab_rst_n"
fi
echo "bad input failed, as it must"

echo "design: rtl/rse_regs.sv"
run_seeds regs "$root/rtl/rse_regs.sv" || fail "register block test failed"
echo "TEST PASS: register block"
