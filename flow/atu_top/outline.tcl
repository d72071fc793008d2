# Slice sites of the top, from the slice's size and the margins in config.mk

# The eight slices by master, u_slice0 to u_slice7
proc top_slices {block} {
  set by_name {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "atu_slice"} {
      dict set by_name [$inst getName] $inst
    }
  }
  if {[dict size $by_name] != 8} {
    utl::error FLW 930 "expected 8 slices of master atu_slice, found [dict size $by_name]"
  }
  return [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]
}

# Lower left corner and orientation of every slice, and the spine between the rows, in
# database units. Slice k of the north row sits in column k, slice k of the south row in
# column k - 4.
#
# Slice x positions are whole multiples of both the site width and the pitch of the
# slice's pin layer, so that the slice's pins land on the top's tracks and the rows beside
# a slice stay whole sites. Columns are spaced by a whole number of such steps no wider
# than the channel, and the rows by whole row heights.
proc top_slice_sites {block} {
  set slices [top_slices $block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set master [[lindex $slices 0] getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set site [[lindex [$block getRows] 0] getSite]

  set pin_layer [[lindex [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry] 0] getTechLayer]
  set step [lcm [$site getWidth] [$pin_layer getPitch]]
  set row_height [$site getHeight]

  set side [um_to_dbu $::env(TOP_SIDE_MARGIN)]
  set channel [um_to_dbu $::env(TOP_CHANNEL)]
  set south [um_to_dbu $::env(TOP_SOUTH_ROWS)]
  set spine [um_to_dbu $::env(TOP_SPINE)]

  set pitch [expr {(($width + $channel) / $step) * $step}]
  set west [expr {[$die xMin] + (($side + $step - 1) / $step) * $step}]
  set south_y [round_up [expr {[$die yMin] + $south}] [$core yMin] $row_height]
  set north_y [round_up [expr {$south_y + $height + $spine}] [$core yMin] $row_height]

  set sites {}
  for {set column 0} {$column < 4} {incr column} {
    set x [expr {$west + $column * $pitch}]
    dict set sites [[lindex $slices $column] getName] [list $x $north_y R0]
    dict set sites [[lindex $slices [expr {$column + 4}]] getName] [list $x $south_y MX]
  }
  dict set sites spine [list [expr {$south_y + $height}] $north_y]
  dict set sites columns [lmap column {0 1 2 3} {
    list [expr {$west + $column * $pitch}] [expr {$west + $column * $pitch + $width}]
  }]
  return $sites
}

proc um_to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc round_up {value origin step} {
  return [expr {$origin + (($value - $origin + $step - 1) / $step) * $step}]
}

proc lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  return [expr {$a / $x * $b}]
}
