# PLACEMENT LISTING
# Every instance of a database: name, master, lower left corner in um,
# orientation and placement status, sorted by name, one a line. Written from
# LISTING_DB into LISTING_OUT. The listing names no run and no date, so that
# listings of two builds compare line by line.
#   env LISTING_DB=build/inquiline_aq/6_eco.odb LISTING_OUT=listing.txt \
#     openroad -exit -no_init scripts/place_listing.tcl
foreach name {LISTING_DB LISTING_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "place_listing: $name is not set"
  }
}
read_db $::env(LISTING_DB)
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  lappend rows [join [list [$inst getName] [[$inst getMaster] getName] \
    [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]] \
    [$inst getOrient] [$inst getPlacementStatus]] \t]
}
if {![llength $rows]} {
  error "place_listing: no instances in $::env(LISTING_DB)"
}
set channel [open $::env(LISTING_OUT) w]
puts $channel "# placement listing written by scripts/place_listing.tcl: instance, master, x_um, y_um, orientation, status"
puts $channel [join [lsort $rows] \n]
close $channel
puts "place_listing: [llength $rows] instances"
