# Pictures of a routed DEF of either level (openroad with its GUI offscreen)

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]

# Supply nets, fill, the lower layers and the upper grid stay hidden in both pictures
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
foreach layer {V0 M1 V1 M2 V2 M3 V3 V7 M8 V8 M9 V9 Pad} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Misc/Instances/Names" visible false

# Cells and macros. The GUI leaves out cells under about a pixel high, so the top's cells
# are missing at 1,800 pixels wide and show at 2,700.
gui::set_display_controls "Shape Types/Routing/*" visible false
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(CELLS_IMAGE)

# Signal wires on M4 to M7, on black
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Instances/*" visible false
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(WIRES_IMAGE)
