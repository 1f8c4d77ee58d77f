#!/usr/bin/env bash
# simulator hook for the project's own checks: simulate.sh FILE_LIST TOP SEED
set -u
exec poppy sim -f "$1" --top "$2" --seed "$3" -nospecify --threads 1 --build-threads 4
