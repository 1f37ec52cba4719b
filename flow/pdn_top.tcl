# Top power grid

source $::env(FLOW_DIR)/common.tcl
load_stage floorplan SS

# Stop rows short of the tiles and SRAMs
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 1.0 -halo_width_y 1.0

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails, strip straps and the M7 to M9 mesh
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Widen the cut pitch of the M6 to M7 and M8 to M9 vias, or the deck's via
# spacing fails
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Connect the tiles' M6 supply pins to the M7 straps. The core grid keeps
# 1.0 um from a tile's west and east edges but 0.8 um from its north and
# south edges. With 1.0 um all round, the channel straps stopped short of
# each channel's outermost rail, which then had no via stacks. The 0.8 um
# still lets the router leave the tile's M5 pins under a strap.
define_pdn_grid -name tile -macro -cells ciu_tile -voltage_domains CORE -halo {1.0 0.8}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# Connect the SRAMs' M4 stripes to the M5 straps
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage pdn
