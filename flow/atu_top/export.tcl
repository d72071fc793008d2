# DEF and reports of one stage of the top, for the open tools and the run records

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
set out $::env(EXPORT_DIR)
load_design $stage.odb $stage.sdc
set block [ord::get_db_block]

# A stage with an illegal placement or a broken supply net stops the build here.
if {[string match {[3-6]_*} $stage]} {
  set violations [check_placement -verbose]
  if {$violations ne "" && $violations > 0} {
    utl::error FLW 950 "$stage: $violations placement violations"
  }
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    utl::error FLW 951 "$stage: the $net grid is not in one piece"
  }
}

write_def $out/$stage.def

# Area and cells by threshold
set report $out/$stage.report.txt
report_design_area > $report

array set count {SLVT 0 LVT 0 RVT 0}
set total 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr total
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  foreach {vt suffix} {SLVT _SL LVT _L RVT _R} {
    if {[string match *_ASAP7_75t$suffix [$master getName]]} {
      incr count($vt)
      break
    }
  }
}

# Utilization of the rows, which lie only in the spine, the south port rows and the north
# margin
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy]}]
}

set file [open $report a]
puts $file "cells $total"
foreach vt {LVT RVT SLVT} {
  puts $file [format "%-5s %6d %5.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / max($total, 1)}]]
}
set micron [$block getDbUnitsPerMicron]
puts $file [format "cell area %.0f um2, row area %.0f um2, row utilization %.1f%%" \
  [expr {$cell_area / $micron / $micron}] [expr {$row_area / $micron / $micron}] \
  [expr {100.0 * $cell_area / max($row_area, 1)}]]
close $file

# Timing with placement parasitics; the SDC carries the derates and uncertainty
if {[string match {[3-6]_*} $stage]} {
  if {[string match {[4-6]_*} $stage]} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
  report_worst_slack -max -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_checks -path_delay max -group_path_count 30 -format end -digits 1 >> $report
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
}
