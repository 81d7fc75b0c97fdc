#!/bin/bash
# arguments: RESULTS REPORTS SDC SLOW_LIBS FAST_LIBS, with PNR and PLATFORM_DIR in the environment
results=$1
reports=$2
sdc=$3
declare -A libs=([slow]=$4 [fast]=$5)

# parasitics of each corner, as the final report extracts them
for corner in slow fast; do
  SPEF_ODB=$results/6_final.odb SPEF_CORNER=$corner SPEF_RULES=$PLATFORM_DIR/rcx_patterns.rules \
    SPEF_FILE=$results/6_final_$corner.spef $PNR flow/scripts/extract_spef.tcl > $results/6_final_$corner.spef.log || exit 1
done

# setup and hold of each corner and sign-off mode, one session each
status=0
rm -f $reports/timing_*.txt
for corner in slow fast; do
  for mode in func shift; do
    TIMING_ODB=$results/6_final.odb TIMING_SPEF=$results/6_final_$corner.spef TIMING_SDC=$sdc TIMING_CORNER=$corner \
      TIMING_MODE=$mode TIMING_LIB_FILES="${libs[$corner]}" TIMING_CELLS=$reports/eco_cells.txt \
      TIMING_REPORT=$reports/timing_${corner}_$mode.txt $PNR flow/eco/eco_timing.tcl \
      > $reports/timing_${corner}_$mode.log 2>&1 || status=1
    [ -s $reports/timing_${corner}_$mode.txt ] || { echo "timing: no report of $corner $mode"; status=1; }
  done
done
cat $reports/timing_*.txt
exit $status
