# LEGALIZER REACH
# The tree builder and repair put some buffers over the tiles, up to half a
# tile from the nearest channel, and the flow legalizes them with the stock
# reach of 27 um (DPL-0036). The command is wrapped to give it the placement
# stage's reach (DETAIL_PLACEMENT_ARGS, which the flow clears after placement).
if {[info commands ::detailed_placement_stock] eq ""} {
  rename ::detailed_placement ::detailed_placement_stock
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      set args [concat -max_displacement {{100 30}} $args]
    }
    ::detailed_placement_stock {*}$args
  }
}
