#!/usr/bin/env bash
# four-state simulation: tools/sim.sh FILELIST TOP LOG PASSLINE [SEED]
set -uo pipefail
files=$1
top=$2
log=$3
pass=$4
seed=${5:-1}
poppy sim -f "$files" --top "$top" --seed "$seed" --threads 4 --build-threads 4 -nospecify > "$log" 2>&1
status=$?
tail -n 40 "$log"

# the simulator exits 0 after $finish, whatever the bench printed
if [ $status -eq 0 ] && ! grep -qxF "$pass" "$log"; then
  echo "no line '$pass' in $log"
  status=1
fi
exit $status
