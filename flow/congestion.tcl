source flow/settings.tcl
source flow/checks.tcl
set_thread_count $thread_count
set out_dir $build_dir/congestion
file mkdir $out_dir

foreach lib $corner_libs($slow_corner) {
  read_liberty $lib
}
read_db $build_dir/place/$design_name.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer
routing_adjustments

# the clock nets have no tree yet, so they stay out
tee -variable messages "global_route -allow_congestion -congestion_iterations 30 -skip_large_fanout_nets 500 -congestion_report_file $out_dir/congestion.rpt -verbose"

# the final usage table: each layer's line and the total line (resource, demand, usage and overflow)
set handle [open $out_dir/overflow.txt w]
set final 0
foreach line [split $messages "\n"] {
  if {[string match "*Final congestion report*" $line]} {
    set final 1
  }
  if {$final && [regexp {^(Metal\d|TopMetal\d|Total)\s} $line]} {
    puts $handle $line
  }
}
close $handle
