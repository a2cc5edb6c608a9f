# Outline of a level from a release's committed tables (scripts/outline_tables.py)

# Rows of one table as dicts keyed by its header, comment lines skipped
proc outline_rows {name} {
  set path [file join $::env(OUTLINE_TABLES) $name.csv]
  if {![file exists $path]} {
    error "outline table $path is not there"
  }
  set channel [open $path]
  set header {}
  set rows {}
  while {[gets $channel line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line ,]
    if {$header eq ""} {
      set header $fields
      continue
    }
    if {[llength $fields] != [llength $header]} {
      close $channel
      error "$path: '$line' has [llength $fields] fields, not [llength $header]"
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $channel
  if {[llength $rows] == 0} {
    error "$path holds no rows"
  }
  return $rows
}

proc outline_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Die or core of outline.csv, in um
proc outline_item {item} {
  foreach row [outline_rows outline] {
    if {[dict get $row item] eq $item} {
      return [list [dict get $row x_low] [dict get $row y_low] [dict get $row x_high] [dict get $row y_high]]
    }
  }
  error "outline table has no $item"
}

# Die and core, with the rows and the kit's tracks
proc outline_floorplan {} {
  initialize_floorplan -site $::env(PLACE_SITE) -die_area [outline_item die] -core_area [outline_item core]
  source $::env(MAKE_TRACKS)
}

# Macros or partitions at their places, orientations and halos, fixed
proc outline_blocks {table} {
  set orients {N R0 S R180 FN MY FS MX W R90 E R270 FW MXR90 FE MYR90}
  set placed {}
  foreach row [outline_rows $table] {
    set name [dict get $row instance]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "the netlist has no instance $name of the outline table"
    }
    if {[[$inst getMaster] getName] ne [dict get $row master]} {
      error "$name is a [[$inst getMaster] getName], the outline table has a [dict get $row master]"
    }
    $inst setOrient [dict get $orients [dict get $row orient]]
    $inst setLocation [outline_dbu [dict get $row x]] [outline_dbu [dict get $row y]]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst {*}[lmap side {left bottom right top} {outline_dbu [dict get $row halo_$side]}]
    lappend placed $name
  }
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed} {
      error "block [$inst getName] has no place in the outline table"
    }
  }
  return $placed
}

# Signal pins as drawn in the table: layer, shape, place and status. Supply
# pins come from the power grid.
proc outline_pins {} {
  set drawn {}
  foreach row [outline_rows pins] {
    if {[dict get $row special] ne ""} {
      continue
    }
    set name [dict get $row pin]
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "the netlist has no port $name of the outline table"
    }
    if {[dict get $row orient] ne "N"} {
      error "pin $name stands in [dict get $row orient], the tables hold only N"
    }
    set layer [[ord::get_db_tech] findLayer [dict get $row layer]]
    if {$layer eq "NULL"} {
      error "pin $name is on [dict get $row layer], which the kit lacks"
    }
    set key [list $name [dict get $row port]]
    if {![dict exists $drawn $key]} {
      set bpin [odb::dbBPin_create $bterm]
      $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} [dict get $row status]]
      dict set drawn $key $bpin
    }
    set x [dict get $row x]
    set y [dict get $row y]
    odb::dbBox_create [dict get $drawn $key] $layer \
      [outline_dbu [expr {$x + [dict get $row x_low]}]] [outline_dbu [expr {$y + [dict get $row y_low]}]] \
      [outline_dbu [expr {$x + [dict get $row x_high]}]] [outline_dbu [expr {$y + [dict get $row y_high]}]]
  }
  set names [lsort -unique [lmap key [dict keys $drawn] {lindex $key 0}]]
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $names} {
      error "port [$bterm getName] has no pin in the outline table"
    }
  }
  return [llength $names]
}
