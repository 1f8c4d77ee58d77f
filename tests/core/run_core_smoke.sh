#!/usr/bin/env bash
# the simulator is reached through a hook, called as HOOK FILE_LIST TOP SEED
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/core_smoke}
simulate=${SIMULATE:-$root/tools/simulate.sh}
seeds=${CORE_SEEDS:-"1 2 3"}
rtl=${RTL_DIR:-$root/rtl}

fail() {
  echo "TEST FAIL: $*"
  exit 1
}

[ -x "$simulate" ] || fail "simulator hook $simulate not found"
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
for model in asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v; do
  [ -f "$cells/$model" ] || fail "kit cell model $cells/$model not found"
done
[ -d "$rtl" ] || fail "RTL folder $rtl not found"
mkdir -p "$out" || fail "cannot make $out"

list=$out/core_smoke.f
{
  echo "$root/tests/cells/asap7_slvt_shim.v"
  echo "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  echo "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$root/tb/macros/fakeram_256x128.sv"
  echo "$root/tb/macros/fakeregfile_64x64.sv"
  for unit in rse_pkg rse_sync rse_rst_sync rse_icg rse_clk_mux rse_clk_tmux rse_sram_256x128 rse_rf_64x64 \
              rse_linebuf rse_counter rse_regs rse_rate rse_host_if rse_remap rse_tracker rse_swap rse_issue rse_resp offing_rse; do
    echo "$rtl/$unit.sv"
  done
  echo "$root/tests/core/core_smoke_tb.sv"
  echo "$root/tests/cases/core_smoke_broken_tag.sv"
} > "$list"

# the bad input first: a flipped tag in the metadata region must be caught
log=$out/broken_tag.log
"$simulate" "$list" core_smoke_broken_tag 1 > "$log" 2>&1
if grep -q '^PASS core smoke' "$log"; then
  fail "the test passed a metadata region with a flipped tag ($log)"
fi
grep -q 'is not where its tag' "$log" || fail "the broken tag was not reported ($log)"
echo "bad input failed, as it must"

# a tracker with a bad-input patch, run on seed 1, must not pass
run_bad_tracker() {
  local name=$1
  local patch_file=$root/tests/cases/$2
  local bad_rtl=$out/$name
  mkdir -p "$bad_rtl" || fail "cannot make $bad_rtl"
  cp "$rtl"/*.sv "$bad_rtl"/ || fail "cannot copy the RTL"
  patch --quiet "$bad_rtl/rse_tracker.sv" "$patch_file" || fail "bad-input patch $2 does not apply"
  sed "s|^$rtl/|$bad_rtl/|" "$list" > "$out/$name.f"
  "$simulate" "$out/$name.f" core_smoke_tb 1 > "$out/$name.log" 2>&1
  if grep -q '^PASS core smoke' "$out/$name.log"; then
    fail "the test passed the tracker of tests/cases/$2 ($out/$name.log)"
  fi
}

# two waiting-write places that no write shares, so a third write holds cycle 3
run_bad_tracker two_places tracker_two_waiting_places.patch
for name in D E F G H; do
  grep -q "case $name: .*unrelated reads not answered\|case $name: request .* was not accepted while" "$out/two_places.log" ||
    fail "case $name did not find the requests held behind a third waiting write ($out/two_places.log)"
done
echo "bad input with two waiting-write places failed, as it must"

# the place to merge may change between its two beats, so a lower place that becomes ready at the
# first beat gives the second
run_bad_tracker pick_moves tracker_pick_moves_between_beats.patch
grep -q "case I: the read did not return the write of member 1 of group [0-9]* over its old data" "$out/pick_moves.log" ||
  fail "case I did not find a second beat taken from another place ($out/pick_moves.log)"
echo "bad input with a merge choice that moves between beats failed, as it must"

# one bit of a place's first beat lost on its way to the line buffer
run_bad_tracker data_bit tracker_place_data_bit_stuck.patch
grep -q "did not return the writes of member 1 merged in age order" "$out/data_bit.log" ||
  fail "case D did not find the lost bit of a waiting write ($out/data_bit.log)"
echo "bad input with a lost bit of a waiting write failed, as it must"

# a deferred swap's entry freed at its last response beat whenever cycle 3 last held that entry or
# settled another deferred swap in that cycle, so a later request takes the entry and the swap is lost
run_bad_tracker finish_frees tracker_finish_frees_deferred.patch
grep -q "case J: the deferred swap of member 2 of group [0-9]* was not carried out" "$out/finish_frees.log" ||
  fail "case J did not find the deferred swap lost with its entry ($out/finish_frees.log)"
echo "bad input that frees the entry of a deferred swap failed, as it must"

misses=0
for seed in $seeds; do
  log=$out/seed$seed.log
  "$simulate" "$list" core_smoke_tb "$seed" > "$log" 2>&1
  status=$?
  silent=""
  for name in A B C D E F G H; do
    grep -q "^case $name: [0-9]* unrelated reads answered within" "$log" || silent="$silent $name"
  done
  grep -q '^case I: [1-9][0-9]* of [0-9]* iterations with a lower place ready at a first beat' "$log" || silent="$silent I"
  grep -q '^case J: the read of member 2 of group [0-9]* deferred its swap with all [0-9]* slots taken, and the swap was carried out' "$log" ||
    silent="$silent J"
  for name in basic A B C D E F G H I J random; do
    grep -q "^case $name: at most [0-9]* waiting-write places taken" "$log" || silent="$silent $name"
  done
  grep -q '^run: at most [0-9]* of [0-9]* waiting-write places taken' "$log" || silent="$silent run"
  if [ $status -ne 0 ] || ! grep -q '^PASS core smoke' "$log"; then
    echo "  seed $seed: fail, exit $status ($log)"
    grep -m 8 -E 'ERROR|FAIL' "$log" | sed 's/^/    /'
    misses=$((misses + 1))
  elif [ -n "$silent" ]; then
    echo "  seed $seed: fail, cases$silent gave no result ($log)"
    misses=$((misses + 1))
  else
    echo "  seed $seed: pass"
    grep '^FIGURE' "$log" | sed 's/^/    /'
    grep -E '^case [A-J]: (both tiers|at most [0-9]* requests|[0-9]* requests outstanding|[0-9]* unrelated reads|[0-9]* of [0-9]* iterations|the read of member 2)' "$log" | sed 's/^/    /'
    grep -E '^(case [a-zA-Z]*|run): at most [0-9]* (of [0-9]* )?waiting-write places' "$log" | sed 's/^/    /'
  fi
done
[ $misses -eq 0 ] || fail "$misses seeds failed"
echo "TEST PASS: core smoke"
