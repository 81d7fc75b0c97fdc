#!/usr/bin/env bash
# build and run one unit testbench from the repository root: tests/unit/run.sh NAME [SEED [PLUSARG...]]
set -euo pipefail
name=$1
seed=${2:-1}
shift $(($# < 2 ? $# : 2))
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/$name
mkdir -p "$out"
cd "$root"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module "${name}_tb" -Mdir "$out" -o "${name}_tb" \
  -f "tests/unit/$name.f" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/${name}_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" "$@" | tee "$out/run.log"
grep -qx "BENCH PASS" "$out/run.log" && ! grep -q "BENCH FAIL" "$out/run.log"
