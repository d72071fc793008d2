# Power of the clock tree and of the hold buffers of one level, at one corner

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# No workload is read, so every clock gate counts as open and data nets toggle at the
# default activity. The figures compare layouts, and are not the sign-off's power.
set block [ord::get_db_block]
set level [$block getName]
set corner $::env(CORNER)
set period $::env(ATU_CLK_PERIOD_PS)

# Clock group: the buffers and gates of the tree, with the wires they drive
set report $::env(REPORT)
report_power -digits 4 > $report
set file [open $report]
set groups [read $file]
close $file
if {![regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $groups -> clock]
    || ![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $groups -> total]} {
  puts "$level $corner: no clock group or total in $report"
  exit 1
}

# Hold buffers, one by one
set holds [get_cells -quiet hold*]
set hold 0.0
if {[llength $holds] > 0} {
  report_power -instances $holds -digits 4 > $report.hold
  set file [open $report.hold]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+hold\S*$} $line -> power]} {
      set hold [expr {$hold + $power}]
    }
  }
  close $file
}

set buffers 0
set gates 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr buffers
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
puts [format "%s %s %s ps: clock tree %.3f mW (%d buffers, %d gates), hold buffers %.3f mW (%d), level %.3f mW" \
  $level $corner $period [expr {$clock * 1e3}] $buffers $gates [expr {$hold * 1e3}] [llength $holds] [expr {$total * 1e3}]]
