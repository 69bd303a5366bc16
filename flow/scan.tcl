set block [ord::get_db_block]

set scan_enable [[pad_net scan_en p2c] getNet]

# flops by clock tree; the core clock's own tree is the pad's
set core_tree [[lindex [[pad_net core_clk p2c] getInst] 0] getName]
set rising {}
set other_trees {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  [$inst findITerm SCE] connect $scan_enable
  set location [$inst getLocation]
  set entry [list $inst [lindex $location 0] [lindex $location 1]]
  lassign [clock_source $inst] tree inverted
  if {$tree eq $core_tree && !$inverted} {
    lappend rising $entry
  } else {
    dict lappend other_trees $tree [list $inverted {*}$entry]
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

# Each chain starts with the flops of one other clock tree, falling-edge ones first, and goes on
# into the core clock's tree. A falling-edge flop hands over to a rising-edge one half a cycle
# later, but a rising-edge flop of another tree needs a lockup latch before the core tree.
if {[dict size $other_trees] > $scan_chains} {
  error "[dict size $other_trees] clock trees besides the core clock's for $scan_chains chains"
}
set leads {}
set lockups {}
dict for {tree entries} $other_trees {
  set falling [lmap entry [lsearch -all -inline -index 0 $entries 1] {lrange $entry 1 end}]
  set risen [lmap entry [lsearch -all -inline -index 0 $entries 0] {lrange $entry 1 end}]
  set lead [concat [serpentine $falling 1] [serpentine $risen 1]]

  # the lead's last flop feeds the next tree, so it is never a synchronizer's first stage
  set last [expr {[llength $lead] - 1}]
  while {$last > 0 && [regexp $sync_first_stage_pattern [string map {\\ ""} [[lindex $lead $last 0] getName]]]} {
    incr last -1
  }
  if {$last > 0} {
    set lead [concat [lrange $lead 0 $last-1] [lrange $lead $last+1 end] [list [lindex $lead $last]]]
  }
  lappend leads $lead
  lappend lockups [expr {[llength $risen] > 0}]
}
set total [expr {[llength $rising] + [tcl::mathop::+ 0 {*}[lmap lead $leads {llength $lead}]]}]
# The core tree's flops are walked south of the middle bank rows first and north of them after,
# so that the chains cross the rows once between the halves and not once in every column.
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set south_half {}
set north_half {}
foreach entry $rising {
  if {[lindex $entry 2] < $middle} {
    lappend south_half $entry
  } else {
    lappend north_half $entry
  }
}
set rising [concat \
  [serpentine $south_half [expr {2 * $scan_chains}]] \
  [serpentine $north_half [expr {2 * $scan_chains}]]]
set chains {}
set chain_lockups {}
set rising_taken 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  set lead [lindex $leads $chain]
  lappend chain_lockups [expr {[llength $lead] && [lindex $lockups $chain]}]
  set rest [expr {$length - [llength $lead]}]
  set members [concat $lead [lrange $rising $rising_taken [expr {$rising_taken + $rest - 1}]]]
  incr rising_taken $rest

  # A chain ends on a flop with a reset, so that scan_out is known after reset, and never on a
  # synchronizer's first stage.
  set last [expr {[llength $members] - 1}]
  while {[regexp $sync_first_stage_pattern [string map {\\ ""} [[lindex $members $last 0] getName]]]
      || ![has_reset [lindex $members $last 0]]} {
    incr last -1
  }
  if {$last != [llength $members] - 1} {
    set members [concat [lrange $members 0 $last-1] [lrange $members $last+1 end] [list [lindex $members $last]]]
  }
  lappend chains [list [llength $lead] $members]
}

# lockup latch: transparent while the clock of the tree it leaves is low, reset held off
set latch_master [[ord::get_db] findMaster $lockup_latch]
set tie_master [[ord::get_db] findMaster [lindex $tie_high 0]]
proc lockup {from to index} {
  set latch [odb::dbInst_create $::block $::latch_master scan_lockup_$index]
  set tie [odb::dbInst_create $::block $::tie_master scan_lockup_tie_$index]
  # beside the last flop of the tree it leaves, so that its clock pin is one more leaf of that tree
  # (placed beside the next chain's flop, it hung 1.1 mm from its clock buffer in run signoff_second)
  lassign [$from getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set high [odb::dbNet_create $::block scan_lockup_high_$index]
  [$tie findITerm [lindex $::tie_high 1]] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
  [$latch findITerm D] connect [[$from findITerm Q] getNet]
  set output [odb::dbNet_create $::block scan_lockup_q_$index]
  [$latch findITerm Q] connect $output
  return $output
}

# stitch from scan_in[i] to scan_out[i]
set record [open $build_dir/place/scan_chains.txt w]
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [lindex $chains $chain] lead_length members
  set previous [[pad_net scan_in\[$chain\] p2c] getNet]
  set position 0
  foreach entry $members {
    set inst [lindex $entry 0]
    if {$position == $lead_length && [lindex $chain_lockups $chain]} {
      set previous [lockup [lindex $members $position-1 0] $inst $latches]
      incr latches
    }
    [$inst findITerm SCD] connect $previous
    puts $record "$chain [$inst getName]"
    set previous [[$inst findITerm Q] getNet]
    incr position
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
puts "scan: [llength $chains] chains, [dict size $other_trees] trees besides the core clock's, $latches lockup latches"
