#!/bin/bash
# The flow's last timing figures on a finished layout: one OpenROAD session
# for each mode and corner (flow/scripts/corner_timing.tcl), six side by side
# with one thread each. Fails if any session fails or prints no figures.
#   corner_timing.sh OUT_DIR ODB SPEF_STEM FUNC_SDCS SHIFT_SDCS
# SPEF_STEM.slow.spef, .typ.spef and .fast.spef are the corners' parasitics.
set -u
out=$1 odb=$2 stem=$3 func_sdc=$4 shift_sdc=$5
mkdir -p "$out"
pids=()
for mode in func shift; do
  for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    if [ "$mode" = func ]; then sdc=$func_sdc; else sdc=$shift_sdc; fi
    TIMING_ODB=$odb TIMING_SPEF=$stem.${corner%%_*}.spef TIMING_CORNER=$corner \
      TIMING_MODE=$mode TIMING_SDC="$sdc" \
      openroad -exit -no_init -threads 1 flow/scripts/corner_timing.tcl \
      > "$out/$mode.$corner.log" 2>&1 &
    pids+=($!)
  done
done
status=0
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
for log in "$out"/func.*.log "$out"/shift.*.log; do
  if ! grep -q '^corner_timing: mode' "$log" || grep -q '^Error' "$log"; then
    echo "corner_timing: $log has no figures or an error"; status=1
  fi
done
grep -h '^corner_timing: mode' "$out"/*.log > "$out/summary.txt"
exit $status
