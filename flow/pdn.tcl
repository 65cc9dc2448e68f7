# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the block grid
# The M9 straps are the block's supply pins, where the accelerator's grid lands.
define_pdn_grid -name block -voltage_domains CORE -pins M9
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Place the upper straps where the level's settings put them on its outline
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset $::env(PDN_M7_OFFSET)
add_pdn_stripe -grid block -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset $::env(PDN_M8_OFFSET)
add_pdn_stripe -grid block -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset $::env(PDN_MESH_OFFSET)
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}

# The default via arrays break the deck's cut spacing between M6 and M7 and
# between M8 and M9, so both take a wider cut pitch.
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# Join the SRAMs
# Their supplies are horizontal M4 stripes under an obstruction that ends at M4,
# so the block's M5 straps run on over them and take vias down.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Give a narrow macro straps of its own
# The block's M5 straps give way over a macro that has straps of its own grid,
# which then join the block's M6 straps above.
if {$::env(PDN_SRAM_M5_PITCH) ne ""} {
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_SRAM_M5_PITCH) -offset 0.3
  add_pdn_connect -grid sram -layers {M5 M6}
}
