set load_stage $::env(PNR_CLOCK_STAGE)
set ::clock_tree_built 1
source flow/bank/setup.tcl
source flow/scripts/clock_report.tcl

# A routed stage is extracted, earlier ones are estimated from the placement.
if {$load_stage in $routed_stages} {
  flow_extract $rcx_rules $results/clocks_$corner.spef {}
} else {
  estimate_parasitics -placement
}
clock_report_ports $reports/clocks_${load_stage}_$corner.txt $corner [list $clock_port $scan_enable_port test_mode]
