# Worst setup path through every SLVT cell of a routed level
#
# Reads the level as sign-off extracted it: its database (DATABASE), its SPEF (SPEF), the
# constraints of one mode (SDC_FILE) and the Liberty of one corner (LIBERTY). Writes one line
# a cell to REPORT: instance, master, slack (ps), start point and end point of the worst path
# through the cell's outputs. A register is also the end of the paths into its data pin, so
# it takes the worse of its launch and its capture. The last column is the worst slack
# through the cell into the enable of a clock gate. A cell on no constrained path gets an
# empty slack, and a run that finds no SLVT cell fails.

set run "vt paths $::env(CORNER)"
suppress_message STA 1212
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc worst {paths} {
  set best ""
  foreach end $paths {
    if {$best eq "" || [$end slack] < [$best slack]} { set best $end }
  }
  return $best
}

# Clock gate enables
set enables {}
foreach inst [get_cells *] {
  if {[string match ICG* [get_property $inst ref_name]]} {
    lappend enables {*}[get_pins -of_objects $inst -filter "direction == input && name == ENA"]
  }
}

set out [open $::env(REPORT) w]
puts $out "instance\tmaster\tslack_ps\tstart\tend\tenable_slack_ps"
set count 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![string match *_ASAP7_75t_SL $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  set paths {}
  if {[llength $outputs] > 0} {
    lappend paths {*}[find_timing_paths -path_delay max -through $outputs -group_path_count 1]
  }
  if {[get_property $inst is_sequential]} {
    set data [get_pins -quiet -of_objects $inst -filter "direction == input && is_register_clock == 0"]
    if {[llength $data] > 0} {
      lappend paths {*}[find_timing_paths -path_delay max -to $data -group_path_count 1]
    }
  }
  set end [worst $paths]
  set gate ""
  if {[llength $outputs] > 0 && [llength $enables] > 0} {
    set gate [worst [find_timing_paths -path_delay max -through $outputs -to $enables -group_path_count 1]]
  }
  set name [string map {\\ {}} [get_full_name $inst]]
  set gate_slack [expr {$gate eq "" ? "" : [format %.1f [expr {[$gate slack] * 1e12}]]}]
  if {$end eq ""} {
    puts $out "$name\t$master\t\t\t\t$gate_slack"
  } else {
    puts $out [format "%s\t%s\t%.1f\t%s\t%s\t%s" $name $master [expr {[$end slack] * 1e12}] \
      [string map {\\ {}} [get_full_name [get_property $end startpoint]]] \
      [string map {\\ {}} [get_full_name [get_property $end endpoint]]] $gate_slack]
  }
  incr count
}
close $out
puts [format "%s: worst setup slack %.1f ps" $run [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts "$run: $count SLVT cells"
if {$count == 0} { exit 1 }
