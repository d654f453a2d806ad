# ============================================================================
# synth.tcl  Yosys synthesis onto the ASAP7 slow corner
# ============================================================================

yosys -import

set top        $::env(SYNTH_TOP)
set netlist    $::env(SYNTH_NETLIST)
set report_dir $::env(SYNTH_REPORTS)
set period     $::env(SYNTH_PERIOD_PS)
set platform   $::env(FLOW_HOME)/platforms/asap7
set lib_folder $platform/lib/NLDM

# Slow-corner libraries
# LVT comes first, so it gives the flops, ties and buffers. RVT and SLVT are open to ABC.
set vts {LVT RVT SLVT}
set libs {}
foreach vt $vts {
  lappend libs $lib_folder/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_folder/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $lib_folder/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_folder/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_folder/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib [split [string trim [expr {[info exists ::env(SYNTH_EXTRA_LIBS)] ? $::env(SYNTH_EXTRA_LIBS) : ""}]]] {
  if {$lib ne ""} { lappend libs $lib }
}
set flop_lib $lib_folder/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
set liberty_args {}
foreach lib $libs { lappend liberty_args -liberty $lib }

# Cells instantiated in the RTL
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Sources
# Modules named in SYNTH_BLACKBOXES (a hardened tile at the top) keep only their ports.
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions]
foreach module [split [string trim [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]]] {
  if {$module ne ""} { lappend slang_args --blackboxed-module $module }
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# Generic synthesis
# ABC runs once, at the end, on the whole mapped netlist. Adders use the
# Kogge-Stone carry network and are not mapped to the kit's full-adder cells.
set extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -top $top -run :fine -noabc -extra-map $extra_map
synth -top $top -run fine: -noabc -extra-map $extra_map
chformal -remove
delete t:\$print
opt -purge

# Register names
# Each flop is named after the register bit that it holds, for equivalence.
splitnets
yosys rename -wire t:*DFF*

# Flops
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Logic mapping
setundef -zero
set constraint_file [file join $report_dir abc.constr]
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraint "set_load 3.898"
close $constraint
# SYNTH_ABC_SCRIPT picks another of the flow's ABC scripts, such as abc_area.
set abc_script [expr {[info exists ::env(SYNTH_ABC_SCRIPT)] ? $::env(SYNTH_ABC_SCRIPT) : "abc_speed"}]
abc -script $::env(FLOW_HOME)/scripts/$abc_script.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraint_file -D $period

# Clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Reports
tee -o [file join $report_dir synth_stat.txt] stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $netlist
