# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring fed by the supply pads, TopMetal1 north-south and TopMetal2 east-west over the whole core
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $core_ring_width -spacings $core_ring_spacing -core_offsets $core_ring_offset \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# bank rows: Metal5 stripes across the Metal4 supply pins, up to the TopMetal1 straps
define_pdn_grid -name bank_rows -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -orient {R0 MX} -grid_over_boundary
add_pdn_stripe -grid bank_rows -layer Metal5 -width $sram_stripe_width -pitch $sram_stripe_pitch -offset [expr {$sram_stripe_pitch / 2.0}]
add_pdn_connect -grid bank_rows -layers {Metal4 Metal5}
add_pdn_connect -grid bank_rows -layers {Metal5 TopMetal1}

# frame buffer, with a grid of its own
set master RM_IHPSG13_1P_256x32_c2_bm_bist
define_pdn_grid -name $master -macro -cells $master -grid_over_boundary
add_pdn_stripe -grid $master -layer Metal5 -width $sram_stripe_width -pitch $sram_stripe_pitch -offset [expr {$sram_stripe_pitch / 2.0}]
add_pdn_connect -grid $master -layers {Metal4 Metal5}
add_pdn_connect -grid $master -layers {Metal5 TopMetal1}

# rotated coefficient and flow-state macros: their Metal4 pins run east-west, so TopMetal1 stacks cross them.
# The flow-state macro's array supply (VDDARRAY!) lies within 19 um of its west edge, so its stacks
# start 5 um in, where both nets land on it.
foreach {master offset} {RM_IHPSG13_1P_512x64_c2_bm_bist 10.0 RM_IHPSG13_1P_64x64_c2_bm_bist 5.0} {
  define_pdn_grid -name rotated_$master -macro -cells $master -orient {R90 R270 MXR90 MYR90} -grid_over_boundary
  add_pdn_stripe -grid rotated_$master -layer TopMetal1 -width $sram_stripe_width -pitch $sram_stripe_pitch -offset $offset
  add_pdn_connect -grid rotated_$master -layers {Metal4 TopMetal1}
  add_pdn_connect -grid rotated_$master -layers {TopMetal1 TopMetal2}
}

pdngen
