# The router's own overflow count (laypnr)

# After detailed routing the global routes in memory are those that it
# started from, and an incremental route is judged against them. A session
# opened with routed nets held to their wires counts the wires instead, as
# the router's next incremental route will (GRT-1276), and leaves that count
# in the gcell grid's use and in the congestion markers. The session makes
# no edit, so it routes nothing. Its figure is not taken from
# grt::follow_edits, because that call changed the repairs and routes of
# later steps.
proc count_route_overflow {} {
  est::hold_routed_nets
  global_route -start_incremental
  global_route -end_incremental
  est::release_routed_nets
}

# Routed nets held to their wires for a whole incremental session after
# detailed routing, so that its new routes see what the wires take
proc hold_routed_wires {} {
  est::hold_routed_nets
}

proc release_routed_wires {} {
  est::release_routed_nets
}
