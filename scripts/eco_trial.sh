#!/bin/bash
set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: scripts/eco_trial.sh ROUTED_BUILD_FOLDER [fail|spare|pass]"
  exit 1
fi

source_dir=$1
mode=${2:-fail}
threads=${THREADS:-4}
design=inquiline_aq
trial=build/$design/eco_trial/$mode
mkdir -p $trial

# INPUT
# The routed build's 6_final is copied and never written. The fail and spare
# trials use scratch constraints with core_clk shorter by ECO_TRIAL_SHORTER ps
# (20 unless set), which differ from func only in that period, so they are no
# mode of the design. The spare
# trial also marks the cells that the fail trial edited as spare cells.
for ext in odb spef def; do
  cp $source_dir/6_final.$ext $trial/6_final.$ext
done
if [ ! -d build/$design/lib ]; then
  cp -r $source_dir/lib build/$design/lib
fi
sdc=constraints/func.sdc
shorter=${ECO_TRIAL_SHORTER:-20}
period=$(python3 -c "print(f'{888.89 - $shorter:.2f}')")
if [ $mode != pass ]; then
  sdc=$trial/func_$period.sdc
  sed "s/^create_clock -name core_clk -period 888\.89 /create_clock -name core_clk -period $period /" \
    constraints/func.sdc > $sdc
  if ! grep -q "^create_clock -name core_clk -period $period " $sdc; then
    echo "eco_trial: the core_clk period was not found in constraints/func.sdc"
    exit 1
  fi
fi

# SPARE CELLS
# Spare cells are renamed in the database and in the SPEF name map.
if [ $mode = spare ]; then
  cells=$(sed -n 's/^eco: cell \(\S*\) .*/\1/p' build/$design/eco_trial/fail/eco.log)
  if [ -z "$cells" ]; then
    echo "eco_trial: the fail trial lists no edited cells"
    exit 1
  fi
  cat > $trial/spare.tcl <<'EOF'
read_db $::env(SPARE_DB).odb
set block [ord::get_db_block]
foreach name $::env(SPARE_CELLS) {
  set inst [$block findInst $name]
  $inst rename spare_$name
  $inst setDoNotTouch 1
  puts "spare: $name to spare_$name, dont_touch"
}
write_db $::env(SPARE_DB).odb
EOF
  SPARE_DB=$trial/6_final SPARE_CELLS="$cells" openroad -exit -no_init $trial/spare.tcl > $trial/spare.log 2>&1
  grep '^spare:' $trial/spare.log
  for cell in $cells; do
    sed -i "s/^\(\*[0-9]* \)$cell\$/\1spare_$cell/" $trial/6_final.spef
    grep -q "^\*[0-9]* spare_$cell\$" $trial/6_final.spef
  done
fi

