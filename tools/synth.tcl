# Synthesis of one ATU level at the ASAP7 slow corner, called by run-synth in tools.mk

array set option {resets rst_n blackbox {} parameters {} threads 8}
array set option $argv
foreach key {top sdc sdc_dir out files} {
  if {![info exists option($key)]} {
    error "synth.tcl: missing argument '$key'"
  }
}
set out $option(out)
file mkdir $out

set_thread_count $option(threads)

# Slow corner, three thresholds. The register file's view is typical only and goes last,
# because the first library sets the units (ps, fF).
set platform $::env(FLOW_HOME)/platforms/asap7
set kit $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $kit/fakeregfile_128x64.lib

# Wires from the kit's layers
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# Every flop must have a scan twin of the same polarity for the swap after the floorplan:
# DFFHQN and DFFLQN have SDFH and SDFL. The x4 flops with a true output and the flop with
# asynchronous set and reset have none. Scan flops come only from the layout, and the weak
# xp cells stay out as in the platform.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers keep their names, polarity and count, so that sign-off's register matching and
# eqcheck follow the RTL. This keeps constant and equal registers (about 5% more cells).
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set_reset_inputs $option(resets)
set read_options [list -top $option(top)]
foreach parameter $option(parameters) {
  lappend read_options -parameter $parameter
}
if {$option(blackbox) ne ""} {
  lappend read_options -blackbox $option(blackbox)
}
read_rtl {*}$read_options {*}$option(files)

read_sdc -read_dir $option(sdc_dir) $option(sdc)

synthesize -stages $out/stages

write_netlist $out/$option(top).v
write_register_record $out/$option(top).registers.tsv
write_reference -findings $out/$option(top).ref.findings $out/$option(top).ref.v

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

# Cells by threshold
array set count {LVT 0 RVT 0 SLVT 0 other 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  switch -glob -- $master {
    *_ASAP7_75t_SL { incr count(SLVT) }
    *_ASAP7_75t_L  { incr count(LVT) }
    *_ASAP7_75t_R  { incr count(RVT) }
    default        { incr count(other) }
  }
}
set total [expr {$count(LVT) + $count(RVT) + $count(SLVT) + $count(other)}]
set file [open $out/thresholds.txt w]
puts $file "cells $total"
foreach vt {LVT RVT SLVT other} {
  puts $file [format "%-5s %6d %5.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / max($total, 1)}]]
}
close $file
