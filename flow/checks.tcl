# stops the flow on a constraint that matches nothing
proc read_constraints {file} {
  tee -quiet -variable messages "read_sdc $file"
  set unmatched {}
  foreach line [split $messages "\n"] {
    if {[regexp {not found|no valid objects|matched no|STA-03[4-9][0-9]} $line]} {
      lappend unmatched $line
    }
  }
  if {[llength $unmatched]} {
    puts [join $unmatched "\n"]
    error "$file: [llength $unmatched] constraints match nothing"
  }
}

# stops the flow on an endpoint without a timing check and on an unclocked register; before the chains are
# stitched their scan pins are left out
proc check_constrained {{stitched 1}} {
  tee -quiet -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
  set findings {}
  foreach line [split $messages "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name] || (!$stitched && [regexp {/(SCD|SCE)$} $name])} {
      continue
    }
    lappend findings $name
  }
  if {[llength $findings]} {
    puts $messages
    error "constraints leave [llength $findings] endpoints or registers untimed"
  }
}

# stops the flow on a supply pin off its net and on a grid with open pieces
proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals
  }
}

# stops the flow on a macro outside the core, off the grid, overlapping another or not fixed
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other x1 y1 x2 y2} $boxes {
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# the core-side net of a port's pad
proc pad_net {port pin} {
  set bterm [$::block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] getType] in {PAD_INPUT PAD_OUTPUT}} {
      return [$pad findITerm $pin]
    }
  }
  error "port $port has no pad"
}

# the clock tree above a flop (the clock mux or pad at its root) and whether its edge is inverted
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$source findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$source findITerm A] getNet]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      set net [[$source findITerm CLK] getNet]
    } else {
      return [list [$source getName] $inverted]
    }
  }
  error "[$inst getName]: clock pin without a source"
}

# a reset pin that a tie cell holds off counts as none
proc has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  set driver [[$pin getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# Global-route adjustments: Metal2 gives up most of its tracks to pin access, the layers above
# less. (Adjustments by region, for the strips that take no cells, were tried: this OpenROAD
# then counted Metal2 and Metal4 at three times their tracks, and the overflow tripled.)
proc routing_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

# Legalization after a repair. A repair buffer put deep inside a blocked area can have no legal
# site within the default search (DPL-0036 on one long-wire buffer at global route), so such a
# failure is logged and legalization runs again with a search of 1 mm each way.
proc legalize {} {
  if {[catch {detailed_placement} message]} {
    puts "legalize: $message, again with a wider search"
    detailed_placement -max_displacement {1000 1000}
  }
}
