#!/usr/bin/env bash
# two-state compiled simulation: tools/sim_compiled.sh FILELIST TOP LOG PASSLINE [SEED]
set -uo pipefail
files=$1
top=$2
log=$3
pass=$4
seed=${5:-1}
build=$(dirname "$log")/compiled

# every register and memory word starts from a random value of the seed
rm -rf "$build"
poppy verilate --binary --timing --top-module "$top" -f "$files" --Mdir "$build" -o "$top" \
  --timescale 1ns/1ps --x-assign unique --x-initial unique --build-jobs 4 > "$log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  "$build/$top" +verilator+seed+"$seed" +verilator+rand+reset+2 >> "$log" 2>&1
  status=$?
fi
tail -n 40 "$log"

# the simulator exits 0 after $finish, whatever the bench printed
if [ $status -eq 0 ] && ! grep -qxF "$pass" "$log"; then
  echo "no line '$pass' in $log"
  status=1
fi
exit $status
