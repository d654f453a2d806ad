# ============================================================================
# cell_models.tcl  Simulation models of the kit's cells from Liberty
# ============================================================================

yosys -import

set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Every Vt of every family
foreach vt {LVT RVT SLVT} {
  foreach family {AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz
                  OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz
                  SEQ_${vt}_TT_nldm_220123.lib} {
    read_liberty -ignore_miss_func $lib_folder/asap7sc7p5t_[subst $family]
  }
}

# The clock gates are not read, since their Liberty is a state table.
# The testbench's own model of the gate stands in.
write_verilog -noattr $::env(MODELS_OUT)
