# ============================================================================
# synth.tcl  Top synthesis, controller flat, tiles as black boxes
# ============================================================================

yosys -import

set build      $::env(TOP_BUILD)
set dont_use   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set lib_args   {}
set dont_args  {}
foreach lib $::env(TOP_STD_LIBS) {
  lappend lib_args -liberty $lib
}
foreach cell $dont_use {
  lappend dont_args -dont_use $cell
}

# Cells and macros
foreach lib [concat $::env(TOP_STD_LIBS) $::env(TOP_RAM_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL, with the tile kept as a black box for its hardened views
read_slang -D SYNTHESIS --ignore-assertions --top moosomin_svr \
  --blackboxed-module svr_lane {*}$::env(TOP_RTL)
setattr -unset init
hierarchy -check -top moosomin_svr

# Coarse and fine synthesis, flat
synth -top moosomin_svr -flatten -noabc -run :fine
synth -top moosomin_svr -flatten -noabc -run fine:
opt -purge

# The stock adder map gives slow ripple chains at 1 GHz, so adders stay generic gates for ABC.
techmap
opt -fast -purge

# Registers keep their RTL names for equivalence and scan
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $::env(TOP_SEQ_LIB) {*}$dont_args
opt

# Mapping for delay at the core period
setundef -zero
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/$::env(TOP_ABC_SCRIPT).script {*}$lib_args {*}$dont_args \
  -constr $constraints -D 1000

# Clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports and netlist
tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
