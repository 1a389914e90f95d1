source [file join [file dirname [info script]] setup.tcl]

open_stage $build_dir/gplace.odb $slow_corner
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
read_sdc $func_sdc
restrict_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

estimate_parasitics -placement
repair_test_nets {repair_design -slew_margin 10 -cap_margin 10}
repair_timing -setup -skip_vt_swap -skip_crit_vt_swap

# timing repair can leave a long net over the slew limit
repair_test_nets {repair_design -slew_margin 10 -cap_margin 10}
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage place
write_def $build_dir/place.def

# timing
estimate_parasitics -placement
sta::redirect_file_begin $report_dir/place_timing.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1 > $report_dir/place_worst_paths.txt

# utilization: cells, taps and macros over the core
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set areas {cells 0.0 taps 0.0 macros 0.0}
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
        dict set areas taps [expr {[dict get $areas taps] + $area}]
    } else {
        dict set areas cells [expr {[dict get $areas cells] + $area}]
        incr count
    }
}
set channel [open $report_dir/place_area.txt w]
puts $channel [format "core area: %.1f um2" $core_area]
dict for {kind area} $areas {
    puts $channel [format "%-7s %10.1f um2  %5.2f%%" $kind $area [expr {100 * $area / $core_area}]]
}
puts $channel [format "utilization: %.2f%% (%d standard cells)" \
    [expr {100 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}] $count]
close $channel

# picture
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $report_dir/place.png
