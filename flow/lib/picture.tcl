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

# mark the spare groups, cells highlighted and a label beside each group
# Highlights and labels exist only while the GUI runs (openroad -gui), and
# there the picture needs its area given.
set area {}
if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)} {
  gui::set_display_controls "Layers/*" visible false
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    }
  }

  # label each group beside the middle of its cells, neighbouring groups
  # above and below by turns to keep the labels apart
  set index 0
  foreach group $::env(SPARE_GROUPS) {
    set name [lindex $group 0]
    set xs {}
    set ys {}
    set right {}
    foreach inst $spares {
      if {![string match spare_${name}_* [$inst getName]]} {
        continue
      }
      gui::highlight_inst [$inst getName] 0
      lassign [instance_center $inst] x y
      lappend xs $x
      lappend ys $y
      lappend right [[$inst getBBox] xMax]
    }
    if {$xs eq ""} {
      error "picture: no spare cells in group $name"
    }
    set middle_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set middle_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    set x [expr {[tcl::mathfunc::max {*}[lmap edge $right {expr {abs($edge - $middle_x) < 5 * $dbu ? $edge : $middle_x}}]] / double($dbu) + 0.5}]
    set y [expr {$middle_y / double($dbu)}]
    if {$index % 2 == 0} {
      gui::add_label $x $y $name "bottom left" white
    } else {
      gui::add_label $x $y $name "top left" white
    }
    incr index
  }
  set margin 0
  if {[info exists ::env(PICTURE_MARGIN)]} {
    set margin $::env(PICTURE_MARGIN)
  }
  set die [$block getDieArea]
  set area [list -area [list [expr {[$die xMin] / double($dbu) - $margin}] [expr {[$die yMin] / double($dbu) - $margin}] \
    [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]]]
}
save_image {*}$area -resolution $resolution $image
puts "picture in $image"
