suppress_message STA 1212

set corner $::env(KIT_CORNER)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach library [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                     SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $nldm/asap7sc7p5t_$library
  }
}
foreach library [glob $::env(KIT_MACRO_VIEWS)/*.lib] {
  read_liberty $library
}

read_db $::env(KIT_DB)
read_spef $::env(KIT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(KIT_SDC)
set_propagated_clock [all_clocks]
