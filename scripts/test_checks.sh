#!/bin/bash
set -u
good=${1:-build/inquiline_aq/3_place.odb}
work=build/inquiline_aq/check_cases
mkdir -p "$work"
passed=0
failed=0
for case in tests/cases/checks/*.tcl; do
  name=$(basename "$case" .tcl)
  [ "${name%%_*}" = clock ] && continue   # run on the routed database below
  check=scripts/check_${name%%_*}.tcl   # the case's prefix names its check
  bad=$work/$name.odb

  if ! GOOD_DB=$good BAD_CASE=$case CHECK_DB=$bad \
      openroad -exit -no_init scripts/bad_case.tcl > "$work/$name.edit.log" 2>&1; then
    echo "$name: the edit did not apply, see $work/$name.edit.log"
    failed=$((failed + 1))
    continue
  fi

  if CHECK_DB=$bad openroad -exit -no_init "$check" > "$work/$name.log" 2>&1; then
    echo "$name: $check passed a bad input"
    failed=$((failed + 1))
  elif grep -q "^MISS\| MISS$" "$work/$name.log"; then
    echo "$name: $check failed as it should"
    grep "^MISS\| MISS$" "$work/$name.log" | sed 's/^/  /'
    passed=$((passed + 1))
  else
    echo "$name: $check stopped without a miss, see $work/$name.log"
    failed=$((failed + 1))
  fi
  rm -f "$bad"
done

# CLOCK CASES
# The clock report needs the ECO database and its parasitics. Without them the
# cases are listed as not run, or failed when CLOCK_FAULTS=1 asks for them.
routed=${CLOCK_DB:-build/inquiline_aq/6_eco.odb}
routed_spef=${CLOCK_SPEF:-build/inquiline_aq/6_eco.spef}
not_run=0
for case in tests/cases/checks/clock_*.tcl; do
  [ -e "$case" ] || continue
  name=$(basename "$case" .tcl)
  bad=$work/$name.odb

  if [ ! -r "$routed" ] || [ ! -r "$routed_spef" ]; then
    echo "$name: not run, $routed or $routed_spef can't be read"
    if [ "${CLOCK_FAULTS:-0}" = 1 ]; then failed=$((failed + 1)); else not_run=$((not_run + 1)); fi
    continue
  fi

  if ! GOOD_DB=$routed BAD_CASE=$case CHECK_DB=$bad \
      openroad -exit -no_init scripts/bad_case.tcl > "$work/$name.edit.log" 2>&1; then
    echo "$name: the edit did not apply, see $work/$name.edit.log"
    failed=$((failed + 1))
    continue
  fi

  if CHECK_DB=$bad CHECK_SPEF=$routed_spef CORNER=slow MODE=func \
      openroad -exit -no_init scripts/clock_report.tcl > "$work/$name.log" 2>&1; then
    echo "$name: scripts/clock_report.tcl passed a bad input"
    failed=$((failed + 1))
  elif grep -q "^MISS.*over 60 ps" "$work/$name.log"; then
    echo "$name: scripts/clock_report.tcl failed as it should"
    grep "^MISS" "$work/$name.log" | sed 's/^/  /'
    passed=$((passed + 1))
  else
    echo "$name: scripts/clock_report.tcl stopped without a slew miss, see $work/$name.log"
    failed=$((failed + 1))
  fi
  rm -f "$bad"
done

# The kit's own clock gate views pass no rising edge through a gate whose SE
# is held at 1, so in shift mode the report must miss the gated registers.
name=clock_kit_gates
if [ ! -r "$routed" ] || [ ! -r "$routed_spef" ]; then
  echo "$name: not run, $routed or $routed_spef can't be read"
  if [ "${CLOCK_FAULTS:-0}" = 1 ]; then failed=$((failed + 1)); else not_run=$((not_run + 1)); fi
else
  kit_libs=$work/kit_libs
  rm -rf "$kit_libs"
  mkdir -p "$kit_libs"
  for lib in build/inquiline_aq/lib/*.lib; do
    ln -s "$(realpath "$lib")" "$kit_libs/"
  done
  for lib in "$kit_libs"/asap7sc7p5t_SEQ_*.lib; do
    ln -sf "$FLOW_HOME/platforms/asap7/lib/NLDM/$(basename "$lib")" "$lib"
  done
  if CHECK_DB=$routed CHECK_SPEF=$routed_spef CHECK_LIB_DIR=$kit_libs CORNER=slow MODE=shift \
      openroad -exit -no_init scripts/clock_report.tcl > "$work/$name.log" 2>&1; then
    echo "$name: scripts/clock_report.tcl passed a bad input"
    failed=$((failed + 1))
  elif grep -q "^MISS.*no rising clock arrival in shift mode" "$work/$name.log"; then
    echo "$name: scripts/clock_report.tcl failed as it should"
    grep "^MISS" "$work/$name.log" | sed 's/^/  /'
    passed=$((passed + 1))
  else
    echo "$name: scripts/clock_report.tcl stopped without a missing arrival, see $work/$name.log"
    failed=$((failed + 1))
  fi
fi

# Release 1.3.1's shift-mode models time no scan input and only two scan
# outputs, so against flat timing of shift mode the comparison must fail.
name=compare_stale_models
flat=build/inquiline_aq/reports/views_compare/shift_slow_flat.txt
if [ ! -r "$flat" ]; then
  echo "$name: not run, $flat can't be read (make compare-views writes it)"
  if [ "${CLOCK_FAULTS:-0}" = 1 ]; then failed=$((failed + 1)); else not_run=$((not_run + 1)); fi
elif VIEW=model MODE=shift CORNER=slow VIEW_DIR=views/1.3.1/base \
    sta -exit scripts/compare_views.tcl > "$work/$name.log" 2>&1; then
  echo "$name: scripts/compare_views.tcl passed a bad input"
  failed=$((failed + 1))
elif grep -q "^MISS  scan_in\[5\] hold: path in flat timing only" "$work/$name.log"; then
  echo "$name: scripts/compare_views.tcl failed as it should"
  grep -c "^MISS.*path in flat timing only" "$work/$name.log" | sed 's/^/  ports with a path in flat timing only: /'
  passed=$((passed + 1))
else
  echo "$name: scripts/compare_views.tcl stopped without a one-sided port, see $work/$name.log"
  failed=$((failed + 1))
fi

[ "$not_run" -gt 0 ] && echo "$not_run routed cases not run"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
