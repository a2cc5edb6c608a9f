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
# A level can end the regions on the gcell grid at least a clearance away
# from the channel, so that the gcells where the streams turn into the spine
# keep their tracks.
set region_low $channel_low
set region_high $channel_high
if {[info exists ::env(SPINE_REGION_CLEARANCE)]} {
  set gcell [expr {round($::env(ROUTE_GCELL_SIZE) * $microns)}]
  set clearance [expr {round($::env(SPINE_REGION_CLEARANCE) * $microns)}]
  set region_low [expr {($channel_low - $clearance) / $gcell * $gcell}]
  set region_high [expr {($channel_high + $clearance + $gcell - 1) / $gcell * $gcell}]
}
# The same holds for the spine's first and last columns, where the spine's
# own cells and the scan pins at the die's edge need the level tracks. A
# level can start the regions SPINE_REGION_OUTSET gcells out over the
# partitions, whose obstructions leave no level wire there.
set region_west $spine_low
set region_east $spine_high
if {[info exists ::env(SPINE_REGION_OUTSET)]} {
  set gcell [expr {round($::env(ROUTE_GCELL_SIZE) * $microns)}]
  set region_west [expr {$spine_low / $gcell * $gcell - $::env(SPINE_REGION_OUTSET) * $gcell}]
  set region_east [expr {($spine_high + $gcell - 1) / $gcell * $gcell + $::env(SPINE_REGION_OUTSET) * $gcell}]
}
# The pins at the die's north and south edges fan out along the first rows,
# which a level can keep out of the regions too (SPINE_EDGE_CLEARANCE, in
# gcells).
set region_south [$die yMin]
set region_north [$die yMax]
if {[info exists ::env(SPINE_EDGE_CLEARANCE)]} {
  set gcell [expr {round($::env(ROUTE_GCELL_SIZE) * $microns)}]
  set region_south [expr {[$die yMin] + $::env(SPINE_EDGE_CLEARANCE) * $gcell}]
  set region_north [expr {([$die yMax] / $gcell - $::env(SPINE_EDGE_CLEARANCE)) * $gcell}]
}
set spine_parts [list \
  [list $region_west $region_south $region_east $region_low] \
  [list $region_west $region_high $region_east $region_north]]
# The router takes tracks in the first and last gcells of a region, which
# left a row of gcells by each channel with 3 or 4 vertical tracks. A level
# can give the upright layers one region over the spine's whole height, its
# first and last columns a gcell out over the partitions' edges, where no
# upright wire runs.
#
# Those first and last columns still cross the channels, whose streams jog
# between rows there as they turn into the spine. A level can set them more
# gcells out with SPINE_UPRIGHT_MARGIN, where the streams run straight.
set upright_whole [expr {[info exists ::env(SPINE_UPRIGHT_WHOLE)] && $::env(SPINE_UPRIGHT_WHOLE)}]
if {$upright_whole} {
  set gcell [expr {round($::env(ROUTE_GCELL_SIZE) * $microns)}]
  set margin [expr {[info exists ::env(SPINE_UPRIGHT_MARGIN)] ? $::env(SPINE_UPRIGHT_MARGIN) : 1}]
  set upright_part [list [expr {$spine_low / $gcell * $gcell - $margin * $gcell}] $region_south \
    [expr {($spine_high + $gcell - 1) / $gcell * $gcell + $margin * $gcell}] $region_north]
}
set tech [[ord::get_db] getTech]
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set parts $spine_parts
  if {$upright_whole && [[$tech findLayer $layer] getDirection] eq "VERTICAL"} {
    set parts [list $upright_part]
  }
  foreach part $parts {
    set box [lmap value $part {expr {$value / $microns}}]
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
  }
}
puts [format "Spine from %.2f to %.2f um takes the layer adjustments" \
  [expr {$spine_low / $microns}] [expr {$spine_high / $microns}]]
