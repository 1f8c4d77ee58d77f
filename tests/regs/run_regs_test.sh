#!/usr/bin/env bash
# the simulator is reached through a hook, called as HOOK FILE_LIST TOP SEED
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/regs_test}
repeat_patch=${2:-regs_repeated_request_taken.patch}
simulate=${SIMULATE:-$root/tools/simulate.sh}
rtl=${RTL_DIR:-$root/rtl}
seeds=${REGS_SEEDS:-"1 2 3 4"}

fail() {
  echo "TEST FAIL: $*"
  exit 1
}

[ -x "$simulate" ] || fail "simulator hook $simulate not found"
for file in rse_sync.sv rse_rst_sync.sv rse_icg.sv rse_clk_mux.sv rse_rate.sv rse_counter.sv rse_regs.sv; do
  [ -f "$rtl/$file" ] || fail "$rtl/$file not found"
done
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
    echo "$rtl/rse_sync.sv"
    echo "$rtl/rse_rst_sync.sv"
    echo "$rtl/rse_icg.sv"
    echo "$rtl/rse_clk_mux.sv"
    echo "$rtl/rse_rate.sv"
    echo "$rtl/rse_counter.sv"
    echo "$regs_file"
    echo "$root/tests/regs/regs_tb.sv"
  } > "$list"
}

# every seed must end with the pass line and a clean exit, and report all
# four mc_rst_n sweeps and the fab_rst_n sweeps at its clk_mc_hi bin and at
# clk_mc_lo. the seeds take the two clk_mc_hi bins in turn.
run_seeds() {
  local name=$1
  local regs_file=$2
  local list=$out/$name.f
  local misses=0
  write_list "$regs_file" "$list"
  local bin=850
  for seed in $seeds; do
    local log=$out/$name.seed$seed.log
    "$simulate" "$list" regs_tb "$seed" +hi_mhz=$bin > "$log" 2>&1
    local status=$?
    local sweeps
    local fab_sweeps
    sweeps=$(grep -c '^mc_rst_n sweep, ' "$log")
    fab_sweeps=$(grep -c -E "^fab_rst_n sweep, (clk_mc_hi at $bin|clk_mc_lo at 600) MHz: " "$log")
    if [ $status -eq 0 ] && [ "$sweeps" -eq 4 ] && [ "$fab_sweeps" -eq 2 ] && grep -q '^REGS BENCH PASS' "$log"; then
      echo "  seed $seed, clk_mc_hi at $bin MHz: pass"
    else
      echo "  seed $seed, clk_mc_hi at $bin MHz: fail, exit $status, $sweeps of 4 mc_rst_n sweeps, $fab_sweeps of 2 fab_rst_n sweeps, $(grep -c 'ERROR: ' "$log") error lines ($log)"
      grep -m 3 -E 'ERROR: |BENCH FAIL' "$log" | sed 's/^/    /'
      misses=$((misses + 1))
    fi
    grep -E '^(mc|fab)_rst_n sweep, ' "$log" | sed 's/^/    /'
    bin=$((1750 - bin))
  done
  [ $misses -eq 0 ]
}

# the bad input first: crossing registers cleared by fab_rst_n must be caught
bad_file=$out/rse_regs_crossing_cleared.sv
cp "$rtl/rse_regs.sv" "$bad_file" || fail "cannot copy the register block"
patch --quiet "$bad_file" "$root/tests/cases/regs_crossing_cleared_by_fab_reset.patch" || fail "bad-input patch does not apply"
echo "bad input: crossing registers cleared by fab_rst_n (tests/cases/regs_crossing_cleared_by_fab_reset.patch)"
if run_seeds bad_input "$bad_file"; then
  fail "the test passed a register block that loses a started write in fab_rst_n"
fi

# a failure of another check must not stand in for this one
for seed in $seeds; do
  grep -q 'a write that had begun to cross was lost in fab_rst_n' "$out/bad_input.seed$seed.log" ||
    fail "seed $seed did not find the write lost in fab_rst_n"
done
echo "bad input failed on the lost write, as it must"

# the second bad input: an acknowledge that wins over mc_rst_n, and read data cleared by it
bad_file=$out/rse_regs_acknowledge_first.sv
cp "$rtl/rse_regs.sv" "$bad_file" || fail "cannot copy the register block"
patch --quiet "$bad_file" "$root/tests/cases/regs_acknowledge_before_reset.patch" || fail "bad-input patch does not apply"
echo "bad input: acknowledge before mc_rst_n (tests/cases/regs_acknowledge_before_reset.patch)"
if run_seeds acknowledge_first "$bad_file"; then
  fail "the test passed a register block that ends accesses cut by mc_rst_n with OKAY"
fi
for seed in $seeds; do
  grep -q -E 'OKAY after the reset|read returned' "$out/acknowledge_first.seed$seed.log" ||
    fail "seed $seed did not find an access cut by mc_rst_n that ended OKAY"
done
echo "bad input failed on accesses cut by mc_rst_n, as it must"

# the third bad input: a write cut by fab_rst_n early in its crossing is taken
# again after the reset. its absence is a check that did not run.
unrun=""
repeat_file=$root/tests/cases/$repeat_patch
bad_file=$out/rse_regs_write_repeated.sv
echo "bad input: write taken again after fab_rst_n (tests/cases/$repeat_patch)"
if [ ! -f "$repeat_file" ]; then
  echo "  not run: tests/cases/$repeat_patch not found"
  unrun="bad input tests/cases/$repeat_patch not found"
elif ! cp "$rtl/rse_regs.sv" "$bad_file" || ! patch --quiet "$bad_file" "$repeat_file"; then
  echo "  not run: tests/cases/$repeat_patch does not apply to $rtl/rse_regs.sv"
  unrun="bad input tests/cases/$repeat_patch does not apply"
else
  if run_seeds write_repeated "$bad_file"; then
    fail "the test passed a register block that takes a write twice after fab_rst_n"
  fi
  for seed in $seeds; do
    grep -q -E 'write taken [0-9]+ times' "$out/write_repeated.seed$seed.log" ||
      fail "seed $seed did not find the write taken twice"
  done
  echo "bad input failed on the write taken twice, as it must"
fi

# the fourth bad input: the clk_mc side never records the turn it took, as a mutant of sign-off's run
bad_file=$out/rse_regs_turn_never_taken.sv
cp "$rtl/rse_regs.sv" "$bad_file" || fail "cannot copy the register block"
patch --quiet "$bad_file" "$root/tests/cases/regs_turn_never_taken.patch" || fail "bad-input patch does not apply"
echo "bad input: turn never recorded (tests/cases/regs_turn_never_taken.patch)"
if run_seeds turn_never_taken "$bad_file"; then
  fail "the test passed a register block that never records the turn it took"
fi
for seed in $seeds; do
  grep -q -E 'write taken [0-9]+ times' "$out/turn_never_taken.seed$seed.log" ||
    fail "seed $seed did not find the write taken twice"
done
echo "bad input failed on the write taken twice, as it must"

echo "design: $rtl/rse_regs.sv"
run_seeds regs "$rtl/rse_regs.sv" || fail "register block test failed"

# both clk_mc_hi bins over the seeds
for bin in 850 900; do
  found=0
  for seed in $seeds; do
    grep -q "^fab_rst_n sweep, clk_mc_hi at $bin MHz: " "$out/regs.seed$seed.log" && found=1
  done
  [ $found -eq 1 ] || fail "no seed ran the fab_rst_n sweep with clk_mc_hi at $bin MHz"
done

[ -z "$unrun" ] || fail "$unrun"
echo "TEST PASS: register block"
