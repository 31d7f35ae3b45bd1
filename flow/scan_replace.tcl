source flow/open.tcl

# every flip-flop becomes its scan equivalent; this runs ahead of the power grid, after which scan_replace
# crashes on this kit
scan_replace

write_db $::env(OUTPUT_ODB)
