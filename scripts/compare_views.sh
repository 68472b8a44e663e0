#!/bin/bash
# Timing models against flat timing, for both modes at SS and FF. The four flat
# sessions run side by side at two threads each, then each model is read in sta.
set -u
compare_dir=build/inquiline_aq/reports/views_compare
mkdir -p "$compare_dir"
cases="func_slow func_fast shift_slow shift_fast"

for case in $cases; do
  VIEW=flat MODE=${case%_*} CORNER=${case#*_} THREADS=2 \
    openroad -exit -no_init -threads 2 scripts/compare_views.tcl > "$compare_dir/${case}_flat.log" 2>&1 &
done
wait

failed=""
for case in $cases; do
  if ! grep -q "^compare_views: flat figures" "$compare_dir/${case}_flat.log"; then
    echo "$case: flat timing failed, see $compare_dir/${case}_flat.log"
    failed="$failed $case"
    continue
  fi
  if ! VIEW=model MODE=${case%_*} CORNER=${case#*_} sta -exit scripts/compare_views.tcl > "$compare_dir/${case}_model.log" 2>&1; then
    failed="$failed $case"
  fi
  sed -n '/^compare_views: /,$p' "$compare_dir/${case}_model.log"
  grep "^MISS" "$compare_dir/${case}_model.log" | grep -q . && ! grep -q "^compare_views: " "$compare_dir/${case}_model.log" && \
    grep "^MISS" "$compare_dir/${case}_model.log"
done

if [ -n "$failed" ]; then
  echo "compare_views: failed:$failed"
  exit 1
fi
echo "compare_views: every mode and corner passed"
