#!/bin/bash
# REPEAT A STAGE
# Runs one flow stage several times side by side from the same start, each in
# a folder of its own with step dumps on, and compares the runs after each
# step: the placement listing (scripts/place_listing.tcl), the netlist and,
# after a global route, the guides. The stage's timing summary is compared at
# the end. Prints one line a step and exits non-zero if any step differs.
#   scripts/repeat_stage.sh STAGE START_BUILD OUT [RUNS] [THREADS]
# STAGE is place, cts or groute; START_BUILD a build folder that holds the
# stage's input database, its reports and the Liberty copies. With
# REPEAT_COMPARE_ONLY=1 the runs already in OUT are compared again. The
# stage's output database is compared as a step of its own (final).
set -u
stage=$1; start=$(realpath "$2"); out=$3; runs=${4:-3}; threads=${5:-8}
root=$(pwd)
case $stage in
  place) input=2_4_slices.odb; script=flow/place.tcl; tag=3_place; summary=3_place_slack.rpt ;;
  cts) input=3_place.odb; script=flow/cts.tcl; tag=4_cts; summary=4_cts_timing.rpt ;;
  groute) input=4_cts.odb; script=flow/groute.tcl; tag=5_1_groute; summary=5_route_timing.rpt ;;
  *) echo "repeat_stage: unknown stage $stage"; exit 2 ;;
esac
[ -f "$start/$input" ] || { echo "repeat_stage: $start/$input missing"; exit 2; }
mkdir -p "$out"; out=$(realpath "$out")
if [ "${REPEAT_COMPARE_ONLY:-}" != 1 ]; then
for i in $(seq 1 "$runs"); do
  dir=$out/run$i
  rm -rf "$dir"; mkdir -p "$dir/build/inquiline_aq/reports"
  for item in flow constraints scripts design.json; do ln -s "$root/$item" "$dir/$item"; done
  ln -s "$start/lib" "$dir/build/inquiline_aq/lib"
  cp "$start/$input" "$dir/build/inquiline_aq/"
  cp "$start"/reports/scan_chains*.txt "$dir/build/inquiline_aq/reports/" 2>/dev/null
  (cd "$dir" && FLOW_STEP_DUMPS=1 THREADS=$threads FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
    openroad -exit -no_init -threads "$threads" "$script" > stage.log 2>&1; echo $? > stage.rc) &
done
wait
fi
failed=0
for i in $(seq 1 "$runs"); do
  if [ "$(cat "$out/run$i/stage.rc")" != 0 ]; then echo "run$i: stage failed, see $out/run$i/stage.log"; failed=1; fi
done
[ $failed = 0 ] || exit 1
# Listing and netlist of every step's database and of the output, side by side
for i in $(seq 1 "$runs"); do
  steps=$out/run$i/build/inquiline_aq/steps
  mkdir -p "$steps"
  cp "$out/run$i/build/inquiline_aq/$tag.odb" "$steps/final.odb" || { echo "run$i: no $tag.odb"; exit 1; }
  for db in "$steps"/*.odb; do
    base=${db%.odb}
    cat > "$base.tcl" <<TCL
read_db $db
write_verilog $base.v
TCL
    (env LISTING_DB="$db" LISTING_OUT="$base.listing" openroad -exit -no_init scripts/place_listing.tcl > "$base.listing.log" 2>&1
     openroad -exit -no_init "$base.tcl" > "$base.v.log" 2>&1) &
  done
  wait
done
differ=0
count=$(ls "$out/run1"/build/inquiline_aq/steps/*.odb | wc -l)
if [ "$count" -lt 2 ]; then
  echo "run1: no step databases (was FLOW_STEP_DUMPS honoured?)"
  differ=1
fi
for db in "$out/run1"/build/inquiline_aq/steps/*.odb; do
  step=$(basename "${db%.odb}")
  line="$step:"
  for kind in listing v guide; do
    [ -f "$out/run1/build/inquiline_aq/steps/$step.$kind" ] || continue
    [ -s "$out/run1/build/inquiline_aq/steps/$step.$kind" ] || { line="$line $kind EMPTY"; differ=1; continue; }
    same=1
    for i in $(seq 2 "$runs"); do
      cmp -s "$out/run1/build/inquiline_aq/steps/$step.$kind" "$out/run$i/build/inquiline_aq/steps/$step.$kind" || same=0
    done
    if [ $same = 1 ]; then line="$line $kind identical"; else
      n=$(diff "$out/run1/build/inquiline_aq/steps/$step.$kind" "$out/run2/build/inquiline_aq/steps/$step.$kind" | grep -c '^[<>]')
      line="$line $kind DIFFERS ($n lines between run1 and run2)"; differ=1; fi
  done
  echo "$line"
done
same=1
for i in $(seq 2 "$runs"); do
  cmp -s "$out/run1/build/inquiline_aq/reports/$summary" "$out/run$i/build/inquiline_aq/reports/$summary" || same=0
done
if [ $same = 1 ]; then echo "timing summary ($summary): identical"; else echo "timing summary ($summary): DIFFERS"; differ=1; fi
for i in $(seq 1 "$runs"); do
  sha256sum "$out/run$i/build/inquiline_aq/$tag.odb" | sed "s|$out/||"
done
exit $differ
