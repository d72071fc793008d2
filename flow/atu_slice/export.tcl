# DEF and reports of one stage of the slice, for the open tools and the run records

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
set out $::env(EXPORT_DIR)
load_design $stage.odb $stage.sdc

# A stage with an illegal placement or a broken supply net stops the build here.
if {[string match {[3-6]_*} $stage]} {
  set violations [check_placement -verbose]
  if {$violations ne "" && $violations > 0} {
    utl::error FLW 920 "$stage: $violations placement violations"
  }
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    utl::error FLW 921 "$stage: the $net grid is not in one piece"
  }
}

write_def $out/$stage.def

# Area, cells by threshold, and timing with placement parasitics. The SDC carries the
# derates and the uncertainty.
set report $out/$stage.report.txt
report_design_area > $report

array set count {SLVT 0 LVT 0 RVT 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  }
  incr total
  foreach {vt suffix} {SLVT _SL LVT _L RVT _R} {
    if {[string match *_ASAP7_75t$suffix $master]} {
      incr count($vt)
      break
    }
  }
}
set file [open $report a]
puts $file "cells $total"
foreach vt {LVT RVT SLVT} {
  puts $file [format "%-5s %6d %5.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / max($total, 1)}]]
}
close $file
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
