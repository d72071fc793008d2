# Power grid of the top
#
# M9 stripes lie under the bump columns of the specification's power plan (54 um pitch from
# x = 27 um, VDD and VSS in turn) and feed M8 straps across the whole die. M7 straps run
# over the slices and drop onto their M6 supply pins. The rows of the spine and of the
# south edge reach M7 through M5 and M6 straps, as in the slice.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core_west [ord::dbu_to_microns [[$block getCoreArea] xMin]]

# Rows and straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every 5.4 um. With the lane buffers at the spine end of their wires, the
# spine's own cells were the worst drop of the top, and half of it lay between M7 and
# the rows.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# M7 comes in VSS and VDD pairs, one pair over the middle of every slice, since the
# sign-off analysis draws a slice's current at the middle of each of its M6 supply pins.
# The pair pitch is a twelfth of the column pitch, so every column meets the same pattern
# at about the density of single straps every 5.4 um.
source [file join [file dirname [info script]] outline.tcl]
set slices [top_slices $block]
set column_west [lindex [[lindex $slices 0] getLocation] 0]
set column_pitch [expr {[lindex [[lindex $slices 1] getLocation] 0] - $column_west}]
set pin_west 1e12
set pin_east -1e12
foreach term [[[lindex $slices 0] getMaster] getMTerms] {
  if {[$term getSigType] ne "POWER"} continue
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set pin_west [expr {min($pin_west, [$box xMin])}]
      set pin_east [expr {max($pin_east, [$box xMax])}]
    }
  }
}
set middle [ord::dbu_to_microns [expr {$column_west + ($pin_west + $pin_east) / 2}]]
set m7_width 0.544
set m7_gap 0.096
set m7_pitch [expr {[ord::dbu_to_microns $column_pitch] / 12.0}]
set first_strap [expr {$middle - ($m7_width + $m7_gap) / 2 - $core_west}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_gap -pitch $m7_pitch \
  -starts_with GROUND -offset [expr {fmod($first_strap, $m7_pitch)}]
# M8 carries the supply sideways from the bump columns, 54 um each way, and sets most of
# the drop, so its straps are as wide as the layer allows (2 um) and 1 um apart.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# M9 mesh
# Stripes come in groups of three of one net at a 3.6 um pitch, so that a bump lands on
# three stripes of its net. The 21.6 um period puts a VDD group under every VDD bump column
# and, half a period on, a VSS group under every VSS column 54 um away. M9 stripes may be
# at most 2 um wide.
set bump_first 27.0
set m9_pitch 21.6
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch $m9_pitch \
  -nets {VDD VDD VDD VSS VSS VSS} \
  -offset [expr {fmod($bump_first - 3.6 - $core_west + $m9_pitch, $m9_pitch)}]

# Via arrays above M6 at the cut pitch that the spacing rules of V6, V7 and V8 allow; the
# tool's default arrays are denser and break them.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices, found by master: M7 straps onto their M6 supply pins
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $masters} {
    lappend masters [$master getName]
  }
}
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $masters -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
