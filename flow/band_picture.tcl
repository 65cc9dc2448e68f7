# Band picture of a DEF

set platform $::env(FLOW_HOME)/platforms/asap7

# Find the level's SRAM macro
if {![info exists ::env(SRAM_MASTER)] || $::env(SRAM_MASTER) eq ""} {
  error "SRAM_MASTER is not set (make exports the level's SRAM macro from its flow settings)"
}
set sram_master $::env(SRAM_MASTER)

foreach lef [list asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
             asap7sc7p5t_28_SL_1x_220121a $sram_master] {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Mark the tiles of a congestion report
# Each tile is drawn as a region box, grown by 1 um so that it shows at the
# picture's scale. Without a report the cells are drawn in their unit's colour.
set tiles 0
if {[info exists ::env(PICTURE_TILES)]} {
  set region [odb::dbRegion_create $block overflow]
  set grow [expr {round(1.0 * $dbu)}]
  set stream [open $::env(PICTURE_TILES)]
  while {[gets $stream line] >= 0} {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      odb::dbBox_create $region [expr {round($x0 * $dbu) - $grow}] [expr {round($y0 * $dbu) - $grow}] \
        [expr {round($x1 * $dbu) + $grow}] [expr {round($y1 * $dbu) + $grow}]
      incr tiles
    }
  }
  close $stream
}
puts "Picture: $tiles congestion tiles"

# Draw the units or the tiles
set commands {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/names" visible false
  if {[info exists ::env(PICTURE_TILES)]} {
    gui::set_display_controls "Instances/StdCells/*" visible false
  } else {
    set group 0
    foreach patterns {u_read_crossbar* g_lane* u_butterfly* u_output_staging* u_table_store* u_data_buffer*
                      {u_ingress* u_egress* u_sequencer* u_reset*}} {
      foreach pattern $patterns {
        select -type Inst -name $pattern -highlight $group
      }
      incr group
    }
  }
  save_image -width 640 $::env(PICTURE_PNG)
}
gui::show $commands false
