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

# drop the supply wires for a plain picture of cells and macros
if {[info exists ::env(PICTURE_STRAPS)] && !$::env(PICTURE_STRAPS)} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
          odb::dbBPin_destroy $pin
        }
      }
    }
  }
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
set resolution 0.05
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
set image [stage_path $::env(STAGE) png]
if {[info exists ::env(PICTURE_FILE)]} {
  set image $::env(PICTURE_FILE)
}
save_image -resolution $resolution $image
puts "picture in $image"
