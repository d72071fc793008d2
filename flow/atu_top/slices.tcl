# Eight slices in two rows of four on either side of the spine
#
# The north row stands R0 and the south row MX, so the pin edge of every slice faces the
# spine.

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set sites [top_slice_sites $block]

foreach inst [top_slices $block] {
  lassign [dict get $sites [$inst getName]] x y orientation
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  $inst setPlacementStatus FIRM
}

# Report the outline as placed
lassign [dict get $sites spine] spine_bottom spine_top
set columns [dict get $sites columns]
set channels [lmap west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
  ord::dbu_to_microns [expr {[lindex $east 0] - [lindex $west 1]}]
}]
utl::info FLW 931 "Slice columns at [lmap column $columns {ord::dbu_to_microns [lindex $column 0]}] um,\
  channels $channels um"
utl::info FLW 932 "Spine from y = [ord::dbu_to_microns $spine_bottom] to [ord::dbu_to_microns $spine_top] um"
