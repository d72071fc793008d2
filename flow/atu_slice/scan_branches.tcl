# Scan chains stitched again by clock branch, once the tree stands
#
# A chain takes the flops of one clock gate in a row, and within a gate those of one leaf
# buffer, so it crosses between gated branches 48 times in all. The stitching by place after
# the first global placement stays as it is, because chains by branch at that point pulled
# each branch's flops together during placement and the tree came out a level deeper.

source [file join [file dirname [info script]] scan_chains.tcl]

set block [ord::get_db_block]

# Nearest-neighbour walk through a list of flops, from the point x y
proc walk {flops x y} {
  set left {}
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    lappend left [list $fx $fy $flop]
  }
  set result {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $left {
      lassign $entry fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] x y flop
    lappend result $flop
    set left [lreplace $left $best $best]
  }
  return $result
}

# Name of the group in a dict of flop lists whose nearest flop is nearest to x y
proc nearest_group {groups x y} {
  set nearest ""
  set nearest_distance inf
  dict for {name members} $groups {
    foreach flop $members {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $name
        set nearest_distance $distance
      }
    }
  }
  return $nearest
}

# Cell that drives the net on a pin, or none
proc driver_of {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Net that carries scan_in[k] to the first flop of its chain, past the port's buffer
proc chain_head {block chain} {
  set nets [list [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  utl::error FLW 915 "scan_in\[$chain\] reaches no scan flop"
}

# Pin that takes the last flop of a chain to scan_out[k]: the port, or its buffer's input
proc chain_tail {block chain} {
  set tail [$block findBTerm "scan_out\[$chain\]"]
  while {1} {
    set cell [driver_of $tail]
    if {$cell eq ""} {
      utl::error FLW 916 "scan_out\[$chain\] has no driver"
    }
    if {[string match SDFH* [[$cell getMaster] getName]]} {
      return $tail
    }
    set tail [$cell findITerm A]
  }
}

# Leaf and gate of every flop
set groups {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [driver_of [$inst findITerm CLK]]
  set gate free
  set cell $leaf
  while {$cell ne ""} {
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set gate [$cell getName]
      break
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set cell [driver_of $input]
  }
  dict lappend groups [list $gate [expr {$leaf eq "" ? "clk" : [$leaf getName]}]] $inst
}
set branches {}
dict for {key members} $groups {
  dict set branches {*}$key $members
}

# One walk over all flops, from the middle of the south edge where the scan ports are. It
# takes the nearest branch whole, and within that the nearest leaf whole.
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [$die yMin]
set flops {}
while {[dict size $branches] > 0} {
  set members {}
  dict for {gate leaves} $branches {
    dict set members $gate [concat {*}[dict values $leaves]]
  }
  set gate [nearest_group $members $x $y]
  set leaves [dict get $branches $gate]
  dict unset branches $gate
  while {[dict size $leaves] > 0} {
    set leaf [nearest_group $leaves $x $y]
    set order [walk [dict get $leaves $leaf] $x $y]
    dict unset leaves $leaf
    lassign [[lindex $order end] getLocation] x y
    lappend flops {*}$order
  }
}

# Four chains of equal length, cut from the walk. The ports keep the buffers that
# placement gave them: a chain starts on the net that fed the first flop of the old one.
set heads {}
set tails {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend heads [chain_head $block $chain]
  lappend tails [chain_tail $block $chain]
}
foreach chain [split_evenly $flops 4] previous $heads tail $tails {
  foreach flop $chain {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
}
utl::info FLW 913 "[llength $flops] scan flops stitched again by clock branch into 4 chains"
