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
[ "$not_run" -gt 0 ] && echo "$not_run clock cases not run"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
