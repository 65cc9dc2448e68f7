# Layout picture of an ECO level

set platform $::env(FLOW_HOME)/platforms/asap7

# Find the level's SRAM macro
if {![info exists ::env(SRAM_MASTER)] || $::env(SRAM_MASTER) eq ""} {
  error "SRAM_MASTER is not set (make exports the level's SRAM macro from its flow settings)"
}
set sram_master $::env(SRAM_MASTER)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$sram_master.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Mark the spare groups, the spares that the ECO used and its nets
# Group 0 (drawn green) holds every spare, group 1 (drawn yellow) the used ones
# and the cells whose pins moved, group 2 (cyan) the nets that the ECO changed.
set used [split $::env(ECO_SPARES) ,]
set nets [split $::env(ECO_NETS) ,]
set moved [split $::env(ECO_CELLS) ,]
set commands {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/names" visible false
  if {[info exists ::env(PICTURE_CELLS)] && $::env(PICTURE_CELLS)} {
    gui::set_display_controls "Misc/Module view" visible true
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name in $used || $name in $moved} {
      gui::highlight_inst $name 1
    } elseif {[string match spare_* $name]} {
      gui::highlight_inst $name 0
    }
  }
  foreach net $nets {
    gui::highlight_net $net 2
  }
  save_image -width 640 $::env(PICTURE_PNG)
  if {[info exists ::env(PICTURE_AREA)]} {
    save_image -area $::env(PICTURE_AREA) -width 640 $::env(PICTURE_ZOOM_PNG)
  }
}
gui::show $commands false
