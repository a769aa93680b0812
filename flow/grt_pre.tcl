# Routing resources for global route

# reserve tracks for pin access on the lower layers only
# The platform holds back a quarter of every layer. Cell pins sit on M1 and are reached from
# M2 and M3, so those keep most of that reserve. M4 to M7 carry through wires, SRAM pins and
# power straps, which global route already counts as blockages, so they keep a tenth.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# keep the hold cells of the shift repair
# The layout constraints align the group clocks, so setup repair here saw the shift-only hold
# cells as idle delay and removed them: shift hold then read -667 ps on the routed layout.
set ::env(SKIP_BUFFER_REMOVAL) 1
