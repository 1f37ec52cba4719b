# Flat top and tiles

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
set start_seconds [clock seconds]

# Report a step with the time and memory used so far
proc progress {text} {
  set status [open /proc/self/status]
  regexp {VmRSS:\s+(\d+)} [read $status] -> kilobytes
  close $status
  puts [format "%s: %s (%d s, %.1f GB)" $::check_name $text [expr {[clock seconds] - $::start_seconds}] [expr {$kilobytes / 1048576.0}]]
  flush stdout
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {path} {
  if {![file readable $path]} {
    error "$::check_name: cannot read $path"
  }
  return $path
}

# Pick the corner and the mode
set corner [setting CORNER SS]
set mode [setting MODE func]
if {$corner ni {SS FF}} {
  error "$check_name: CORNER is $corner, not SS or FF"
}
set sdc_file [require_file constraints/ciu_top_$mode.sdc]
set output_dir [setting OUT_DIR build/timingchecks]
file mkdir $output_dir

# Find the inputs before the long reads
set library_dir [setting LIBRARY_DIR build/lib]
set sram_liberty [require_file [setting SRAM_LIBERTY $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib]]
set tile_netlist [require_file [setting TILE_NETLIST build/ciu_tile/final.v]]
set tile_spef [require_file [setting TILE_SPEF build/ciu_tile/final.spef]]
set top_netlist [require_file [setting TOP_NETLIST build/ciu_top/final.v]]
set top_spef [require_file [setting TOP_SPEF build/ciu_top/final.spef]]
set liberty_files {}
foreach flavor {LVT SLVT} {
  foreach group {AO_FLAVOR_CORNER_nldm_211120 INVBUF_FLAVOR_CORNER_nldm_220122 OA_FLAVOR_CORNER_nldm_211120 SIMPLE_FLAVOR_CORNER_nldm_211120 SEQ_FLAVOR_CORNER_nldm_220123} {
    set name [string map [list FLAVOR $flavor CORNER $corner] $group]
    lappend liberty_files [require_file $library_dir/asap7sc7p5t_$name.lib]
  }
}

# Leave out the reconvergence credit on request. It costs more than half of
# the memory on the flat top, and every slack without it is pessimistic.
if {![setting RECONVERGENCE 1]} {
  sta::set_crpr_enabled 0
}
set credit [expr {[sta::crpr_enabled] ? "with" : "without"}]
progress "$mode mode at $corner $credit reconvergence credit, tile $tile_netlist, top $top_netlist"

if {[info commands set_thread_count] ne ""} {
  set_thread_count 4
}

# Read the cells at this corner. The SRAM has a typical view only, which
# the constraints derate by 10%.
suppress_msg 1212
foreach file $liberty_files {
  read_liberty $file
}
read_liberty $sram_liberty
progress "read [expr {[llength $liberty_files] + 1}] Liberty files"

# Link the tile as a module, so that every copy is timed gate by gate
read_verilog $tile_netlist
read_verilog $top_netlist
link_design ciu_top
set tiles {}
foreach cell [get_cells -filter "ref_name == ciu_tile" *] {
  lappend tiles [get_full_name $cell]
}
set tiles [lsort $tiles]
if {[llength $tiles] != 16} {
  error "$check_name: [llength $tiles] instances of ciu_tile in $top_netlist, expected 16"
}
# Name the tile that an object lies in, or the top
proc tile_of {name} {
  set head [lindex [split $name /] 0]
  if {$head in $::tiles} {
    return $head
  }
  return ciu_top
}

set tile_cells [llength [get_cells [lindex $tiles 0]/*]]
set top_cells [expr {[llength [get_cells *]] - 16}]
progress "linked ciu_top, $top_cells cells and macros of its own and 16 tiles of $tile_cells cells"

# Read the top's parasitics before the tiles'. A net that crosses a tile's
# edge is joined across it only in this order, and reading the top's file
# again alone cuts every net that a tile drives off at the tile's pin.
proc read_parasitics {} {
  global top_spef tile_spef tiles
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
  progress "read $top_spef, then $tile_spef into 16 tiles"
}

read_parasitics

# Read the constraints with clocks propagated through the tree
set clock_tree_built 1
source $root/flow/report.tcl
set env(SDC_FILE) $sdc_file
read_constraints
set_propagated_clock [all_clocks]
progress "read $sdc_file with propagated clocks"

# The constraints set port loads after the parasitics, and such a load is
# timed wrongly until the parasitics are read again
read_parasitics
