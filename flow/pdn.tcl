# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring fed by the supply pads, TopMetal1 north-south and TopMetal2 east-west over the whole core
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $core_ring_width -spacings $core_ring_spacing -core_offsets $core_ring_offset \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# bank rows: Metal5 stripes across the Metal4 supply pins, up to the TopMetal1 straps
define_pdn_grid -name bank_rows -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -orient {R0 MX} -grid_over_boundary
add_pdn_stripe -grid bank_rows -layer Metal5 -width $sram_stripe_width -pitch $sram_stripe_pitch -offset [expr {$sram_stripe_pitch / 2.0}]
add_pdn_connect -grid bank_rows -layers {Metal4 Metal5}
add_pdn_connect -grid bank_rows -layers {Metal5 TopMetal1}

# flow-state macro and frame buffer, each with a grid of its own
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  define_pdn_grid -name $master -macro -cells $master -grid_over_boundary
  add_pdn_stripe -grid $master -layer Metal5 -width $sram_stripe_width -pitch $sram_stripe_pitch -offset [expr {$sram_stripe_pitch / 2.0}]
  add_pdn_connect -grid $master -layers {Metal4 Metal5}
  add_pdn_connect -grid $master -layers {Metal5 TopMetal1}
}

# rotated coefficient macro: its Metal4 pins run east-west, so TopMetal1 stacks cross them
define_pdn_grid -name coefficients -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -orient {R90 R270 MXR90 MYR90} -grid_over_boundary
add_pdn_stripe -grid coefficients -layer TopMetal1 -width $sram_stripe_width -pitch $sram_stripe_pitch -offset [expr {$sram_stripe_pitch / 2.0}]
add_pdn_connect -grid coefficients -layers {Metal4 TopMetal1}
add_pdn_connect -grid coefficients -layers {TopMetal1 TopMetal2}

pdngen

# supply pads to the core ring
# -connect_to_pads joins the ring to the pad ring's vdd and vss buses only through the other I/O
# cells, and never to a supply pad's own core-side pin, which lies 2 um (VSS, TopMetal1) or 23.5 um
# (VDD, TopMetal2) inside the pad's edge. Each supply pad therefore gets straps across its width to
# the ring segment in front of it. VDD stays on TopMetal2. VSS runs on TopMetal1 under the outer VDD
# ring to the north and south, and on TopMetal2 over it to the east and west.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

proc pad_edge {box} {
  set core $::core
  if {[$box yMax] <= [$core yMin]} { return south }
  if {[$box yMin] >= [$core yMax]} { return north }
  if {[$box xMax] <= [$core xMin]} { return west }
  if {[$box xMin] >= [$core xMax]} { return east }
  error "pad at ([$box xMin], [$box yMin]) lies over the core"
}

# boxes as {x0 y0 x1 y1}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set box [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
  lassign $box x0 y0 x1 y1
  return [expr {$x0 < $x1 && $y0 < $y1 ? $box : {}}]
}

# shapes of a net on one layer: wires, and vias that have metal on it
proc net_shapes {net layer} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {$layer ni [list [$via getBottomLayer] [$via getTopLayer]]} {
          continue
        }
      } elseif {[$box getTechLayer] ne $layer} {
        continue
      }
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# TopVia2 cuts of the net's vias that pdngen drew (where its straps meet the ring)
proc topvia2_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getName] eq "TopVia2"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          break
        }
      }
    }
  }
  return $boxes
}

# parts of an interval {a b} that stay clear of the intervals in a list
proc interval_minus {span cuts} {
  set spans [list $span]
  foreach cut $cuts {
    lassign $cut c0 c1
    set kept {}
    foreach piece $spans {
      lassign $piece a b
      if {$c1 <= $a || $c0 >= $b} {
        lappend kept $piece
        continue
      }
      if {$c0 > $a} {
        lappend kept [list $a $c0]
      }
      if {$c1 < $b} {
        lappend kept [list $c1 $b]
      }
    }
    set spans $kept
  }
  return $spans
}

