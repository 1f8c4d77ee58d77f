#!/usr/bin/env bash
# simulator hook for the project's own checks: simulate.sh FILE_LIST TOP SEED [PLUSARG..]
set -u
list=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$list" --top "$top" --seed "$seed" -nospecify --threads 1 --build-threads 4 "$@"