# TIMING
# Extracted setup at SS and hold at FF of a database under one constraint file
cat > $trial/timing.tcl <<'EOF'
source flow/config.tcl
set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TIMING_DB).odb
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TIMING_DB).spef
}
sta::set_gated_clk_checks_enabled 1
sta::set_recovery_removal_checks_enabled 1
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "timing: %s: setup %.1f ps at SS (TNS %.1f ps), hold %.1f ps at FF (TNS %.1f ps), %d slew and %d capacitance misses" \
  $::env(TIMING_SDC) \
  [expr {1e12 * [sta::worst_slack_scene $slow max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}] \
  [expr {1e12 * [sta::worst_slack_scene $fast min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $fast min]}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 3 -format end
EOF
timing() {
  for constraints in $(printf '%s\n' $sdc constraints/func.sdc | sort -u); do
    TIMING_DB=$1 TIMING_SDC=$constraints openroad -exit -no_init -threads $threads $trial/timing.tcl \
      > $1_timing_$(basename $constraints .sdc).log 2>&1
    grep '^timing:' $1_timing_$(basename $constraints .sdc).log
  done
}

echo "eco_trial: input"
timing $trial/6_final

# STAGE
ECO_SDC=$sdc ECO_INPUT=$trial/6_final ECO_OUTPUT=$trial/6_eco \
  /usr/bin/time -v openroad -exit -no_init -threads $threads flow/eco.tcl > $trial/eco.log 2>&1 || {
  tail -n 30 $trial/eco.log
  exit 1
}
grep '^eco:' $trial/eco.log
grep -E 'Elapsed \(wall clock\)|Maximum resident' $trial/eco.log

# A copy of the stage that may edit spare cells must stop at its spare check.
# The copy's input has dont_touch taken off, so that only the name marks the
# spare cells, since the database refuses to resize a dont_touch cell.
if [ $mode = spare ]; then
  mkdir -p $trial/mutant
  cp $trial/6_final.spef $trial/mutant/6_final.spef
  cat > $trial/mutant/untouch.tcl <<'EOF'
read_db $::env(SPARE_DB).odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
write_db $::env(MUTANT_DB).odb
EOF
  SPARE_DB=$trial/6_final MUTANT_DB=$trial/mutant/6_final openroad -exit -no_init $trial/mutant/untouch.tcl \
    > $trial/mutant/untouch.log 2>&1
  sed 's/\[\$inst isDoNotTouch\] || \[spare \[\$inst getName\]\] ||/0 ||/' flow/eco.tcl > $trial/mutant/eco_edits_spares.tcl
  if ECO_SDC=$sdc ECO_INPUT=$trial/mutant/6_final ECO_OUTPUT=$trial/mutant/6_eco \
    openroad -exit -no_init -threads $threads $trial/mutant/eco_edits_spares.tcl > $trial/mutant/eco.log 2>&1; then
    echo "eco_trial: a stage that edits spare cells passed"
    exit 1
  fi
  grep '^eco: spare_' $trial/mutant/eco.log || true
  if ! grep 'spare cell .* changed' $trial/mutant/eco.log; then
    echo "eco_trial: a stage that edits spare cells stopped elsewhere"
    exit 1
  fi
fi

echo "eco_trial: output"
timing $trial/6_eco

# WIRES
# Each net's routing is compared between the DEF before and after, with the
# segments sorted and TAPER left out, since the writer puts it only on nets
# that carry a non-default rule.
cat > $trial/compare_def.py <<'EOF'
import re
import sys


def nets(path):
    text = open(path).read()
    section = text[text.index('\nNETS '):text.index('END NETS')]
    found = {}
    for entry in section.split(';')[:-1]:
        entry = entry.strip()
        if not entry.startswith('- '):
            continue
        name = entry[2:].split(None, 1)[0]
        rule = re.search(r'\+ NONDEFAULTRULE (\S+)', entry)
        routed = entry.split('+ ROUTED', 1)[1] if '+ ROUTED' in entry else ''
        routed = re.split(r'\+ (?!ROUTED)[A-Z]+', routed)[0].replace(' TAPER', '')
        segments = sorted(s.strip() for s in re.split(r'\n\s*(?:NEW|\+ ROUTED)', routed) if s.strip())
        found[name] = (rule.group(1) if rule else None, segments)
    return found


before, after = nets(sys.argv[1]), nets(sys.argv[2])
rules_before = {name for name, (rule, _) in before.items() if rule}
rules_after = {name for name, (rule, _) in after.items() if rule}
changed = sorted(name for name in before.keys() & after.keys() if before[name][1] != after[name][1])
print(f'wires: {len(before)} nets before, {len(after)} after, {len(after.keys() - before.keys())} new, '
      f'{len(before.keys() - after.keys())} removed, {len(changed)} existing nets with other wiring')
for name in changed:
    print(f'wires: changed {name} (rule {before[name][0]} before, {after[name][0]} after)')
print(f'wires: non-default rule on {len(rules_before)} nets before, {len(rules_after)} after, '
      f'{len(rules_before - rules_after)} lost')
lost = rules_before - rules_after
rerouted_rule_nets = rules_before & set(changed)
if lost or rerouted_rule_nets:
    print(f'wires: FAIL, rule lost on {sorted(lost)[:5]}, rule nets rerouted {sorted(rerouted_rule_nets)[:5]}')
    sys.exit(1)
EOF

# The comparison must fail on a DEF that lost the rule on one net.
sed '0,/+ NONDEFAULTRULE [A-Za-z_0-9]*/s///' $trial/6_final.def > $trial/rule_lost.def
if python3 $trial/compare_def.py $trial/6_final.def $trial/rule_lost.def > $trial/rule_lost.log; then
  echo "eco_trial: the wire comparison passed a DEF with a rule taken off"
  exit 1
fi
grep 'FAIL' $trial/rule_lost.log
python3 $trial/compare_def.py $trial/6_final.def $trial/6_eco.def