# TopVia2 arrays over a box, left out along the ring wherever pdngen's own vias of the net lie
# (their arrays and ours would overlap or stand closer than the kit's 1.06 um cut spacing)
proc via_arrays {swire net box along_x} {
  lassign $box x0 y0 x1 y1
  set clearance [expr {round(1.06 * $::dbu)}]
  set cuts {}
  foreach via [topvia2_boxes $net] {
    if {[overlap $via [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]] eq ""} {
      continue
    }
    lassign $via vx0 vy0 vx1 vy1
    lappend cuts [expr {$along_x ? [list [expr {$vx0 - $clearance}] [expr {$vx1 + $clearance}]] : [list [expr {$vy0 - $clearance}] [expr {$vy1 + $clearance}]]}]
  }
  set minimum [expr {round(1.9 * $::dbu)}]
  set arrays 0
  foreach span [interval_minus [expr {$along_x ? [list $x0 $x1] : [list $y0 $y1]}] $cuts] {
    lassign $span a b
    if {$b - $a < $minimum} {
      continue
    }
    via_array $swire [expr {$along_x ? [list $a $y0 $b $y1] : [list $x0 $a $x1 $b]}]
    incr arrays
  }
  if {$arrays == 0} {
    error "no room for TopVia2 cuts in ($x0, $y0) - ($x1, $y1) beside the net's own vias"
  }
}

# fingers across a strap's width {a b}: at most $pad_strap_finger wide, $pad_strap_slit apart, and
# no slit over a shape of the net on that layer (a core strap that ends on the ring), which then
# lies inside a finger
# The kit wants a slit in TopMetal1 and TopMetal2 wider than 30 um, and 5 um between wide
# TopMetal2 shapes.
proc fingers {span keep_out} {
  lassign $span a b
  set finger [expr {round($::pad_strap_finger * $::dbu)}]
  set slit [expr {round($::pad_strap_slit * $::dbu)}]
  set count [expr {int(ceil(double($b - $a + $slit) / ($finger + $slit)))}]
  set width [expr {($b - $a - ($count - 1) * $slit) / double($count)}]
  set edges [list $a]
  for {set i 1} {$i < $count} {incr i} {
    set s0 [on_grid [expr {$a + $i * $width + ($i - 1) * $slit}]]
    # move the slit off any shape of the net, to whichever side is nearer
    foreach zone $keep_out {
      lassign $zone z0 z1
      if {$s0 + $slit > $z0 && $s0 < $z1} {
        set s0 [expr {$z1 - $s0 < $s0 + $slit - $z0 ? $z1 : $z0 - $slit}]
      }
    }
    lappend edges $s0 [expr {$s0 + $slit}]
  }
  lappend edges $b
  set pieces {}
  foreach {f0 f1} $edges {
    if {$f1 - $f0 < 3 * $::dbu || $f1 - $f0 > 29 * $::dbu} {
      error "strap finger [expr {($f1 - $f0) / double($::dbu)}] um wide in ([expr {$a / double($::dbu)}], [expr {$b / double($::dbu)}])"
    }
    lappend pieces [list $f0 $f1]
  }
  return $pieces
}

# the nearest point of the manufacturing grid, in database units
proc on_grid {value} {
  set step [[ord::get_db_tech] getManufacturingGrid]
  expr {$step * round(double($value) / $step)}
}

