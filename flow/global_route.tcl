source flow/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# overflow is reported, not repaired here: the trial judges the floorplan by it
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
write_db $::env(OUTPUT_ODB)
