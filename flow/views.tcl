source flow/config.tcl
set_thread_count $threads
set view_dir $build_dir/views
file mkdir $view_dir

# One corner a session, named in CORNER (slow or fast). With both corners
# loaded, the fast timing model takes the slow clock-to-output.
set corner $::env(CORNER)

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners $corner
foreach lib [concat $libs($corner) $macro_libs] {
  read_liberty -corner $corner $lib
}
read_db $stage_db(eco)
read_spef -corner $corner $build_dir/6_eco.spef

# CONSTRAINTS
# The model is written without the driving cells of the block's SDC, which
# write_timing_model would count into every arc. The integrator's SDC gives
# the real drivers.
set ::clock_tree_built 1
set model_sdc $view_dir/func_model.sdc
set channel [open $model_sdc w]
foreach line [split [read [open $sdc_func]] \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $channel $line
  }
}
close $channel
read_sdc $model_sdc

# TIMING MODEL
write_timing_model -scene $corner -library_name ${design_name}_$corner -cell_name $design_name \
  $view_dir/${design_name}_$corner.lib

# ABSTRACT, NETLIST AND PARASITICS
# Written once, from the slow corner's session.
if {$corner eq "slow"} {
  write_abstract_lef $view_dir/$design_name.lef
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $view_dir/$design_name.v
  file copy -force $build_dir/6_eco.spef $view_dir/$design_name.spef
  file copy -force $stage_db(gds) $view_dir/$design_name.gds
  file copy -force $sdc_func $view_dir/${design_name}_func.sdc
  file copy -force $sdc_shift $view_dir/${design_name}_shift.sdc
}
