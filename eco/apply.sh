#!/usr/bin/env bash
# eco/apply.sh OUT: the dwell revision's source tree in OUT
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 OUT" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
out=$1

mkdir -p "$out"
out=$(cd "$out" && pwd)
if [ "$out" = "$root" ]; then
  echo "$0: OUT must not be the repository itself" >&2
  exit 2
fi

# fresh copy of the sources that the patches touch, and the macro models
# that the unit testbenches read
for dir in rtl model tb tests designs models; do
  rm -rf "${out:?}/$dir"
  cp -a "$root/$dir" "$out/$dir"
done

# patches in name order, each with its context exact, so that a hunk never
# lands by guess on a base that has moved
export LC_ALL=C
shopt -s nullglob
patches=("$root"/eco/dwell/*.patch)
if [ ${#patches[@]} -eq 0 ]; then
  echo "$0: no patch in $root/eco/dwell" >&2
  exit 1
fi

for patch in "${patches[@]}"; do
  echo "applying ${patch#"$root"/}"
  if ! patch -p1 --no-backup-if-mismatch --forward --batch --fuzz=0 -d "$out" -i "$patch"; then
    echo "$0: ${patch#"$root"/} does not apply" >&2
    exit 1
  fi
done

# a rejected hunk must not go unnoticed, even where patch reported success
rejects=$(find "$out" -name '*.rej' -print)
if [ -n "$rejects" ]; then
  echo "$0: rejected hunks:" >&2
  echo "$rejects" >&2
  exit 1
fi

# The bench's cases are generated again by the patched model, since the
# dwell bits change the expected estimates of base cases too (mixed).
python3 "$out/model/gen_cases.py" --out "$out/tests/cases"
echo "cases that differ from the base:"
for folder in "$out"/tests/cases/*/; do
  name=$(basename "$folder")
  if [ ! -d "$root/tests/cases/$name" ]; then
    echo "  $name (new)"
    continue
  fi
  changed=$(cd "$folder" && find . -type f | sort | while read -r file; do
    cmp -s "$file" "$root/tests/cases/$name/$file" || printf ' %s' "${file#./}"
  done)
  if [ -n "$changed" ]; then
    echo "  $name:$changed"
  fi
done
