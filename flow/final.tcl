set ::clock_tree_built 1
source flow/open.tcl
source flow/clocks.tcl
source flow/extract.tcl
source flow/netstate.tcl

set_propagated_clock [all_clocks]
set folder [file dirname $::env(OUTPUT_ODB)]
global_connect

rename_shadowed_nets

# the database, the DEF and the netlist go out ahead of extraction, which drops the router's patches
write_db $::env(OUTPUT_ODB)
write_def $folder/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $folder/6_final.v

# timing on extracted parasitics, each corner with its own capacitance
extract_corners $folder/6_final

set report [open $::env(REPORTS)/final.rpt w]
puts $report "clock trees\n[clock_report]\n\ntiming on extracted parasitics\n[timing_report]\n"
puts $report "nets that break the antenna rules: [check_antennas -report_file $::env(REPORTS)/final_antennas.rpt]"
close $report
puts [exec cat $::env(REPORTS)/final.rpt]
