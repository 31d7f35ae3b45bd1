# the north row's normal bank mirrored in place, so that its pins face the die edge instead of the north band
read_db $::env(INPUT_ODB)
set inst [[ord::get_db_block] findInst u_normal.bank0.macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setLocation $x $y
$inst setPlacementStatus FIRM
write_db $::env(OUTPUT_ODB)
