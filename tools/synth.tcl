set_thread_count $::env(SYNTH_THREADS)

# libraries
read_liberty $::env(LIB_SLOW)
# the macro view goes last because the first library sets the units
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)

# cells the flow never maps to
set_dont_use {
    *__probe_p_* *__probec_p_* *__lpflow_* *__macro_sparecell
    *__clkdlybuf4s* *__dlygate4sd* *__dlymetal6s*
    *__einvn_* *__einvp_* *__ebufn_*
    *__dlxtn_* *__dlxtp_* *__dlxbn_* *__dlxbp_* *__dlrtn_* *__dlrtp_* *__dlrbn_* *__dlrbp_* *__dlclkp_*
    *__dfbbn_* *__dfbbp_* *__dfrtn_* *__dfxbp_* *__dfrbp_* *__dfsbp_* *__edfxtp_* *__edfxbp_*
    *__sdf* *__sedf*
}

# design
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $::env(SYNTH_TOP) -language 1364-2005 {*}$parameters {*}$::env(SYNTH_SOURCES)

# registers keep their names and polarity for the rtl check, and the gates know every value that the rtl knows in a four-state simulation
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros -needed_arms

# kept modules give the cell count of each unit, while logic is still optimised across them
set_keep_hierarchy -all -across

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# aim at 92% of the period with 5% more late derate than layout, to leave room for the scan muxes, real wires and the 12.0 ns target of the timing ECO
set_layout_estimate -figures {aim 0.92}
set_timing_derate -late 1.10 -cell_delay

synthesize -effort high -stages $::env(SYNTH_STAGES)

# reports
set reports $::env(SYNTH_REPORTS)
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_cell_usage -flat > $reports/cell_usage_flat.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/checks.txt
report_design_area > $reports/area.txt
write_register_record $reports/registers.tsv

write_netlist -flat -paths $::env(SYNTH_NETLIST)
