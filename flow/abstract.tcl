# Tile abstract and timing view at one corner

source $::env(FLOW_DIR)/common.tcl
set corner $::env(CORNER)
set stage $::env(ABSTRACT_STAGE)
set view_dir $::env(VIEW_DIR)
load_stage $stage $corner

# The views take the clock alone: a driving cell on the clock port would be
# counted into every arc, and the top applies its own drivers and derates
read_sdc $::env(VIEW_SDC_FILE)
set_propagated_clock [all_clocks]

# Extracted wires once routed; early views for floorplan checks estimate them
if {$stage eq "final"} {
  read_spef $build_dir/final.spef
} else {
  set_parasitics
  estimate_parasitics -placement
}

write_timing_model -library_name ciu_tile_$corner -cell_name ciu_tile $view_dir/ciu_tile_$corner.lib
puts "abstract: wrote $view_dir/ciu_tile_$corner.lib"

# One corner writes the abstract
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/ciu_tile.lef
  puts "abstract: wrote $view_dir/ciu_tile.lef"
}
