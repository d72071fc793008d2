# Every setup endpoint below a slack threshold, with its worst path's start point, logic
# depth and routed wire length, for the table of failing paths by unit and cause.
#
# Reads a routed level as sign-off extracted it: its database (DATABASE), its SPEF
# (SPEF), the constraints of one mode (SDC_FILE) and the Liberty of one corner (LIBERTY).
# Writes one line an endpoint to REPORT: slack (ps), start point, end point, logic depth
# (cells between the launching register or port and the end point) and wire length (um of
# routed wire on the path's nets). A run without endpoints or with a missing input fails.

set run "path table $::env(CORNER)"
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set threshold [expr {$::env(SLACK_BELOW_PS) * 1e-12}]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  return [expr {[$wire getLength] / double($::dbu)}]
}

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $threshold -sort_by_slack]
set out [open $::env(REPORT) w]
puts $out "slack_ps\tstart\tend\tdepth\twire_um"
set count 0
foreach end $ends {
  set path [$end path]
  set pins [lreverse [$path pins]]
  # The path, listed from its end back, starts at the clock source: its data part begins after the launching
  # register's clock pin, or at the input port where there is none.
  set launch -1
  for {set i 0} {$i < [llength $pins]} {incr i} {
    if {[get_property [lindex $pins $i] is_register_clock]} { set launch $i }
  }
  if {$launch >= 0} {
    set pins [lrange $pins [expr {$launch + 1}] end]
  }
  set start_pin [lindex $pins 0]
  set end_pin [lindex $pins end]
  set cells {}
  set nets {}
  foreach pin $pins {
    if {![$pin is_top_level_port]} {
      set inst [get_full_name [$pin instance]]
      if {$inst ni $cells} { lappend cells $inst }
    }
    set net [$pin net]
    if {$net ne "NULL" && $net ne ""} {
      set name [get_full_name $net]
      if {$name ni $nets} { lappend nets $name }
    }
  }
  # the launching register and the capturing one are not logic
  set depth [llength $cells]
  if {![$start_pin is_top_level_port]} { incr depth -1 }
  if {![$end_pin is_top_level_port]} { incr depth -1 }
  set length 0.0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { set length [expr {$length + [wire_um $net]}] }
  }
  puts $out [format "%.1f\t%s\t%s\t%d\t%.1f" [expr {[$end slack] * 1e12}] \
    [get_full_name $start_pin] [get_full_name $end_pin] $depth $length]
  incr count
}
close $out
puts "$run: $count endpoints below $::env(SLACK_BELOW_PS) ps"
if {$count == 0} { exit 1 }
