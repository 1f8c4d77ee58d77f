#!/usr/bin/env bash
# simulator hook of the rate switch check: simulate_rate.sh FILE_LIST TOP SEED SCOPE SDF DELAY TIMING_REPORT PLUSARG..
# with SDF given as '-' the run has no delays; otherwise SDF is annotated at SCOPE with its DELAY values (min or max),
# in picoseconds everywhere, finer than the cell models' own 10 ps
set -u
list=$1
top=$2
seed=$3
scope=$4
sdf=$5
delay=$6
report=$7
shift 7
if [ "$sdf" = "-" ]; then
  exec poppy sim -f "$list" --top "$top" --seed "$seed" -nospecify --threads 1 --build-threads 3 "$@"
fi

# timing checks are reported, and their notifiers rest, so that a synchronizer's first stage does not go unknown
exec poppy sim -f "$list" --top "$top" --seed "$seed" --threads 1 --build-threads 3 \
  --timescale-override 1ns/1ps -sdf "$delay:$scope=$sdf" -sdf_macro fakeram_256x128,fakeregfile_64x64 \
  +no_notifier -tchk_report "$report" "$@"
