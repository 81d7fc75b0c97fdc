#!/usr/bin/env bash
# scripts/unit_case.sh BENCH FILE[@msb] OUT: run a unit testbench in a copy under
# OUT whose cases have one bit flipped in the first word of each expected FILE,
# in its last hex digit or, with @msb, in its first
set -euo pipefail
bench=$1
file=${2%@*}
digit=last
[[ $2 == *@msb ]] && digit=first
copy=$(realpath -m "$3")/$bench
rm -rf "$copy"
mkdir -p "$copy/tests/cases/unit"
cp -r rtl models "$copy/"
cp -r tests/unit "$copy/tests/"

# the case folder is the longest one whose name starts the bench's name
case_name=
for folder in tests/cases/unit/*/; do
  folder=$(basename "$folder")
  if [[ $bench == "$folder"* && ${#folder} -gt ${#case_name} ]]; then
    case_name=$folder
  fi
done
[ -n "$case_name" ] || { echo "no case folder for $bench"; exit 1; }
cp -r "tests/cases/unit/$case_name" "$copy/tests/cases/unit/"

damaged=0
while read -r path; do
  python3 - "$path" "$digit" <<'PYTHON'
import re
import sys

path, digit = sys.argv[1:]
place = 0 if digit == "first" else -1
lines = open(path).read().split("\n")
for index, line in enumerate(lines):
    word = line.split("//")[0].strip()
    if re.fullmatch(r"[0-9a-fA-F]+", word):
        letters = list(word)
        letters[place] = format(int(letters[place], 16) ^ 1, "x")
        lines[index] = line.replace(word, "".join(letters), 1)
        break
else:
    sys.exit(f"{path}: no data word")
open(path, "w").write("\n".join(lines))
PYTHON
  damaged=$((damaged + 1))
done < <(find "$copy/tests/cases/unit/$case_name" -name "$file")
[ $damaged -gt 0 ] || { echo "no $file under tests/cases/unit/$case_name"; exit 1; }

if "$copy/tests/unit/run.sh" "$bench" > "$copy/run.out" 2>&1; then
  tail -n 5 "$copy/run.out"
  echo "$bench passed with a damaged $file"
  exit 1
fi
grep -v -m 2 -E "^- |^\s*$" "$copy/run.out" || true
echo "$bench refused a damaged $file"
