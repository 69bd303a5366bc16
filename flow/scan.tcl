set block [ord::get_db_block]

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

# the clock pin sees the falling edge when an inverter drives it
proc falling_edge {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]}]
}

set scan_enable [[pad_net scan_en p2c] getNet]

set rising {}
set falling {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  [$inst findITerm SCE] connect $scan_enable
  set location [$inst getLocation]
  set entry [list $inst [lindex $location 0] [lindex $location 1]]
  if {[falling_edge $inst]} {
    lappend falling $entry
  } else {
    lappend rising $entry
  }
}

# chains by location: columns of equal count, each walked up and down
proc serpentine {entries columns} {
  set sorted [lsort -integer -index 1 $entries]
  set size [expr {int(ceil([llength $sorted] / double($columns)))}]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lsort -integer -index 2 [lrange $sorted [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]]
    if {$column % 2} {
      set part [lreverse $part]
    }
    lappend ordered {*}$part
  }
  return $ordered
}

# falling-edge flops lead each chain, so that a rising-edge flop never feeds one in the same shift cycle
set total [expr {[llength $rising] + [llength $falling]}]
set rising [serpentine $rising [expr {4 * $scan_chains}]]
set falling [serpentine $falling $scan_chains]
set chains {}
set rising_taken 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  set lead [lrange $falling \
    [expr {$chain * [llength $falling] / $scan_chains}] \
    [expr {($chain + 1) * [llength $falling] / $scan_chains - 1}]]
  set rest [expr {$length - [llength $lead]}]
  set members [concat $lead [lrange $rising $rising_taken [expr {$rising_taken + $rest - 1}]]]
  incr rising_taken $rest

  # no chain ends on a synchronizer's first stage
  set last [expr {[llength $members] - 1}]
  while {[regexp $sync_first_stage_pattern [string map {\\ ""} [[lindex $members $last 0] getName]]]} {
    incr last -1
  }
  if {$last != [llength $members] - 1} {
    set members [concat [lrange $members 0 $last-1] [lrange $members $last+1 end] [list [lindex $members $last]]]
  }
  lappend chains $members
}

# stitch from scan_in[i] to scan_out[i]
set record [open $build_dir/place/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [[pad_net scan_in\[$chain\] p2c] getNet]
  foreach entry [lindex $chains $chain] {
    set inst [lindex $entry 0]
    [$inst findITerm SCD] connect $previous
    puts $record "$chain [$inst getName]"
    set previous [[$inst findITerm Q] getNet]
  }
  set output [pad_net scan_out\[$chain\] c2p]
  $output disconnect
  $output connect $previous
}
close $record

# ties left without loads by the scan outputs
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] == 1)} {
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "scan: [llength $chains] chains, [llength $falling] falling-edge and [llength $rising] rising-edge flops"
