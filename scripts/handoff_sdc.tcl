# Hand-off SDC of one level, mode and corner, with every port delay as a plain number

set run "$::env(LEVEL) $::env(MODE) $::env(CORNER) $::env(REVISION)"
set generator scripts/handoff_sdc.tcl
set source_sdc $::env(SDC_FILE)

define_corners $::env(CORNER)
foreach library $::env(LIBERTY) {
  read_liberty -corner $::env(CORNER) $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# The constraints as the flow reads them once the tree is built, so that each port
# delay counts from a register near the mean clock arrival
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

set file [open $source_sdc]
set lines [split [read $file] "\n"]
close $file

# Arrivals at the reference registers
#
# A delay that counts from a reference register takes that register's late clock arrival
# for -max and its early one for -min, so both are written out. An input adds the arrival
# to its budget and an output subtracts it.
set references {}
foreach line $lines {
  if {![regexp {^\s*set\s+(\w+)\s+\[\s*at_mean_arrival\s+(\S+)\s*\]\s*$} $line -> name clock]} continue
  set words [set ::$name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    puts "$run: $clock has no reference register, so the clock tree is not built"
    exit 1
  }
  set pin [lindex $words [expr {$at + 1}]]
  set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {![regexp [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} [string map {. \\.} $clock]] $text -> early late]} {
    puts "$run: no rising arrival of $clock at [get_full_name $pin]"
    exit 1
  }
  dict set references $name [dict create clock $clock pin [get_full_name $pin] \
    early [expr {$early - $rise}] late [expr {$late - $rise}]]
}

# Clock gates held open
#
# The kit's clock gate has a falling arc whose condition is ENA or SE, and OpenSTA disables
# the gate's plain arc once that condition holds, so a gate whose test enable is held at 1
# passes no rising edge and its registers go untimed. Where a port's case analysis reaches
# such a gate, the value is written on the port's buffer tree instead, at the highest pins
# whose fan-out holds no gate, and leave the gates' test enables free.
set clock_gates {ICG*}

proc hold_points {net value} {
  set points {}
  set gates {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {$value == 1 && [string match $::clock_gates $master] && [get_property $pin lib_pin_name] eq "SE"} {
      lappend gates [get_full_name $cell]
    } elseif {[regexp {^(BUF|HB|INV)} $master] && [llength $outputs] == 1
              && [llength [get_pins -of_objects $cell -filter "direction == input"]] == 1} {
      set stage [expr {[string match INV* $master] ? !$value : $value}]
      lassign [hold_points [get_nets -of_objects $outputs] $stage] below below_gates
      if {[llength $below_gates] == 0} {
        lappend points [list [get_full_name $outputs] $stage]
      } else {
        lappend points {*}$below
        lappend gates {*}$below_gates
      }
    } else {
      lappend points [list [get_full_name $pin] $value]
    }
  }
  return [list $points $gates]
}

proc sdc_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc case_lines {line} {
  if {![regexp {^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\s\}\]]+)\}?\]\s*$} $line -> value port]} {
    return [list $line]
  }
  lassign [hold_points [get_nets -of_objects [get_ports $port]] $value] points gates
  if {[llength $gates] == 0} {
    return [list $line]
  }
  set lines [list "# The kit's clock gate passes no rising edge in OpenSTA while its test enable is held at 1." \
    "# $port is therefore held at $value on its buffer tree below the port, on every branch but those" \
    "# to the test enables of [llength $gates] clock gates, in place of: [string trim $line]"]
  foreach held {0 1} {
    set pins [lmap point $points {lassign $point pin point_value; if {$point_value != $held} continue; sdc_name $pin}]
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
      lappend lines "set_case_analysis $held \[get_pins {[join [lrange $pins $first [expr {$first + 7}]] { }]}\]"
    }
  }
  lappend lines "# The port is static in this mode, so the gates' setup and hold checks on the test enable"
  lappend lines "# are switched off, and the input delay only ties the port to a clock."
  set names [lmap gate [lsort $gates] {sdc_name $gate}]
  for {set first 0} {$first < [llength $names]} {incr first 8} {
    lappend lines "set_disable_timing -from CLK -to SE \[get_cells {[join [lrange $names $first [expr {$first + 7}]] { }]}\]"
  }
  lappend lines "set_input_delay -clock $::first_clock 0 \[get_ports $port\]"
  set ::gates_freed [expr {$::gates_freed + [llength $gates]}]
  return $lines
}
set gates_freed 0
regexp -line {^\s*create_clock\s.*-name\s+(\S+)} [join $lines "\n"] -> first_clock

