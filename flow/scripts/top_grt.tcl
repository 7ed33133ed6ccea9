# ROUTING CAPACITY
# Over the tiles, whose abstract blocks M1 to M5, the buses have M6 alone to
# run east-west. The platform's 25% derate on every layer left 10,000 gcells
# of horizontal overflow over tiles 1 to 3 and 5 to 7 (run top-g6), where
# 740 to 840 nets cross each tile against about 1,700 usable M6 tracks.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.15

# LEGALIZING REPAIR BUFFERS
source [file join [file dirname [info script]] legalize_reach.tcl]
