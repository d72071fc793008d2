# Scan chain wiring shared by the flop swap and the stitching by place

# The net on a port, made if the netlist left the port without one
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 910 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Removes a net that nothing reads any more, with the buffers and tie cells behind it
proc drop_unread_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_unread_net $input
    }
  }
}

# Cuts a list into parts of equal length (the first ones one longer where needed)
proc split_evenly {items parts} {
  set result {}
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set end [expr {(($part + 1) * [llength $items]) / $parts}]
    lappend result [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $result
}

# Chain k runs from scan_in[k] through its flops, SI from the previous QN, to scan_out[k].
# SDFH has only an inverted output, so every other flop holds the shifted bit inverted.
proc stitch_scan_chains {block chains} {
  set chain 0
  foreach flops $chains {
    set previous [scan_port_net $block "scan_in\[$chain\]"]
    foreach flop $flops {
      set scan_input [$flop findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne $previous} {
      if {$old ne "NULL"} {
        $port disconnect
        # A tie net that other pins still read keeps the port's name, which a
        # netlist reader would take for the port itself, so it is renamed.
        if {[$old getName] eq [$port getName]} {
          $old rename "scan_tie_[string map {[ _ ] {}} [$port getName]]"
        }
        drop_unread_net $old
      }
      $port connect $previous
    }
    incr chain
  }
}
