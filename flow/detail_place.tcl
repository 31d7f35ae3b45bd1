source flow/open.tcl
source flow/macros.tcl

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $::env(OUTPUT_ODB)

source flow/report.tcl
