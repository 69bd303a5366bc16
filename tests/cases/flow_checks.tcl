# each of the flow's own checks must stop on a broken input
source flow/settings.tcl
source flow/checks.tcl
foreach lib $corner_libs($slow_corner) {
  read_liberty $lib
}
read_db $build_dir/place/$design_name.odb
set block [ord::get_db_block]

proc expect_failure {name script} {
  if {[catch {uplevel #0 $script} message]} {
    puts "rejected $name: [lindex [split $message "\n"] 0]"
  } else {
    puts "accepted $name, which the flow must refuse"
    exit 1
  }
}

expect_failure "an unconstrained endpoint" {
  read_sdc tests/cases/unconstrained.sdc
  check_constrained
}

expect_failure "a constraint that matches nothing" {
  read_constraints tests/cases/unmatched.sdc
}

set sram [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] 0]
set location [$sram getLocation]
expect_failure "a macro outside the core" {
  $sram setPlacementStatus PLACED
  $sram setLocation 0 0
  $sram setPlacementStatus FIRM
  check_macros
}
$sram setPlacementStatus PLACED
$sram setLocation {*}$location
$sram setPlacementStatus FIRM

expect_failure "a supply pin on no net" {
  [$sram findITerm VDDARRAY!] disconnect
  check_supplies
}
puts "every check refused its broken input"
