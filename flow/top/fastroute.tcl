# edu_top routing resources

# Layer adjustments
# The usual layer adjustments apply to the spine above and below the
# channels, as regions. The channels and their crossing of the spine carry
# the streams on most of their tracks and take no adjustment at all.
#
# Note that the router also takes tracks from the first and last gcell
# column of any adjusted region, even at an adjustment of 0. A region over
# a channel left the mouth's edge gcells, which hold about 26 pins each,
# about 4 tracks short a layer, so no region may end at a mouth.
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set partitions [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set core [$block getCoreArea]
set die [$block getDieArea]
set spine_low [tcl::mathfunc::max {*}[lmap box $partitions {expr {[$box xMax] < [$core xMax] ? [$box xMax] : [continue]}}]]
set spine_high [tcl::mathfunc::min {*}[lmap box $partitions {expr {[$box xMin] > [$core xMin] ? [$box xMin] : [continue]}}]]
set channel_low [tcl::mathfunc::min {*}[lmap box $partitions {expr {[$box yMax] < [$core yMax] ? [$box yMax] : [continue]}}]]
set channel_high [tcl::mathfunc::max {*}[lmap box $partitions {expr {[$box yMin] > [$core yMin] ? [$box yMin] : [continue]}}]]
set spine_parts [list \
  [list $spine_low [$die yMin] $spine_high $channel_low] \
  [list $spine_low $channel_high $spine_high [$die yMax]]]
foreach part $spine_parts {
  set box [lmap value $part {expr {$value / $microns}}]
  foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
  }
}
puts [format "Spine from %.2f to %.2f um takes the layer adjustments" \
  [expr {$spine_low / $microns}] [expr {$spine_high / $microns}]]
