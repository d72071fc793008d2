# Register files of the bank in one row along the north edge of the core
#
# The eight macros stand in four mirrored pairs. The west macro of a pair is flipped (MY) so
# that its pins face the east one's (R0) across a shared pin channel, and the backs of
# neighbouring pairs abut. The outer backs are flush with the core's east and west edges,
# since rows of a few microns beside a macro get no taps.

set block [ord::get_db_block]

# Macros by master, in the order of their bank index
set by_name {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    dict set by_name [$inst getName] $inst
  }
}
set macros {}
foreach name [lsort -dictionary [dict keys $by_name]] {
  lappend macros [dict get $by_name $name]
}
if {[llength $macros] != 8} {
  utl::error FLW 901 "expected 8 register files, found [llength $macros]"
}

set core [$block getCoreArea]
set master [[lindex $macros 0] getMaster]
set width [$master getWidth]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# Each pair takes two macros and one channel, and the channels share what the macros leave.
# Sizes are in database units and whole sites, so neighbours neither overlap nor leave slivers.
set spare [expr {[$core dx] - 8 * $width}]
set channel [expr {($spare / 4 / $site_width) * $site_width}]
puts "Register file pin channels are [ord::dbu_to_microns $channel] um wide"

# The row's bottom lies on a row boundary, so the rows below it stay whole.
set bottom [expr {[$core yMin] + (([$core dy] - [$master getHeight]) / $row_height) * $row_height}]

for {set pair 0} {$pair < 4} {incr pair} {
  set west [expr {[$core xMin] + $pair * (2 * $width + $channel)}]
  set east [expr {$west + $width + $channel}]
  place_macro -macro_name [[lindex $macros [expr {2 * $pair}]] getName] \
    -location [list [ord::dbu_to_microns $west] [ord::dbu_to_microns $bottom]] -orientation MY
  place_macro -macro_name [[lindex $macros [expr {2 * $pair + 1}]] getName] \
    -location [list [ord::dbu_to_microns $east] [ord::dbu_to_microns $bottom]] -orientation R0
}

foreach inst $macros {
  $inst setPlacementStatus FIRM
}
