# bank 0 turned to MX in its place, so that its pins face the north core edge instead of the north band
source flow/settings.tcl
read_db $build_dir/place/$design_name.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $bank_pattern [string map {\\ ""} [$inst getName]] -> number] && $number == 0} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}
write_db build/check_fails/$design_name.odb
file copy -force $build_dir/place/scan_chains.txt build/check_fails/scan_chains.txt
