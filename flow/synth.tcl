yosys -import
source flow/settings.tcl

set out_dir $build_dir/synth
file mkdir $out_dir
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set rtl_files [exec python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv\[1\]))\['files'\]))" $design_json]

# macros and pads are black boxes from their Liberty
set slow_libs $corner_libs($slow_corner)
set cell_lib [lindex $slow_libs 0]
foreach lib [lrange $slow_libs 1 end] {
  read_liberty -lib $lib
}
read_liberty -lib $cell_lib

# another lane count for the size study: the core is elaborated again as a top of its own and swapped in
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  read_slang --best-effort-hierarchy --top $design_name --top teal_arx_core -G LANES=$::env(LANES) -j $thread_count {*}$rtl_files
  chtype -set teal_arx_core $design_name/t:teal_arx_core\$*
  hierarchy -top $design_name
} else {
  read_slang --keep-hierarchy --top $design_name -j $thread_count {*}$rtl_files
}
hierarchy -check -top $design_name

# pads stay, read or not
setattr -set keep 1 t:sg13g2_IOPad*

# The units stay whole through mapping and are flattened at the end, so that every cell name starts
# with its unit's instance name. The floorplan places units by those names.
set unit_modules [lmap unit $placement_units {string cat $unit {$*}}]
setattr -mod -set keep_hierarchy 1 {*}$unit_modules
synth -top $design_name -flatten -run :fine
opt -purge

# Kogge-Stone carry lookahead for the wide adds (accumulators, read positions), 0.7 ns on the worst path
synth -top $design_name -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# registers keep their RTL names for the equivalence proofs
# splitnets adds its wires in memory-address order, which differs from run to run and steers later
# name choices and the order of ABC's inputs, so the design is sorted by name after each splitnets
splitnets
sort
yosys rename -wire t:*DFF*
opt -purge

set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -script $abc_script -liberty $cell_lib {*}$dont_use -constr $constraints -D $clock_period_ps

splitnets
sort
opt_clean -purge
yosys rename -enumerate -pattern _%_
setattr -mod -unset keep_hierarchy {*}$unit_modules
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

tee -o $out_dir/check.txt check
check -assert -mapped
tee -q -o $out_dir/stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design_name.v