# Plain numbers in place of the procedure
proc resolve {line} {
  if {![regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $line -> command name rest]} {
    return -code error "no delay form known to the writer: $line"
  }
  if {![dict exists $::references $name]} {
    return -code error "\$$name is not set by at_mean_arrival: $line"
  }
  set reference [dict get $::references $name]
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  if {[regexp {^(-max|-min)\s+(-?[0-9.]+)\s+(.*)$} $rest -> side budget objects]} {
    set sides [list $side]
  } elseif {[regexp {^(-?[0-9.]+)\s+(\[.*)$} $rest -> budget objects]} {
    set sides {-max -min}
  } else {
    return -code error "no budget found: $line"
  }
  set written {}
  foreach side $sides {
    set arrival [dict get $reference [expr {$side eq "-max" ? "late" : "early"}]]
    lappend written [format "%s -clock %s %s %.3f %s" $command [dict get $reference clock] $side \
      [expr {$budget + $sign * $arrival}] $objects]
  }
  return [join $written "\n"]
}

set header [format "# Generated by %s from %s for %s, %s mode, %s corner, %s revision (ps, fF)" \
  $generator $source_sdc $::env(LEVEL) $::env(MODE) $::env(CORNER) $::env(REVISION)]
set out {}
lappend out $header
set last_clock [lindex [lsearch -all -regexp $lines {^create_clock\s}] end]
set environment_values {}
for {set index 1} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
    lappend out "# Port budgets count from the clock arrival at a register near the mean of each clock,"
    lappend out "# taken from the routed layout and its SPEF at this corner (early for -min, late for -max)."
    dict for {name reference} $references {
      lappend out [format "#   %s at %s: early %.3f ps, late %.3f ps" [dict get $reference clock] \
        [dict get $reference pin] [dict get $reference early] [dict get $reference late]]
    }
    continue
  }
  if {[regexp {^\s*set\s+\w+\s+\[\s*at_mean_arrival\s} $line]} continue

  # Values that the constraints take from the environment, such as the grade's core period,
  # are written out as plain numbers.
  if {[regexp {^\s*set\s+(\w+)\s+\$::env\((\w+)\)\s*$} $line -> name variable]} {
    dict set environment_values "\$$name" $::env($variable)
    lappend out "# $name = $::env($variable) ($variable)"
    continue
  }
  set line [string map $environment_values $line]
  if {[regexp {^\s*set_case_analysis\s} $line]} {
    lappend out {*}[case_lines $line]
    continue
  }
  if {![string match "#*" [string trim $line]] && [regexp {\$|at_mean_arrival|mean_clock_arrival|^\s*source\s} $line]} {
    if {[catch {resolve $line} resolved]} {
      puts "$run: $resolved"
      exit 1
    }
    lappend out $resolved
    continue
  }
  lappend out $line

  # The tree is built, so the clocks are propagated.
  if {$index == $last_clock} {
    lappend out "set_propagated_clock \[all_clocks\]"
  }
}

while {[lindex $out end] eq ""} {
  set out [lrange $out 0 end-1]
}
set file [open $::env(OUTPUT) w]
puts $file [join $out "\n"]
close $file

puts [format "%s: %d port delays resolved against %s, written to %s" $run \
  [llength [lsearch -all -regexp $out {^set_(input|output)_delay -clock \S+ -(max|min) }]] \
  [join [lmap {name reference} $references {format "%s %.1f/%.1f ps" [dict get $reference clock] \
    [dict get $reference early] [dict get $reference late]}] ", "] $::env(OUTPUT)][expr {$gates_freed > 0 ? \
  ", test enables of $gates_freed clock gates left free" : ""}]
