source [file join [file dirname [info script]] setup.tcl]

define_corners $slow_corner $fast_corner
source $platform_dir/liberty_suppressions.tcl
foreach corner [list $slow_corner $fast_corner] {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/cts.odb
set_thread_count $threads
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
restrict_cells
set min_clock_layer M4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# capacity left to the router
# Cell pins sit on M1 and every one of them is reached through M2, so M2
# keeps the most room for pin access. The reasons for these values are in the
# usage table of the stage report.
set layer_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.2 M6 0.2 M7 0.2}
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# A route with overflow stops the stage here.
tee -variable route_log [list global_route -congestion_report_file $report_dir/groute_congestion.rpt -verbose]
set usage [lsearch -all -inline -regexp [split $route_log "\n"] {^(Layer|-+|M[1-9]|Total) }]

# repair on routed parasitics
estimate_parasitics -global_routing
repair_test_nets repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_design.rpt

# Hold read up to 16 ps worse on extracted wires than here in the first
# routed trial. A margin of 25 ps put 8,861 endpoints, most of them scan
# links, under repair, so 15 ps is taken.
estimate_parasitics -global_routing
set hold_margin 15
repair_test_nets {repair_timing -setup -skip_vt_swap -skip_crit_vt_swap}
repair_test_nets {repair_timing -hold -hold_margin $hold_margin}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_timing.rpt
global_connect
check_placement -verbose

save_stage groute

# figures
estimate_parasitics -global_routing
set channel [open $report_dir/groute.txt w]
puts $channel "layer adjustments: $layer_adjustments"
puts $channel "first global route, usage by layer:"
puts $channel [join $usage "\n"]
tee -variable area -quiet {report_design_area}
puts $channel [string trim $area]
puts $channel ""
foreach corner [list $slow_corner $fast_corner] {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
        puts $channel [format "%s %-5s wns %8.1f ps  tns %10.1f ps" $corner $check \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}
close $channel
report_checks -path_delay max -scenes $slow_corner -group_path_count 10 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1 > $report_dir/groute_worst_paths.txt
report_checks -path_delay min -scenes $fast_corner -group_path_count 10 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1 >> $report_dir/groute_worst_paths.txt
