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

# The south rows under slices 5 and 6 are cut out as well. Every lane wire then runs
# straight north on M7 from its pin to the spine, and its port and repair buffers stand at
# the spine end. Placed in these rows, they filled the rows' horizontal tracks with jogs,
# and their current gave the worst drop of the top, far below the lowest bump row.
set field_slices [lrange [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]] 5 6]
set field_west [expr {[[[$block findInst [lindex $field_slices 0]] getBBox] xMin] - $halo}]
set field_east [expr {[[[$block findInst [lindex $field_slices 1]] getBBox] xMax] + $halo}]
set field_top [[[$block findInst [lindex $field_slices 0]] getBBox] yMin]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $field_top || [$box xMax] <= $field_west || [$box xMin] >= $field_east} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  set west_sites [expr {max(0, ($field_west - $x) / $site_width)}]
  set east_start [expr {$x + (($field_east - $x + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {max(0, ([$box xMax] - $east_start) / $site_width)}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_width
  }
  incr cut
}
utl::info FLW 934 "$cut south rows cut from [ord::dbu_to_microns $field_west] to [ord::dbu_to_microns $field_east] um"

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

