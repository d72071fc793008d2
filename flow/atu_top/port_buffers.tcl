# Lane port buffers in the spine
#
# The south rows are cut under the lane field, so global placement put some lane port
# buffers in the south rows beside the field, up to 94 um along the edge from their pin, and
# their nets then ran on to the spine through a channel: 280 um from req_valid[1] to its
# first gate at 1.052 ns. Each buffer of a req_* or ret_* port goes instead to the spine's
# first row straight north of its pin, over the south slice row on M7, and detailed
# placement legalizes it.
set block [ord::get_db_block]

set spine_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] < [[$block getDieArea] yMax] / 2 && [$box yMax] > $spine_bottom} {
      set spine_bottom [$box yMax]
    }
  }
}
set row_y [expr {$spine_bottom + [ord::microns_to_dbu 1.5]}]

set moved 0
foreach bterm [$block getBTerms] {
  if {![string match {req_*} [$bterm getName]] && ![string match {ret_*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set pin_x [[[lindex [$bterm getBPins] 0] getBBox] xMin]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]]} {
      continue
    }
    $inst setLocation $pin_x $row_y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
utl::info FLW 970 "$moved lane port buffers moved to the spine at y = [ord::dbu_to_microns $row_y] um"
