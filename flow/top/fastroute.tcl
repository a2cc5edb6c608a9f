# edu_top routing resources

# The west channel carries 130 event nets on about 166 tracks of Metal3 and
# Metal5, so the usual derating would overflow it. Both channels keep their
# tracks nearly whole.
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getBBox]
  }
}
foreach upper $partitions {
  foreach lower $partitions {
    if {[$upper xMin] != [$lower xMin] || [$upper yMin] <= [$lower yMax]} {
      continue
    }
    set box [list [expr {[$upper xMin] / $microns}] [expr {[$lower yMax] / $microns}] \
      [expr {[$upper xMax] / $microns}] [expr {[$upper yMin] / $microns}]]
    foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
      set_global_routing_region_adjustment $box -layer $layer -adjustment $::env(CHANNEL_ROUTING_ADJUSTMENT)
    }
  }
}
