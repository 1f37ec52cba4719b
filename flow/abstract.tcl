# Tile abstract and timing view at one corner

source $::env(FLOW_DIR)/common.tcl
set corner $::env(CORNER)
load_stage final $corner

# The views take the clock alone: a driving cell on the clock port would be
# counted into every arc, and the top applies its own drivers and derates
read_sdc $::env(VIEW_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

write_timing_model -library_name ciu_tile_$corner -cell_name ciu_tile $build_dir/ciu_tile_$corner.lib
puts "abstract: wrote $build_dir/ciu_tile_$corner.lib"

# One corner writes the abstract
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/ciu_tile.lef
  puts "abstract: wrote $build_dir/ciu_tile.lef"
}
