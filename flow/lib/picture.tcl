# Layout picture from a saved stage

source $::env(FLOW_DIR)/lib/common.tcl
source [level_file setup.tcl]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def [stage_path $::env(STAGE) def]

# draw cells, pins and the supply straps without the rails
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.05 [stage_path $::env(STAGE) png]
puts "picture in [stage_path $::env(STAGE) png]"
