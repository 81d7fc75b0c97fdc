#!/usr/bin/env bash
# scripts/ci_summary.sh DIR STEP...
set -u
dir=$1
shift
passed=0
failed=0
printf '%-34s %-6s %8s  %s\n' step result seconds note
for step in "$@"; do
  if [ -f "$dir/$step.result" ]; then
    IFS=$'\t' read -r verdict seconds note < "$dir/$step.result"
  else
    verdict=fail seconds=- note="did not report"
  fi
  printf '%-34s %-6s %8s  %s\n' "$step" "$verdict" "$seconds" "$note"
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
if [ -f "$dir/start" ]; then
  echo "wall time $(( $(date +%s) - $(cat "$dir/start") )) s"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
