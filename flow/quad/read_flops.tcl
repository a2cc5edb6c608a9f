# Read-data flops beside their SRAM pins

# The timing-driven placer leaves read-data flops anywhere along a channel
# that is 650 um long. Each one is moved to the row next to the halo, under
# its own read-data pin, so that the read path has no long wire, and the
# legalizer then settles them in that row.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($::env(MACRO_PLACE_HALO) * $dbu)}]
set read_flops {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set facing_down [expr {[$macro getOrient] eq "R0"}]
  foreach iterm [$macro getITerms] {
    if {![string match "$::env(SRAM_READ_PIN)*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set flop {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend flop [$load getInst]
      }
    }
    if {[llength $flop] != 1} {
      error "[$macro getName]/[[$iterm getMTerm] getName] drives [llength $flop] inputs, not one flop"
    }
    set pin [$iterm getBBox]
    set width [[$flop getMaster] getWidth]
    set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
    if {$facing_down} {
      set y [expr {[$box yMin] - $halo - $row_height}]
    } else {
      set y [expr {[$box yMax] + $halo}]
    }
    $flop setLocation $x $y
    lappend read_flops $flop
  }
}
detailed_placement

# Reach from each pin to its flop after legalization
set reach 0
foreach flop $read_flops {
  set d [$flop findITerm D]
  set pin {}
  foreach iterm [[$d getNet] getITerms] {
    if {[[$iterm getInst] getMaster] ne [$flop getMaster] && [[[$iterm getInst] getMaster] isBlock]} {
      set pin [$iterm getBBox]
    }
  }
  set box [$flop getBBox]
  set dx [expr {max(0, max([$pin xMin] - [$box xMax], [$box xMin] - [$pin xMax]))}]
  set dy [expr {max(0, max([$pin yMin] - [$box yMax], [$box yMin] - [$pin yMax]))}]
  set reach [expr {max($reach, $dx + $dy)}]
}
puts [format "Read-data flops: %d beside their pins, %.2f um at most" [llength $read_flops] [expr {$reach / double($dbu)}]]
if {$reach > $::env(READ_FLOP_REACH) * $dbu} {
  error "a read-data flop stands more than $::env(READ_FLOP_REACH) um from its pin"
}
