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

# Read kit cells as black boxes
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

# Synthesize with Kogge-Stone carries and the RTL's state encoding
synth -top $level {*}$flatten_option -nofsm -run :fine
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $level {*}$flatten_option -nofsm -noabc -run fine:
opt -purge

# Name each flop after the register bit it drives, so that the rtl check
# pairs it with its RTL register and the crossings check finds the top's
# synchronizers and held registers after layout. The purge after mapping
# otherwise leaves only numbered names. Brackets become underscores
# (config_hold_3_), because OpenROAD's SPEF escapes them and such flops
# lose their parasitics when it is read back. A flop of an unpacked array
# keeps a numbered name, since Yosys names it by row and packed bit
# (point[0][126] for point[0][3][30]), which the check cannot pair. State
# machines keep the RTL's encoding (-nofsm above) for the same reason.
set ::unnamed_flops 0
splitnets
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
  if {[string first \]\[ $cell] >= 0} {
    yosys rename $cell [format {$unnamed_flop_%d} [incr ::unnamed_flops]]
  } else {
    yosys rename $cell [string map {\[ _ \] _} $cell]
  }
  yosys cd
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

# Tie constants and buffer feedthroughs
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

# Write the results
tee -o $build_dir/synth_stat.txt stat {*}$liberty_options -liberty $sram_liberty
tee -q -o $build_dir/synth_stat.json stat -json {*}$liberty_options -liberty $sram_liberty
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