# TopVia2 array filling a box, cuts of 0.9 um at a 1.96 um pitch, 0.5 um inside both metals
# The array is centred on the manufacturing grid, and its cuts and enclosures stay on it.
proc via_array {swire box} {
  set step [[ord::get_db_tech] getManufacturingGrid]
  lassign $box x0 y0 x1 y1
  set x0 [expr {$step * int(ceil(double($x0) / $step))}]
  set y0 [expr {$step * int(ceil(double($y0) / $step))}]
  set x1 [expr {$step * int(floor(double($x1) / $step))}]
  set y1 [expr {$step * int(floor(double($y1) / $step))}]
  set size [expr {round(0.9 * $::dbu)}]
  set pitch [expr {round(1.96 * $::dbu)}]
  set enclosure [expr {round(0.5 * $::dbu)}]
  set columns [expr {($x1 - $x0 - 2 * $enclosure - $size) / $pitch + 1}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure - $size) / $pitch + 1}]
  if {$columns < 1 || $rows < 1} {
    error "no TopVia2 cut fits in ($x0, $y0) - ($x1, $y1)"
  }
  set width [expr {$columns * $size + ($columns - 1) * ($pitch - $size)}]
  set height [expr {$rows * $size + ($rows - 1) * ($pitch - $size)}]
  set x_enclosure [expr {($x1 - $x0 - $width) / (2 * $step) * $step}]
  set y_enclosure [expr {($y1 - $y0 - $height) / (2 * $step) * $step}]
  set name pad_via_[expr {$x1 - $x0}]_[expr {$y1 - $y0}]_${rows}_$columns
  set via [$::block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $::block $name]
    $via setViaGenerateRule [$::tech findViaGenerateRule viagen67]
    set params [odb::dbViaParams]
    $params setBottomLayer [$::tech findLayer TopMetal1]
    $params setCutLayer [$::tech findLayer TopVia2]
    $params setTopLayer [$::tech findLayer TopMetal2]
    $params setXCutSize $size
    $params setYCutSize $size
    $params setXCutSpacing [expr {$pitch - $size}]
    $params setYCutSpacing [expr {$pitch - $size}]
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $params setXBottomEnclosure $x_enclosure
    $params setYBottomEnclosure $y_enclosure
    $params setXTopEnclosure $x_enclosure
    $params setYTopEnclosure $y_enclosure
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {$x0 + $x_enclosure + $width / 2}] [expr {$y0 + $y_enclosure + $height / 2}] STRIPE
}

