#!/usr/bin/env bash
# scripts/ci_step.sh DIR NAME [--after STEP]... [--show LINES] -- COMMAND...
set -u
dir=$1
name=$2
shift 2
after=()
show=0
while [ $# -gt 0 ] && [ "$1" != -- ]; do
  case $1 in
    --after) after+=("$2"); shift 2 ;;
    --show) show=$2; shift 2 ;;
    *) echo "ci_step.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
shift
mkdir -p "$dir"
log=$dir/$name.log
result=$dir/$name.result
rm -f "$result"

# a step whose input failed is counted as failed, not skipped
for step in "${after[@]}"; do
  if [ "$(cut -f1 "$dir/$step.result" 2>/dev/null)" != pass ]; then
    printf 'fail\t0\tnot run, %s did not pass\n' "$step" > "$result"
    echo "$name: FAIL, not run because $step did not pass"
    exit 0
  fi
done

start=$(date +%s)
"$@" > "$log" 2>&1 < /dev/null
status=$?
seconds=$(( $(date +%s) - start ))
verdict=pass
[ $status -eq 0 ] || verdict=fail
printf '%s\t%s\texit %s\n' $verdict $seconds $status > "$result"
echo "$name: ${verdict^^} in $seconds s, log $log"
if [ $verdict = fail ]; then
  tail -n 40 "$log" | sed "s/^/  | /"
elif [ "$show" -gt 0 ]; then
  tail -n "$show" "$log" | sed "s/^/  | /"
fi
exit 0
