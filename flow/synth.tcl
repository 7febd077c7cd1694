# ============================================================================
# synth.tcl : Yosys synthesis of one level at the slow corner
# ============================================================================

yosys -import

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set lib_dir   $::env(LIB_DIR)
source flow/$level/setup.tcl

file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT first, so flops and tie cells are LVT
set cell_libs {}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend cell_libs $lib_dir/${group}_${vt}_SS.lib
  }
}
set seq_lib $lib_dir/SEQ_L_SS.lib

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

read_liberty -lib -overwrite -setattr liberty_cell {*}$cell_libs
foreach macro $synth_black_boxes {
  read_liberty -lib -overwrite $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

set slang_args [list -D SYNTHESIS --top $design --ignore-assertions]
foreach module [concat $synth_black_boxes $synth_hard_blocks] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

hierarchy -check -top $design

# Slang gives a black box instance the block's local parameters. A hardened
# block is instantiated without overrides, so they are taken off again.
foreach module $synth_hard_blocks {
  set dump [tee -q -s result.string dump t:$module]
  foreach name [lsort -unique [regexp -all -inline -line {parameter \\(\S+)} $dump]] {
    if {![string match "parameter*" $name]} {
      yosys setparam -unset $name t:$module
    }
  }
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# No adder map and no ABC pass inside synth: the Kogge-Stone carry map and the
# delay script of the final ABC pass are what meet 1 ns at the slow corner.
set carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
# Arrays of registers become one register a word before the coarse passes, so
# that memory_share cannot merge a loop's constant-address writes into one wide
# word: the registers then keep the RTL's element names (level_q[5][3], not
# level_q[1][29]), which the sign-off's RTL comparison matches by name.
synth -flatten -top $design -run :coarse -noabc -extra-map $carry_map
yosys proc
flatten
memory_collect
memory_map
synth -flatten -top $design -run coarse:fine -noabc -extra-map $carry_map
synth -top $design -run fine: -noabc -extra-map $carry_map

# Register names
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# ----------------------------------------------------------------------------
# Clock gates and flops
# ----------------------------------------------------------------------------

# The inserted gates get SE tied low here, and the scan step gives them the
# test enable of the gates written in the RTL.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $clock_gate_min_flops

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------

set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args \
  {*}$dont_use_args -constr $constraints -D $clock_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

tee -o $build_dir/reports/1_synth_check.txt check -assert -mapped
tee -o $build_dir/reports/1_synth_stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.tmp
file rename -force $build_dir/1_synth.v.tmp $build_dir/1_synth.v