set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set ring_width [expr {round($core_ring_width * $dbu)}]
set pad_keepout [expr {round(5.0 * $dbu)}]
set joined_pads 0
set fingers_drawn 0
foreach inst [$block getInsts] {
  set net_name [lindex [dict filter $supply_pad_masters value [[$inst getMaster] getName]] 0]
  if {$net_name ni {VDD VSS}} {
    continue
  }
  set net [$block findNet $net_name]
  set pad_box [$inst getBBox]
  set edge [pad_edge $pad_box]
  set vertical [expr {$edge in {north south}}]

  # the ring segment along this edge: TopMetal2 to the north and south, TopMetal1 to the east and west
  set ring_layer [expr {$vertical ? $top_metal2 : $top_metal1}]
  set ring {}
  foreach shape [net_shapes $net $ring_layer] {
    lassign $shape x0 y0 x1 y1
    if {min($x1 - $x0, $y1 - $y0) != $ring_width || max($x1 - $x0, $y1 - $y0) < 1000 * $dbu} {
      continue
    }
    if {($edge eq "south" && $y1 <= [$core yMin]) || ($edge eq "north" && $y0 >= [$core yMax])
        || ($edge eq "west" && $x1 <= [$core xMin]) || ($edge eq "east" && $x0 >= [$core xMax])} {
      set ring $shape
    }
  }
  if {$ring eq ""} {
    error "no $net_name ring segment on the $edge edge for [$inst getName]"
  }

  # the pad's core-side pin: VDD on TopMetal2, VSS on TopMetal1, whichever shape lies nearest the core
  set pin_layer [expr {$net_name eq "VDD" ? $top_metal2 : $top_metal1}]
  set pin {}
  set best ""
  foreach geometry [[$inst findITerm [string tolower $net_name]] getGeometries] {
    lassign $geometry layer box
    if {$layer ne $pin_layer} {
      continue
    }
    set gap [expr {$vertical ? abs(([$box yMin] + [$box yMax]) / 2 - ([$core yMin] + [$core yMax]) / 2)
                             : abs(([$box xMin] + [$box xMax]) / 2 - ([$core xMin] + [$core xMax]) / 2)}]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$pin eq ""} {
    error "[$inst getName] has no [string tolower $net_name] pin on [$pin_layer getName]"
  }

  # strap from the pin to the far side of the ring segment, across the pin within the pad
  set strap_layer [expr {$net_name eq "VDD" || $vertical ? $pin_layer : $top_metal2}]
  lassign $pin px0 py0 px1 py1
  lassign $ring rx0 ry0 rx1 ry1
  if {$vertical} {
    set strap [list [expr {max($px0, [$pad_box xMin] + $pad_keepout)}] [expr {min($py0, $ry0)}] \
                    [expr {min($px1, [$pad_box xMax] - $pad_keepout)}] [expr {max($py1, $ry1)}]]
  } else {
    set strap [list [expr {min($px0, $rx0)}] [expr {max($py0, [$pad_box yMin] + $pad_keepout)}] \
                    [expr {max($px1, $rx1)}] [expr {min($py1, [$pad_box yMax] - $pad_keepout)}]]
  }

  # pieces between the other rail's shapes on the strap layer, 2.5 um clear of them at the sides
  set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
  set clearance [expr {round(2.5 * $dbu)}]
  lassign $strap sx0 sy0 sx1 sy1
  set spans [list [expr {$vertical ? [list $sx0 $sx1] : [list $sy0 $sy1]}]]
  foreach shape [net_shapes $other $strap_layer] {
    lassign $shape ox0 oy0 ox1 oy1
    if {$vertical} {
      set ox0 [expr {$ox0 - $clearance}]
      set ox1 [expr {$ox1 + $clearance}]
    } else {
      set oy0 [expr {$oy0 - $clearance}]
      set oy1 [expr {$oy1 + $clearance}]
    }
    if {[overlap [list $ox0 $oy0 $ox1 $oy1] $strap] eq ""} {
      continue
    }
    set cut0 [expr {$vertical ? $ox0 : $oy0}]
    set cut1 [expr {$vertical ? $ox1 : $oy1}]
    set kept {}
    foreach span $spans {
      lassign $span a b
      if {$cut0 > $a} {
        lappend kept [list $a [expr {min($b, $cut0)}]]
      }
      if {$cut1 < $b} {
        lappend kept [list [expr {max($a, $cut1)}] $b]
      }
    }
    set spans {}
    foreach span $kept {
      if {[lindex $span 1] - [lindex $span 0] >= 5 * $dbu} {
        lappend spans $span
      }
    }
  }
  if {$spans eq ""} {
    error "no room for a $net_name strap from [$inst getName] to the ring"
  }

  # the net's own shapes on the strap layer across the strap, which no slit may cut
  set spacing [expr {round(($strap_layer eq $top_metal1 ? 1.64 : 2.0) * $dbu)}]
  set keep_out {}
  foreach shape [net_shapes $net $strap_layer] {
    if {[overlap $shape $strap] eq ""} {
      continue
    }
    lassign $shape nx0 ny0 nx1 ny1
    # the ring itself runs across the whole strap
    if {$vertical ? $nx0 <= $sx0 && $nx1 >= $sx1 : $ny0 <= $sy0 && $ny1 >= $sy1} {
      continue
    }
    lappend keep_out [expr {$vertical ? [list [expr {$nx0 - $spacing}] [expr {$nx1 + $spacing}]] : [list [expr {$ny0 - $spacing}] [expr {$ny1 + $spacing}]]}]
  }

  set swire [odb::dbSWire_create $net ROUTED]
  foreach span $spans {
    foreach finger [fingers $span $keep_out] {
      lassign $finger a b
      set piece [expr {$vertical ? [list $a $sy0 $b $sy1] : [list $sx0 $a $sx1 $b]}]
      odb::dbSBox_create $swire $strap_layer {*}$piece STRIPE
      if {$ring_layer ne $strap_layer} {
        via_arrays $swire $net [overlap $piece $ring] $vertical
      }
      if {$pin_layer ne $strap_layer} {
        set landing [overlap $piece $pin]
        odb::dbSBox_create $swire $pin_layer {*}$landing STRIPE
        via_arrays $swire $net $landing $vertical
      }
      incr fingers_drawn
    }
  }
  incr joined_pads
}
puts "supply pads joined to the core ring: $joined_pads, by $fingers_drawn strap fingers"
