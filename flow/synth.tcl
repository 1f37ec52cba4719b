# Synthesis of one level

yosys -import

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set library_dir $::env(BUILD_ROOT)/lib
set period_ps $::env(PERIOD_PS)

# LVT views at SS
set libraries {}
foreach group {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120 SEQ_LVT_SS_nldm_220123} {
  lappend libraries $library_dir/asap7sc7p5t_$group.lib
}
set flop_library $library_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set sram_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# Kit cells as black boxes
foreach library $libraries {
  read_liberty -lib -overwrite $library
}
read_liberty -lib $sram_liberty

# Elaborate, keeping the units apart where the level asks for it
set keep_hierarchy $::env(KEEP_HIERARCHY)
set slang_options [list --top $level]
set flatten_option -flatten
if {$keep_hierarchy} {
  lappend slang_options --keep-hierarchy
  set flatten_option {}
}
if {$level eq "ciu_top"} {
  lappend slang_options --blackboxed-module ciu_tile
}
read_slang {*}$slang_options {*}$::env(RTL_FILES)
hierarchy -check -top $level

# Generic synthesis, carry chains as Kogge-Stone trees
synth -top $level {*}$flatten_option -run :fine
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $level {*}$flatten_option -noabc -run fine:
opt -purge

# The top names each flop after the register bit it drives, so that the
# crossings check finds its synchronizers and held registers by name after
# layout; the purge after mapping otherwise leaves only numbered names.
# Brackets become underscores (config_hold[3] is config_hold_3_): the SPEF
# that OpenROAD writes escapes them in instance names, and reading it back
# left the pins of 1,918 such flops of run tile-10 without parasitics. The
# tile keeps numbered names, as it has no crossing to name: with the names,
# the rtl check of run tile-10 found 120 flops whose next state differs from
# the RTL register of the same name, while equiv proved the layout equal to
# the synthesized netlist and the check had passed on numbered names (run
# tile-9), so a flop named after a wire it drives is not always the RTL's
# register of that name.
if {$keep_hierarchy} {
  yosys rename -wire -move-to-cell t:\$_*DFF*
  tee -q -o $build_dir/flop_names.txt select -list t:\$_*DFF*
  set handle [open $build_dir/flop_names.txt]
  set flop_names [split [string trim [read $handle]] \n]
  close $handle
  foreach entry $flop_names {
    set slash [string last / $entry]
    set module [string range $entry 0 [expr {$slash - 1}]]
    set cell [string range $entry [expr {$slash + 1}] end]
    if {[string first \[ $cell] < 0} {
      continue
    }
    yosys cd $module
    yosys rename $cell [string map {\[ _ \] _} $cell]
    yosys cd
  }
}

# Map flops to DFFHQN, whose scan twin is SDFH
set dont_use_options {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*} {
  lappend dont_use_options -dont_use $pattern
}
dfflibmap -liberty $flop_library {*}$dont_use_options
opt

# Map logic for delay
set liberty_options {}
foreach library $libraries {
  lappend liberty_options -liberty $library
}
abc -D $period_ps {*}$liberty_options {*}$dont_use_options
opt_clean -purge

# Constants and feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
setundef -zero
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Drop the tile's parameters, which the netlist reader of OpenROAD refuses
if {$level eq "ciu_top"} {
  tee -q -o $build_dir/tile_cells.il dump t:ciu_tile
  set handle [open $build_dir/tile_cells.il]
  set text [read $handle]
  close $handle
  set names {}
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:ciu_tile
  }
}

# Results
tee -o $build_dir/synth_stat.txt stat {*}$liberty_options -liberty $sram_liberty
tee -q -o $build_dir/synth_stat.json stat -json {*}$liberty_options -liberty $sram_liberty
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
