#!/bin/sh
# Flat timing across both levels: one sta session for each mode and corner, then one verdict line.
# The FLAT_* variables come from checks/layout.mk; each corner has its own SPEF and PLL view.

out=${FLAT_OUT:?FLAT_OUT is not set}
mkdir -p "$out"
failures=""
worst_setup=""
worst_hold=""

for mode in func shift; do
  for corner in slow fast; do
    case $corner in
      slow)
        slice_spef=$FLAT_SLICE_SPEF_SLOW
        bank_spef=$FLAT_BANK_SPEF_SLOW
        pll_lib=$FLAT_PLL_LIB_SLOW
        ;;
      fast)
        slice_spef=$FLAT_SLICE_SPEF_FAST
        bank_spef=$FLAT_BANK_SPEF_FAST
        pll_lib=$FLAT_PLL_LIB_FAST
        ;;
    esac
    log=$out/${mode}_$corner.log
    SIGNOFF_MODE=$mode FLAT_CORNER=$corner FLAT_SLICE_SPEF=$slice_spef FLAT_BANK_SPEF=$bank_spef \
      FLAT_PLL_LIB=$pll_lib FLAT_REPORT=$out/${mode}_$corner.rpt \
      sta -no_init -no_splash -exit -threads "${FLAT_THREADS:-1}" checks/layout/flat_timing.tcl > "$log" 2>&1
    status=$?
    result=$(grep -E '^flat_timing (func|shift) ' "$log" | tail -1)
    echo "${result:-flat_timing $mode $corner: no result (exit $status), see $log}"
    grep '^flat_timing error' "$log"
    set -- $result
    if [ "$#" -ne 8 ] || [ "$5" != setup ] || [ "$7" != hold ]; then
      failures="$failures $mode/$corner:no_result"
      continue
    fi
    if [ $status -ne 0 ]; then
      failures="$failures $mode/$corner:error"
    fi
    clocks=$4
    setup=$6
    hold=$8
    if [ -z "$worst_setup" ] || awk "BEGIN {exit !($setup < ${worst_setup%% *})}"; then
      worst_setup="$setup ps ($mode $corner)"
    fi
    if [ -z "$worst_hold" ] || awk "BEGIN {exit !($hold < ${worst_hold%% *})}"; then
      worst_hold="$hold ps ($mode $corner)"
    fi
    if awk "BEGIN {exit !($setup < 0 || $hold < 0)}"; then
      failures="$failures $mode/$corner:negative_slack"
    fi
    # Ideal clocks serve a trial before the clock trees exist and never pass
    if [ "$clocks" != propagated ]; then
      failures="$failures $mode/$corner:ideal_clocks"
    fi
  done
done

summary="worst setup ${worst_setup:-none}, worst hold ${worst_hold:-none}; reports in $out"
if [ -n "$failures" ]; then
  echo "FAIL flat_timing: $summary; failed:$failures"
  exit 1
fi
echo "PASS flat_timing: $summary"
