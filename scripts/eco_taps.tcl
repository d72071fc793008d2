# Input pins of the cells that the ECO stage added at the top, with their taps and slack at one corner

set run "eco taps $::env(CORNER)"
set delay $::env(DELAY)

proc fail {text} {
  puts "$::run: $text"
  exit 1
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Added cells
#
# The plan's own cells are taken by running the plan with its commands bound to a recorder,
# which keeps the names exactly as eco.tcl made them (a new flop's brackets escaped). The side
# buffers and the taps are not in the plan, so they come from the stage's log.
set added {}
proc record_cell {name args} {
  lappend ::added $name
}
proc record_flop {name args} {
  lappend ::added [string map {[ \\[ ] \\]} $name]
}

set plan [interp create -safe]
$plan alias eco_cell record_cell
$plan alias eco_flop record_flop
foreach command {eco_prefix eco_rewire eco_remove eco_remove_flop} {
  $plan alias $command list
}
set file [open $::env(PLAN)]
$plan eval [read $file]
close $file
interp delete $plan
set planned [llength $added]

set file [open $::env(ECO_LOG)]
set log [split [read $file] "\n"]
close $file

set taps {}
set added_count {}
set total_count {}
foreach line $log {
  if {[regexp {\] side buffer (\S+) on } $line -> name]} {
    lappend added $name
  } elseif {[regexp {\] tap (\S+)/(\S+) moved from (\S+) to its copy (\S+)$} $line -> name pin from copy]} {
    dict set taps $name/$pin [list $from $copy]
  } elseif {[regexp {\] (\d+) cells added \(} $line -> count]} {
    set added_count $count
  } elseif {[regexp {\] (\d+) cells added in all$} $line -> count]} {
    set total_count $count
  }
}

# The log's counts hold for the list, so that a log of another plan or a cut log fails.
if {$added_count eq {}} {
  fail "no count of added cells in $::env(ECO_LOG)"
}
if {$added_count != $planned} {
  fail "the plan adds $planned cells, the log counts $added_count"
}
if {$total_count ne {} && $total_count != [llength $added]} {
  fail "[llength $added] cells listed, the log counts $total_count in all"
}

# Timing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# Overrides the constraints' setup uncertainty, to show that the report can fail on slack.
if {[info exists ::env(SETUP_UNCERTAINTY)]} {
  set_clock_uncertainty -setup $::env(SETUP_UNCERTAINTY) [all_clocks]
  puts "$run: setup uncertainty set to $::env(SETUP_UNCERTAINTY) ps on every clock"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      return [list "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      return [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

# Pins
set table [open $::env(TABLE) w]
puts $table [join {cell pin master net tapped from copy driver distance_um slack_ps endpoint} "\t"]
set missing 0
set pins 0
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "$run: cell $name is not in the database"
    incr missing
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr pins
    set pin_name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "$run: $name/$pin_name connects to no net"
      incr missing
      continue
    }
    set net_name [$net getName]

    # A tap must still read the copy that the stage chose.
    set tapped no
    set from -
    set copy -
    if {[dict exists $taps $name/$pin_name]} {
      lassign [dict get $taps $name/$pin_name] from copy
      dict unset taps $name/$pin_name
      set tapped yes
      if {$net_name ne $copy} {
        puts "$run: $name/$pin_name reads $net_name, not its copy $copy"
        incr missing
      }
    }

    set source -
    set distance -
    set found [driver $net]
    if {$found ne {}} {
      lassign $found source dx dy
      lassign [$iterm getAvgXY] ok x y
      set distance [format %.1f [ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]]]
    }

    set slack none
    set endpoint -
    set pin [get_pins -quiet $name/$pin_name]
    if {$pin eq ""} {
      puts "$run: $name/$pin_name is not in the timing graph"
      incr missing
      continue
    }
    set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] > 0} {
      set path [lindex $paths 0]
      set slack [format %.1f [get_property $path slack]]
      set endpoint [get_full_name [get_property $path endpoint]]
    }
    puts $table [join [list [plain $name] $pin_name [[$inst getMaster] getName] [plain $net_name] \
      $tapped [plain $from] [plain $copy] $source $distance $slack $endpoint] "\t"]
  }
}
close $table

# Every tap of the log belongs to a listed pin
dict for {name entry} $taps {
  puts "$run: tap $name of the log is on no input of an added cell"
  incr missing
}

puts "$run: [llength $added] cells, $pins input pins, $missing not found"
if {$missing > 0} {
  exit 1
}
