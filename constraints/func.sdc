set sdc_mode func
source /opt/signoff/sdc.tcl

source constraints/core.sdc
source constraints/board.sdc
source constraints/packet.sdc
source constraints/spi.sdc
source constraints/tdm.sdc
source constraints/scan.sdc
source constraints/crossings.sdc
source constraints/asynchronous.sdc
source constraints/derates.sdc

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
