# ============================================================================
# kit.tcl  ASAP7 timing views, corners and cell restrictions
# ============================================================================

set platform   $::env(FLOW_HOME)/platforms/asap7
set lib_folder $platform/lib/NLDM

# Threads
set_thread_count $::env(THREADS)

# Kit's own Liberty warnings
source $platform/liberty_suppressions.tcl

# Corners
# ss, tt and ff name the kit's SS, TT and FF libraries.
# A session loads the corners in $::env(CORNERS), slow first.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss ff"}]
define_corners {*}$corners

foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_folder/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_folder/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_folder/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_folder/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_folder/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  set extra EXTRA_LIBS_$tag
  if {[info exists ::env($extra)]} {
    foreach lib [split [string trim $::env($extra)]] {
      if {$lib ne ""} { read_liberty -corner $corner $lib }
    }
  }
}

# Cell restrictions, applied by set_dont_use once a design is loaded
# DFFHQx4 has no scan twin, and gating cells are placed only on purpose. SDFH
# stays free, so that the resizer can size the scan flops, but not in RVT,
# whose setup time at SS is 40% longer than that of LVT.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFH*_ASAP7_75t_R ICG* DFFHQx4_ASAP7*}
