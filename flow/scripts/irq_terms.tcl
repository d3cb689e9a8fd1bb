yosys -import

# the interrupt's new logic mapped as the closure maps the top: SS views,
# LVT first, the flow's and the updated kit's don't-use lists
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
set dont_use {}
foreach cell $::env(IRQ_DONT_USE) {
  lappend dont_use -dont_use $cell
}

foreach library $libraries {
  read_liberty -lib $library
}
read_verilog $::env(IRQ_TERMS_RTL)
synth -top irq_terms -flatten
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty [lindex [lsearch -all -inline $libraries *SEQ_LVT*] 0] {*}$dont_use
abc -D 1818 {*}[concat {*}[lmap library $libraries {list -liberty $library}]] {*}$dont_use
opt_clean -purge
stat
write_json $::env(IRQ_TERMS_JSON)
write_verilog -noattr $::env(IRQ_TERMS_JSON).v
