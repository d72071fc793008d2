# Slice pins on the south edge, which faces the spine at the top level
#
# North-row slices are placed R0 and south-row slices MX, so this edge faces the spine in
# both rows. The clock pin is fixed at the middle of the edge, where the top's clock tap
# for the slice lands. The placer orders the others by the logic behind them.

set block [ord::get_db_block]
set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set south [ord::dbu_to_microns [$die yMin]]

place_pin -pin_name clk -layer M5 -location [list $middle $south] -pin_size {0.024 0.24} \
  -force_to_die_boundary

set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ne "clk"} {
    lappend signals [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $signals -region bottom:*
