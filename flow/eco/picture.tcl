# Picture of the ECO top's cells, with the patch's gates and flops highlighted (openroad with
# its GUI offscreen)

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(DEF_FILE)

# Cells only
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
foreach layer {V0 M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad} {
  gui::set_display_controls "Layers/$layer" visible false
}

# New gates in the first highlight colour, the new flags' flops in the second
select -type Inst -name "eco_*" -highlight 0
foreach pattern {u_arbiter.first_left* u_arbiter.banks_seen* u_arbiter.slot_adds* u_arbiter.fresh_*
                 u_arbiter.new_start* u_req_port.last_age*} {
  select -type Inst -name $pattern -highlight 1
}
gui::clear_selections

save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
