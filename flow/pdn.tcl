source flow/config.tcl
set_thread_count $threads

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $stage_db(floorplan)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND M9 STRAPS
# The cell rails are fed by via stacks from the M9 straps, one cut wide so that
# M3 to M7 keep their tracks. The block is fed over its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.64 -pitch 6.48 -offset 1.62
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

# M8 STRAPS
# M8 runs parallel to the rails, so it is a grid of its own: in the same grid
# pdngen leaves the rails under the M8 straps without vias and stops
# (PDN-0179). In its own grid pdngen does not see those straps when it stacks
# the rails, so each strap lies exactly over one rail of its own net and is
# narrow enough to clear the stacks of the rails beside it. Rails of one net
# lie on even multiples of the 0.27 um half row from the core's lower edge
# (VSS) and on odd ones (VDD); a strap's centre is its offset above that edge.
# The 0.36 um straps leave 0.05 um to the neighbouring stacks' M8 enclosures.
# The rail stacks under a strap join it to M9 with one V8 cut at each crossing.
# The grid's own M8 to M9 connection is also one cut, which falls on the
# stack's cut: a full array stood beside it, closer than the deck's V8 spacing
# (run R08).
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 0.36 -spacing 2.61 -pitch 6.48 -offset 3.24
add_pdn_connect -grid mesh -layers {M8 M9} -max_rows 1 -max_columns 1

# SRAM GRIDS
# Each SRAM has VDD and VSS bars across its width on M4. The M9 strap pitch is
# below the width of the narrowest SRAM less one strap, so every SRAM is crossed
# by both nets. A halo here would cut the core straps beside the SRAM. Left to
# itself pdngen sets the V6 cuts of these stacks 34 nm apart, below the deck's
# spacing, so they take a 0.114 um cut pitch. Four columns keep each stack's M7
# landing under the deck's 0.64 um limit on M7 width across its direction; the
# full strap width broke it (run R08).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_names -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M9} -max_rows 1 -max_columns 4 -cut_pitch 0.114

pdngen

# CHECKS
# check_power_grid fails on a piece of either net that is not joined to the
# rest, or on a cell or SRAM supply pin that no shape reaches.
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $stage_db(pdn)
