# Rows of the spine, the south port rows and the north margin, with their taps
#
# Rows beside a slice or its halo (the channels and the side margins) are removed, so those
# strips stay plain. Rows that short get no taps, and cells placed there would miss the tap
# rule.

set block [ord::get_db_block]

cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
set slice_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend slice_spans [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach span $slice_spans {
    lassign $span bottom top
    if {[$box yMin] < $top && [$box yMax] > $bottom} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
utl::info FLW 933 "$removed rows beside the slices removed, [llength [$block getRows]] left"

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
