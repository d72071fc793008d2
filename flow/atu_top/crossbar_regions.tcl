# Crossbar registers of each slice in a region of the spine opposite its pin field
#
# The slice is closed on port budgets that leave the top 350 ps of the period on each of
# the sreq_ and sret_ buses, from or to a register of the top next to its pins. Left free,
# the placer draws the request registers of the outer slices toward the arbiter in the
# middle of the spine, and the request bus then reached the pins of slices 3 and 7 at
# about 550 ps. Return registers left free landed up to 394 ps from those pins. Each
# region holds the flops that drive the slice's sreq_ pins or take its sret_ pins, with
# the cells between, and other cells may share it.

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set depth [um_to_dbu 10]
set halo [um_to_dbu $::env(MACRO_ROWS_HALO_Y)]

proc single_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && ![[$inst getMaster] isBlock]}]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The flop behind a slice input, with the buffers and inverters on the way
proc driving_register {net} {
  set cells {}
  for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    lappend cells $driver
    if {[is_flop $driver] || ![single_input $driver]} {
      return [expr {[is_flop $driver] ? $cells : {}}]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

# The flops behind a slice output, with the cells on the way. The walk passes only cells
# whose output feeds one pin, such as the reset gate in front of a credit register, so it
# never reaches into the logic behind the registers.
proc receiving_registers {net depth} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_flop $load]} {
      lappend cells $load
    } elseif {![[$load getMaster] isBlock] && $depth < 4} {
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [load_count [$output getNet]] == 1} {
          set behind [receiving_registers [$output getNet] [expr {$depth + 1}]]
          if {[llength $behind] > 0} {
            lappend cells $load {*}$behind
          }
        }
      }
    }
  }
  return $cells
}

foreach slice [top_slices $block] {
  set members {}
  set west {}
  set east {}
  foreach iterm [$slice getITerms] {
    if {![regexp {^(sreq_|sret_)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    lappend west [$box xMin]
    lappend east [$box xMax]
    if {[$iterm isInputSignal]} {
      lappend members {*}[driving_register [$iterm getNet]]
    } else {
      lappend members {*}[receiving_registers [$iterm getNet] 0]
    }
  }

  # A north-row slice has its pins on its south edge, a south-row slice on its north edge.
  set box [$slice getBBox]
  if {[$slice getOrient] eq "R0"} {
    set top [expr {[$box yMin] - $halo}]
    set bottom [expr {$top - $depth}]
  } else {
    set bottom [expr {[$box yMax] + $halo}]
    set top [expr {$bottom + $depth}]
  }
  set name "crossbar_[$slice getName]"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [tcl::mathfunc::min {*}$west] $bottom [tcl::mathfunc::max {*}$east] $top
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [lsort -unique $members] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr count
    }
  }
  utl::info FLW 935 "[$slice getName]: $count crossbar cells in a region of\
    [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$east] - [tcl::mathfunc::min {*}$west]}]] x\
    [ord::dbu_to_microns $depth] um"
}
