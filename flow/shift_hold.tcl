# Hold repair of the shift paths, shared by the clock-tree stage's shift session (flow/hold.tcl)
# and the last round on the routed database (flow/trunks.tcl). It stands in a file of its own so
# that the clock-tree stage does not depend on the repair steps of the routed rounds
# (flow/incremental.tcl).

# Hold repair in the shift mode sees only the scan data pins, the lockup latches' data pins and the
# scan outputs: every other hold check is set false, since such a session does not time the mission
# mode's setup.
proc shift_hold_only {} {
  set other_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set latch [expr {[$master getName] eq $::lockup_latch}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] || ($pin in {D RESET_B GATE SCE} && !$latch)} {
        lappend other_pins [get_pins [$inst getName]/$pin]
      }
    }
  }
  puts "hold: [llength $other_pins] mission data, reset and macro pins left out"
  set_false_path -hold -to $other_pins
}
