# Top power grid

source $::env(FLOW_DIR)/common.tcl
load_stage floorplan SS

# Rows stop short of the tiles and SRAMs
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 1.0 -halo_width_y 1.0

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 and M6 straps in the strip, mesh on M7 to M9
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

# Vias between M6 and M7 and between M8 and M9 need a wider cut pitch
# than pdngen's default, or the deck's via spacing fails
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M6 supply pins meet the M7 straps. The core grid keeps
# 1.0 um from a tile's west and east edges and 0.8 um from its north and
# south edges: with 1.0 um all round, the M5 straps of the channels between
# tile rows stopped short of each channel's outermost rail, 1.02 to 1.1 um
# from the tile, and pdngen left those rails without via stacks (run
# top-13: the rail at y 425.79 um had none east of x 512 um and read 4.56%
# of VSS drop at sign-off). The 0.8 um left between a strap's end and the
# tile still lets the router leave the tile's M5 pins that lie under a
# strap. flow/rail_vias.py checks every rail after this stage.
define_pdn_grid -name tile -macro -cells ciu_tile -voltage_domains CORE -halo {1.0 0.8}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 supply stripes meet the M5 straps
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage pdn
