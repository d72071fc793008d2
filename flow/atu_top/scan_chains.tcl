# Scan chain wiring of the top, shared by the flop swap and the stitching by place
#
# Core chain k runs from scan_in[k] through a share of the top's clk flops and the four
# chains of slice k to scan_out[k]. Every slice chain sits between two top flops, and every
# chain ends on a top flop, so each scan port of a slice meets a register of the top in
# the spine and scan_out[k] comes straight from a flop. Chain 8 holds the ring_clk flops.

source [file join [file dirname [info script]] .. atu_slice scan_chains.tcl]

# Flops of the top on one clock, by the timer's view of the clock network
proc clock_flops {clock} {
  set flops {}
  foreach register [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[regexp {^(DFFHQN|SDFH)} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# True where a flop takes data from a flop of the other clock, as the first stage of a
# synchronizer does. The walk goes back from D through the logic in front of it.
proc crossing_receiver {flop other} {
  set queue [list [[$flop findITerm D] getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[dict exists $other [$driver getName]]} {
        return 1
      }
      if {[regexp {^(DFF|SDF)} [[$driver getMaster] getName]] || [[$driver getMaster] isBlock]} {
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return 0
}

# Moves flops that receive a crossing away from the end of a chain
proc end_on_own_clock {flops other} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set flop [lindex $flops $index]
    if {![crossing_receiver $flop $other]} {
      return [concat [lreplace $flops $index $index] [list $flop]]
    }
  }
  return $flops
}

# Removes a tie cell's net once nothing reads it
proc drop_unread_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return
    }
    lappend ties [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $ties {
    odb::dbInst_destroy $inst
  }
}

# The net on an output pin, made where the netlist left the pin open
proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create $block [regsub -all {[^A-Za-z0-9_]} $name _]]
    $iterm connect $net
  }
  return $net
}

# Links one chain: each element is a pair of its scan input and scan output pins
proc link_chain {block chain elements} {
  set previous [scan_port_net $block "scan_in\[$chain\]"]
  foreach element $elements {
    lassign $element input output
    set old [$input getNet]
    if {$old ne $previous} {
      if {$old ne "NULL"} {
        $input disconnect
        drop_unread_tie $old
      }
      $input connect $previous
    }
    set previous [output_net $block $output]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old ne $previous} {
    if {$old ne "NULL"} {
      $port disconnect
      drop_unread_tie $old
    }
    $port connect $previous
  }
}

proc flop_element {flop} {
  return [list [$flop findITerm SI] [$flop findITerm QN]]
}

# Core chain k: its top flops in five runs, with the four chains of slice k between them
proc core_chain_elements {slice flops} {
  set elements {}
  set runs [split_evenly $flops 5]
  for {set run 0} {$run < 5} {incr run} {
    foreach flop [lindex $runs $run] {
      lappend elements [flop_element $flop]
    }
    if {$run < 4} {
      lappend elements [list [$slice findITerm "scan_in\[$run\]"] [$slice findITerm "scan_out\[$run\]"]]
    }
  }
  return $elements
}
