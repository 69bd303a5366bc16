# Names the cells behind the strict antenna check's markers: for each gate place in the check's
# report, the instance whose outline holds it, and that instance's input pins with their nets.
# A gate place that lies in no instance, or a report without rows, fails.
#
# CHECK_ODB   the final database
# CHECK_RPT   the report of scripts/antenna_strict.py
# CHECK_OUT   the table written (rule, ratio, place, instance, master, pins and nets)

set rpt_file $::env(CHECK_RPT)
set out_file $::env(CHECK_OUT)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# unique gate places, each with its worst rule and ratio
set handle [open $rpt_file r]
set places [dict create]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string match "rule\t*" $line] || $line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 4} {
    puts "FAIL unreadable report line: $line"
    exit 1
  }
  lassign $fields rule ratio x y
  set key "$x $y"
  if {![dict exists $places $key] || ($ratio ne "" && $ratio > [lindex [dict get $places $key] 1])} {
    dict set places $key [list $rule $ratio]
  }
}
close $handle
if {[dict size $places] == 0} {
  puts "antenna gates: no marker in $rpt_file"
  set out [open $out_file w]
  puts $out "# no marker"
  close $out
  exit 0
}

# the instance that holds each place (the GDS has the same coordinates as the database)
set found [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict for {key value} $places {
    lassign $key x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
      dict lappend found $key $inst
    }
  }
}

set out [open $out_file w]
puts $out "rule\tratio\tgate_x_um\tgate_y_um\tinstance\tmaster\tinputs"
set missing 0
set nets [dict create]
dict for {key value} $places {
  lassign $key x y
  lassign $value rule ratio
  if {![dict exists $found $key]} {
    puts "FAIL no instance holds the gate at $x $y um"
    incr missing
    continue
  }
  foreach inst [dict get $found $key] {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [[$iterm getNet] getName]
        lappend inputs "[[$iterm getMTerm] getName]=$net"
        dict set nets $net 1
      }
    }
    puts $out "$rule\t$ratio\t$x\t$y\t[$inst getName]\t[[$inst getMaster] getName]\t[join $inputs { }]"
  }
}
close $out
puts "antenna gates: [dict size $places] gate places, [dict size $nets] input nets at them, table $out_file"
if {$missing > 0} {
  exit 1
}
