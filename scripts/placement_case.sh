#!/usr/bin/env bash
# scripts/placement_case.sh OUT "DATABASE SDC EXPECTED FAULT"...
# DATABASE is 3_place for the placed lane as built, else a damaged copy in OUT
set -u
out=$1
shift
missed=0
for entry in "$@"; do
  read -r database sdc expected <<< "$entry"
  if [ "$database" = 3_place ]; then
    odb=$LANE_RESULTS/3_place.odb
  else
    odb=$out/$database.odb
  fi
  name=$database-$(basename "$sdc" .sdc)
  CHECK_ODB=$odb CHECK_SDC=$sdc $CHECK_RUN > "$out/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAULT.*$expected" "$out/$name.log"; then
    echo "refused $name: $(grep -m 1 "^FAULT.*$expected" "$out/$name.log")"
  else
    echo "MISSED $name: exit $status, no FAULT line with '$expected'"
    missed=$((missed + 1))
  fi
done
[ $missed -eq 0 ]
