set block [ord::get_db_block]

# ring sites
make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site IOLibSite \
  -corner_site IOLibCSite \
  -offset [expr {$io_bondpad_size + $io_sealring_offset}]

# signal pads by the port on their pad pin
proc signal_pad {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "pad list names $port, which is no port of $::design_name"
  }
  set pads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD}} {
      lappend pads [[$iterm getInst] getName]
    }
  }
  if {[llength $pads] != 1} {
    error "port $port reaches [llength $pads] pads"
  }
  return [lindex $pads 0]
}

# supply pads carry their edge and position in the instance name (u_pad_w12_vdd, pad_west_12 and the like)
proc pad_slot {name} {
  set lower [string tolower $name]
  if {[regexp {(?:^|[_.])(north|south|east|west|n|s|e|w)_?(\d+)} $lower -> edge index]} {
    return [list [string index $edge 0] [scan $index %d]]
  }
  return {}
}

set supply_pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in [dict values $supply_pad_masters]} {
    set slot [pad_slot [$inst getName]]
    if {$slot eq ""} {
      error "supply pad [$inst getName] has no edge and position in its name"
    }
    dict lappend supply_pads "$master [lindex $slot 0]" [list [lindex $slot 1] [$inst getName]]
  }
}

set placed_pads {}
foreach edge {north east south west} {
  set row IO_[string toupper $edge]
  set pads {}
  set supply_used {}
  foreach entry $pad_order($edge) {
    if {[dict exists $supply_pad_masters $entry]} {
      set key "[dict get $supply_pad_masters $entry] [string index $edge 0]"
      set candidates [lsort -integer -index 0 [expr {[dict exists $supply_pads $key] ? [dict get $supply_pads $key] : {}}]]
      set taken [expr {[dict exists $supply_used $key] ? [dict get $supply_used $key] : 0}]
      if {$taken >= [llength $candidates]} {
        error "$edge edge needs another [dict get $supply_pad_masters $entry] pad"
      }
      lappend pads [lindex $candidates $taken 1]
      dict set supply_used $key [expr {$taken + 1}]
    } else {
      lappend pads [signal_pad $entry]
    }
  }
  dict for {key count} $supply_used {
    if {$count != [llength [dict get $supply_pads $key]]} {
      error "$edge edge holds $count of the [llength [dict get $supply_pads $key]] pads named for it ($key)"
    }
  }

  # rows run west to east and south to north, the lists from the west or north end
  if {$edge in {east west}} {
    set pads [lreverse $pads]
  }
  place_pads -row $row {*}$pads
  lappend placed_pads {*}$pads
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD}
      && [$inst getName] ni $placed_pads} {
    error "pad [$inst getName] is in no edge's list"
  }
}

# corners, fillers and bond pads
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_filler_cells
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 $placed_pads -offset [list 5.0 [expr {-1.0 * $io_bondpad_size}]]
remove_io_rows

# ring supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# connect_by_abutment puts the ring pins on nets of its own; they join the chip's supplies, so that
# the core ring can reach the supply pads
global_connect -force

# The bond pads of the supply pads stay on those ring nets (place_bondpad joins each bond pad to
# its pad pin's net), so every pin left on a ring net moves to the supply that the ring carries.
set ring_supplies {vdd_RING VDD vss_RING VSS iovdd_RING IOVDD iovss_RING IOVSS}
foreach net [$block getNets] {
  if {![string match *_RING [$net getName]]} {
    continue
  }
  set supply ""
  dict for {suffix target} $ring_supplies {
    if {[string match *.$suffix [$net getName]] || [$net getName] eq $suffix} {
      set supply [$block findNet $target]
    }
  }
  if {$supply eq "" || $supply eq "NULL"} {
    error "ring net [$net getName] carries no known supply"
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $supply
  }
  odb::dbNet_destroy $net
}
