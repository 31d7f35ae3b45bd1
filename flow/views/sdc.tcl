define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
read_db $::env(INPUT_ODB)
read_spef $::env(SPEF)

# the port budgets' reference registers are chosen on the extracted wires
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(OUTPUT_SDC)
