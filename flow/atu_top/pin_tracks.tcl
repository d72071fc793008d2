# Lane pins only on M7 tracks that the grid leaves free
#
# Over the slices M7 is the top's only routing layer, so a pin under a strap or beside one
# has to jog in the south rows to reach a free track. The straps' edges, widened by the
# spacing to a pin, are kept out of the pin edge, and the pins may then come two tracks
# apart.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
# The spacing table asks 0.072 um between a signal wire and a strap this wide.
set clearance [expr {[ord::microns_to_dbu 0.072] + [$m7 getWidth] / 2}]
set die [$block getDieArea]

set spans {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7 && [$box yMin] <= [[$block getCoreArea] yMin]} {
        lappend spans [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
}
set spans [lsort -integer -index 0 $spans]

set excludes {}
set merged {}
foreach span $spans {
  if {[llength $merged] > 0 && [lindex $span 0] <= [lindex $merged 1]} {
    lset merged 1 [expr {max([lindex $merged 1], [lindex $span 1])}]
  } else {
    if {[llength $merged] > 0} { lappend excludes $merged }
    set merged $span
  }
}
if {[llength $merged] > 0} { lappend excludes $merged }

set args {}
foreach span $excludes {
  lappend args -exclude "bottom:[ord::dbu_to_microns [lindex $span 0]]-[ord::dbu_to_microns [lindex $span 1]]"
}
utl::info FLW 936 "[llength $excludes] strap spans kept out of the south pin edge"
set ::env(PLACE_PINS_ARGS) [concat [expr {[info exists ::env(PLACE_PINS_ARGS)] ? $::env(PLACE_PINS_ARGS) : ""}] \
  $args -min_distance 2 -min_distance_in_tracks]
