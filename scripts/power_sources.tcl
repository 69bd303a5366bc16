# prints power.sources for signoff/teal_arx.toml: one point a core supply pad, on the core ring in front
# of it, and one an I/O supply pad, on its bond pad
source flow/settings.tcl
read_db [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/place/$design_name.odb"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

foreach {net master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  set points {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [dict create west $x east [expr {[$die xMax] - $x}] south $y north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]

    # the ring segment along this edge that passes in front of the pad
    set best ""
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {$edge in {north south} && $layer eq "TopMetal2" && [$wire xMin] <= $x && [$wire xMax] >= $x && [$wire getDX] > 1000 * $dbu} {
          set gap [expr {abs(([$wire yMin] + [$wire yMax]) / 2 - $y)}]
        } elseif {$edge in {east west} && $layer eq "TopMetal1" && [$wire yMin] <= $y && [$wire yMax] >= $y && [$wire getDY] > 1000 * $dbu} {
          set gap [expr {abs(([$wire xMin] + [$wire xMax]) / 2 - $x)}]
        } else {
          continue
        }
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap $layer $wire]
        }
      }
    }
    lassign $best gap layer wire
    if {$edge in {north south}} {
      set point [list $layer [expr {$x / double($dbu)}] [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]]
    } else {
      set point [list $layer [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] [expr {$y / double($dbu)}]]
    }
    lappend points [format {["%s", %.2f, %.2f]} {*}$point]
  }
  puts "$net = \[[join $points {, }]\]"
}

# the I/O supplies have no grid of their own, so each point is the centre of a bond pad on the net
foreach net {IOVDD IOVSS} {
  set points {}
  foreach iterm [[$block findNet $net] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "COVER"} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {[$layer getName] eq "TopMetal2"} {
        lappend points [list [$box xCenter] [$box yCenter]]
      }
    }
  }
  if {$points eq ""} {
    error "no bond pad on $net"
  }
  set points [lmap point [lsort -integer -index 1 [lsort -integer -index 0 $points]] {
    format {["TopMetal2", %.2f, %.2f]} [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]
  }]
  puts "$net = \[[join $points {, }]\]"
}
