read_db $::env(INPUT_ODB)

set block [ord::get_db_block]
foreach clock {clk aclk} {
    [$block findBTerm $clock] setSigType CLOCK
}

# Metal1 to TopMetal1 belong to the block, so every layer that it uses is blocked whole
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
