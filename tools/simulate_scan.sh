#!/usr/bin/env bash
# simulator hook of the scan shift check: simulate_scan.sh FILE_LIST TOP SEED
# the build of the whole netlist is held to two threads, since it otherwise takes every core
set -u
exec poppy sim -f "$1" --top "$2" --seed "$3" -nospecify --threads 1 --build-threads 2
