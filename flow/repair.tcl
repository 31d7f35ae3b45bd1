source flow/open.tcl
estimate_parasitics -placement

# a buffer at every port; buffer_ports passes over inputs under case analysis
buffer_ports
insert_buffer -net scan_mode -buffer_cell sg13g2_buf_4 -buffer_name scan_mode_buffer -net_name scan_mode_buffered

repair_design
repair_timing -setup -verbose
global_connect

write_db $::env(OUTPUT_ODB)
