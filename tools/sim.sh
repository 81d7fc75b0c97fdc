#!/usr/bin/env bash
# four-state simulation: tools/sim.sh FILELIST TOP LOG [SEED]
set -uo pipefail
files=$1
top=$2
log=$3
seed=${4:-1}
poppy sim -f "$files" --top "$top" --seed "$seed" --threads 4 --build-threads 4 -nospecify > "$log" 2>&1
status=$?
tail -n 40 "$log"
exit $status
