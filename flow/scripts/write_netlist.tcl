# Writes the Verilog netlist of a placed or routed DEF, for the equivalence check.
# Environment: NETLIST_DEF, NETLIST_OUT, NETLIST_EXTRA_LEFS (optional, hardened blocks).
source flow/lib/flow.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [flow_lef_files $platform {L SL} {fakeregfile_64x64 fakeregfile_128x64}] {
  read_lef $lef
}
if {[info exists ::env(NETLIST_EXTRA_LEFS)]} {
  foreach lef $::env(NETLIST_EXTRA_LEFS) {
    read_lef $lef
  }
}

read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
