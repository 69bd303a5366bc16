set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

# sort the SRAMs by name
set banks {}
set coefficient {}
set flow_state {}
set frame_buffer {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp $coefficient_pattern $name]} {
    lappend coefficient $inst
  } elseif {[regexp $bank_pattern $name -> number]} {
    dict set banks $number $inst
  } elseif {[regexp $flow_state_pattern $name]} {
    lappend flow_state $inst
  } elseif {[regexp $frame_buffer_pattern $name]} {
    lappend frame_buffer $inst
  } else {
    error "SRAM $name has no place in the floorplan"
  }
}
if {[dict size $banks] != 8 || [llength $coefficient] != 1 || [llength $flow_state] != 1 || [llength $frame_buffer] != 1} {
  error "found [dict size $banks] banks, [llength $coefficient] coefficient, [llength $flow_state] flow-state and [llength $frame_buffer] frame-buffer macros"
}

# lower left corner in um, whatever the orientation, on the manufacturing grid
set grid [[ord::get_db_tech] getManufacturingGrid]
proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation \
    [expr {$::grid * round($x * $::dbu / $::grid)}] \
    [expr {$::grid * round($y * $::dbu / $::grid)}]
  $inst setPlacementStatus FIRM
}

# edge that the signal pins face, from the placed pin shapes
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distance [dict create \
      west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    dict incr sides $nearest
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
}

proc blockage {x1 y1 x2 y2} {
  odb::dbBlockage_create $::block \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
    [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]
}

# a keep-out in front of the pin edge
proc pin_halo {inst} {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($::dbu)}]
  set y1 [expr {[$box yMin] / double($::dbu)}]
  set x2 [expr {[$box xMax] / double($::dbu)}]
  set y2 [expr {[$box yMax] / double($::dbu)}]
  set h $::macro_halo
  switch [pin_side $inst] {
    south {blockage $x1 [expr {$y1 - $h}] $x2 $y1}
    north {blockage $x1 $y2 $x2 [expr {$y2 + $h}]}
    west {blockage [expr {$x1 - $h}] $y1 $x1 $y2}
    east {blockage $x2 $y1 [expr {$x2 + $h}] $y2}
  }
}

proc expect_side {inst side} {
  if {[pin_side $inst] ne $side} {
    error "[$inst getName] faces [pin_side $inst], not $side"
  }
}

# bank rows along the east edge: the outer rows touch the north and south core edges, the middle two stand back to back
# A macro's n-well reaches its north and south edges, so the middle rows stand a gap apart and
# their n-wells never touch (the kit's n-well spacing between different nets is 1.8 um).
set bank_master [[[dict get $banks 0] getMaster] getName]
set bank_width [expr {[[[dict get $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[dict get $banks 0] getMaster] getHeight] / double($dbu)}]
set middle [expr {($core_south + $core_north) / 2.0}]
set row_south [list \
  [expr {$core_north - $bank_height}] \
  [expr {$middle + $middle_row_gap / 2.0}] \
  [expr {$middle - $middle_row_gap / 2.0 - $bank_height}] \
  $core_south]
set east_x [expr {$core_east - $bank_width}]
set west_x [expr {$east_x - $bank_gap - $bank_width}]
foreach row $bank_rows y $row_south {
  lassign $row orient side west_bank east_bank
  place_at [dict get $banks $west_bank] $west_x $y $orient
  place_at [dict get $banks $east_bank] $east_x $y $orient
  expect_side [dict get $banks $west_bank] $side
  expect_side [dict get $banks $east_bank] $side
  pin_halo [dict get $banks $west_bank]
  pin_halo [dict get $banks $east_bank]

  # the channel between the two banks of a row takes no cells
  blockage [expr {$west_x + $bank_width}] $y $east_x [expr {$y + $bank_height}]
}
set north_band [list [expr {$middle + $middle_row_gap / 2.0 + $bank_height}] [expr {$core_north - $bank_height}]]
set south_band [list [expr {$core_south + $bank_height}] [expr {$middle - $middle_row_gap / 2.0 - $bank_height}]]
# the gap between the middle rows takes no cells
blockage $west_x [expr {$middle - $middle_row_gap / 2.0}] $core_east [expr {$middle + $middle_row_gap / 2.0}]

# coefficient macro: rotated in the south-west of the west zone, below the middle rows, pins east
# toward the lanes at the west end of the south band. It leaves the west zone's whole width at
# mid-height to the nets between the bands, and channels to the west and south pads' pins.
set inst [lindex $coefficient 0]
set height [expr {[[$inst getMaster] getWidth] / double($dbu)}]
set coefficient_y [expr {$core_south + [lindex $coefficient_corner_gap 1]}]
if {$coefficient_y + $height > [lindex $row_south 2]} {
  error "the coefficient macro reaches above the middle rows' south edge"
}
place_at $inst [expr {$core_west + [lindex $coefficient_corner_gap 0]}] $coefficient_y R90
expect_side $inst east
pin_halo $inst

# the channel to the pads behind it carries their pins' wires and takes no cells
blockage $core_west $coefficient_y [expr {$core_west + [lindex $coefficient_corner_gap 0]}] [expr {$coefficient_y + $height}]

# flow-state macro: west end of the north band, halfway across it, pins south toward the sequencer
set inst [lindex $flow_state 0]
set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
place_at $inst $west_x [expr {([lindex $north_band 0] + [lindex $north_band 1] - $height) / 2.0}] R0
expect_side $inst south
pin_halo $inst

# frame buffer: east end of the south band beside the TDM pads, pins north toward playout
set inst [lindex $frame_buffer 0]
set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
place_at $inst [expr {$core_east - $width}] [expr {([lindex $south_band 0] + [lindex $south_band 1] - $height) / 2.0}] MX
expect_side $inst north
pin_halo $inst

# no rows under the macros, nor within the n-well spacing of their edges
cut_rows -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo
