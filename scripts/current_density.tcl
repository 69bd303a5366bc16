source flow/settings.tcl
set out $::env(CHECK_OUT)
file mkdir $out
set power_corner typ_1p20V_25C

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc microns {value} {
  return [format %.4f [expr {$value / double($::dbu)}]]
}

if {$::env(CHECK_STEP) eq "power"} {
  foreach lib $corner_libs($power_corner) {
    read_liberty $lib
  }
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  read_sdc constraints/func.sdc
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement

  # a stated default activity at the inputs where the workload's own figures are not at hand;
  # OpenSTA carries it through the logic
  set activity $::env(CHECK_ACTIVITY)
  set_power_activity -input -activity $activity -duty 0.5 -clock clk_core
  set table [open $out/estimate_instances.tsv w]
  puts $table "instance\tcell\ttotal_w"
  set total 0.0
  foreach inst [$block getInsts] {
    if {[string match PAD* [[$inst getMaster] getType]]} {
      continue
    }
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} {
      continue
    }
    # a tie cell's constant output reads as infinite switching power, so only finite parts count
    set watts 0.0
    foreach part [lrange [sta::instance_power $sta_inst [sta::cmd_scene]] 0 2] {
      if {[string is double -strict $part] && [string tolower $part] ni {inf -inf nan -nan} && $part < 1.0} {
        set watts [expr {$watts + $part}]
      }
    }
    puts $table "[$inst getName]\t[[$inst getMaster] getName]\t$watts"
    set total [expr {$total + $watts}]
  }
  close $table
  puts "power: [format %.2f [expr {$total * 1e3}]] mW at activity $activity, pads left out"

  # clock trunks: the net from each clock pad to the first buffer level, with its switched capacitance
  set trunks [open $out/clock_trunks.tsv w]
  puts $trunks "clock\tport\tnet\tperiod_ns\tpin_f\twire_f\tkind\tlayer\twidth_um\tlength_um\tcuts"
  foreach {clock port} {clk_core core_clk clk_pkt pkt_clk clk_spi spi_sclk} {
    set pad ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "PAD_INPUT"} {
        set pad [$iterm getInst]
      }
    }
    if {$pad eq ""} {
      fail "clock port $port has no pad"
    }
    set net [[$pad findITerm p2c] getNet]
    set sta_net [sta::find_net [$net getName]]
    set pin_cap [$sta_net pin_capacitance [sta::cmd_scene] max]
    set wire_cap [$sta_net wire_capacitance [sta::cmd_scene] max]
    set period [get_property [get_clocks $clock] period]
    set prefix "$clock\t$port\t[$net getName]\t$period\t$pin_cap\t$wire_cap"

    # routed shapes of the trunk; an unrouted trunk is recorded with its rule width
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      set rule [$net getNonDefaultRule]
      foreach layer {Metal3 Metal4 Metal5} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        set width [$tech_layer getWidth]
        if {$rule ne "NULL" && [$rule getLayerRule $tech_layer] ne "NULL"} {
          set width [[$rule getLayerRule $tech_layer] getWidth]
        }
        puts $trunks "$prefix\tunrouted\t$layer\t[microns $width]\t0\t0"
      }
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getVia]
          }
          set cuts 0
          foreach cut [$via getBoxes] {
            if {[[$cut getTechLayer] getType] eq "CUT"} {
              set cut_layer [[$cut getTechLayer] getName]
              incr cuts
            }
          }
          puts $trunks "$prefix\tvia\t$cut_layer\t0\t0\t$cuts"
        } else {
          set width [expr {min([$box getDX], [$box getDY])}]
          set length [expr {max([$box getDX], [$box getDY])}]
          puts $trunks "$prefix\twire\t[[$box getTechLayer] getName]\t[microns $width]\t[microns $length]\t0"
        }
      }
    }
  }
  close $trunks
  exit 0
}

# grid step: no Liberty is read, so each instance draws exactly the power given here
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# sign-off writes instance names without their escapes
foreach inst [$block getInsts] {
  set plain([string map {\\ {}} [$inst getName]]) $inst
}

set power_file $::env(CHECK_POWER)
set stream [open $power_file]
set header [split [gets $stream] \t]
set name_column [lsearch $header instance]
set power_column [lsearch $header total_w]
if {$name_column < 0 || $power_column < 0} {
  fail "$power_file has no instance and total_w columns"
}
set part_columns [lmap part {internal_w switching_w leakage_w} {lsearch $header $part}]
set given 0
set total 0.0
set drawn {}
set partial 0
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields $name_column]
  set watts [lindex $fields $power_column]
  if {![string is double -strict $watts]} {
    fail "$power_file: unparsed line '$line'"
  }

  # a tie cell's constant output reads as infinite switching power, so only its finite parts count
  if {[string tolower $watts] in {inf -inf nan -nan} || $watts > 1.0} {
    set watts 0.0
    foreach column $part_columns {
      set part [lindex $fields $column]
      if {$column >= 0 && [string is double -strict $part] && [string tolower $part] ni {inf -inf nan -nan} && $part < 1.0} {
        set watts [expr {$watts + $part}]
      }
    }
    incr partial
  }
  set key [string map {\\ {}} $name]
  if {![info exists plain($key)]} {
    fail "$power_file names $name, which the database lacks"
  }
  set inst $plain($key)
  if {[string match PAD* [[$inst getMaster] getType]]} {
    continue
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  lappend drawn [list $inst $watts]
  incr given
  set total [expr {$total + $watts}]
}
close $stream
if {$partial} {
  puts "grid: $partial instances with a power that is not finite, counted by their finite parts"
}
puts "grid: [format %.2f [expr {$total * 1e3}]] mW on $given instances from $power_file"

set voltage $::env(CHECK_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $voltage
set_pdnsim_net_voltage -net VSS -voltage 0

# feed points of each rail, as the sign-off configuration gives them, and the supply pads
set config [open signoff/teal_arx.toml]
set sources {}
while {[gets $config line] >= 0} {
  if {[regexp {^(VDD|VSS) = \[(.*)\]$} $line -> net points]} {
    dict set sources $net [regexp -all -inline {\[\"(\w+)\", ([0-9.]+), ([0-9.]+)\]} $points]
  }
}
close $config
set shapes [open $out/grid_shapes.tsv w]
puts $shapes "net\tkind\tname\tlayer\tx0\ty0\tx1\ty1\tcuts"
foreach net {VDD VSS} {
  if {![dict exists $sources $net]} {
    fail "signoff/teal_arx.toml gives no power.sources for $net"
  }
  set file $out/$net.vsrc
  set vsrc [open $file w]
  foreach {match layer x y} [dict get $sources $net] {
    puts $vsrc "$x, $y, $core_ring_width, [expr {$net eq "VDD" ? $voltage : 0}]"
    puts $shapes "$net\tsource\t-\t$layer\t$x\t$y\t$x\t$y\t0"
  }
  close $vsrc

  # an instance that draws power but whose supply pin is on no rail would draw nothing in the analysis;
  # the bond pads draw none and have no supply pin
  set unpowered [open $out/$net.unpowered.tsv w]
  puts $unpowered "instance\ttotal_w"
  foreach entry $drawn {
    lassign $entry inst watts
    set joined 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net} {
        set joined 1
      }
    }
    if {!$joined && $watts > 0} {
      puts $unpowered "[$inst getName]\t$watts"
    }
  }
  close $unpowered

  analyze_power_grid -net $net -vsrc $file -enable_em -em_outfile $out/$net.current.csv -voltage_file $out/$net.voltage.csv

  # wires and vias of the rail, and the supply pins of its pads
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set cut_layer ""
        set cuts 0
        foreach cut [$via getBoxes] {
          if {[[$cut getTechLayer] getType] eq "CUT"} {
            set cut_layer [[$cut getTechLayer] getName]
            incr cuts
          }
        }
        puts $shapes "$net\tvia\t[$via getName]\t$cut_layer\t[microns [$box xMin]]\t[microns [$box yMin]]\t[microns [$box xMax]]\t[microns [$box yMax]]\t$cuts"
      } else {
        puts $shapes "$net\twire\t[$box getWireShapeType]\t[[$box getTechLayer] getName]\t[microns [$box xMin]]\t[microns [$box yMin]]\t[microns [$box xMax]]\t[microns [$box yMax]]\t0"
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [dict get $supply_pad_masters $net]} {
      continue
    }
    set iterm [$inst findITerm [string tolower $net]]
    set pin_net [expr {[$iterm getNet] eq "NULL" ? "none" : [[$iterm getNet] getName]}]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      puts $shapes "$net\tpad\t[$inst getName]:$pin_net\t[$layer getName]\t[microns [$box xMin]]\t[microns [$box yMin]]\t[microns [$box xMax]]\t[microns [$box yMax]]\t0"
    }
  }
}
close $shapes

# current limits of the technology LEF, mA per um of width or per cut
set limits [open $out/lef_limits.tsv w]
puts $limits "layer\ttype\tlimit_ma\tarea_pf_um2\tedge_pf_um"
set lef [open $tech_lef]
set layer ""
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER (\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*CAPACITANCE\s+CPERSQDIST\s+([0-9.Ee+-]+)} $line -> value]} {
    set area($layer) $value
  } elseif {[regexp {^\s*EDGECAPACITANCE\s+([0-9.Ee+-]+)} $line -> value]} {
    set edge($layer) $value
  } elseif {[regexp {^\s*DCCURRENTDENSITY AVERAGE ([0-9.]+)} $line -> value]} {
    set area_cap [expr {[info exists area($layer)] ? $area($layer) : 0}]
    set edge_cap [expr {[info exists edge($layer)] ? $edge($layer) : 0}]
    puts $limits "$layer\t[[$tech findLayer $layer] getType]\t$value\t$area_cap\t$edge_cap"
  } elseif {[regexp {DCCURRENTDENSITY} $line]} {
    fail "unparsed current limit in $tech_lef: $line"
  }
}
close $lef
close $limits
