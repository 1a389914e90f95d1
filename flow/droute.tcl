source [file join [file dirname [info script]] setup.tcl]

define_corners $slow_corner $fast_corner
source $platform_dir/liberty_suppressions.tcl
foreach corner [list $slow_corner $fast_corner] {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/groute.odb
set_thread_count $threads
set block [ord::get_db_block]
if {![grt::have_routes]} { error "groute.odb holds no global routes" }

# route
set drc_file $report_dir/droute_drc.rpt
set min_clock_layer M4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
tee -variable route_log [list detailed_route -output_drc $drc_file -output_maze $build_dir/droute_maze.log \
    -drc_report_iter_step 5 -verbose 1]
set violations [drt::detailed_route_num_drvs]

# signal wires against the supply
# The router can end with no violation of its own while a signal wire breaks
# spacing to a supply shape: in the build of commit 54f2a7d a wire of
# g_way[3].entry[37] ended on M4 too close to a VDD via landing (metal
# spacing and end-of-line keep-out), which the sign-off's routing check
# found. The router's own check over the die finds such pairs, and each
# signal net of one loses its wires and is routed again, the others kept.
proc supply_conflicts {file} {
    drt::check_drc -output_file $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {match sources} [regexp -all -inline -line {srcs: (.*)$} $text] {
        set names [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] { set name }]
        set supply [lmap name $names { if {$name ni {VDD VSS}} continue; set name }]
        if {![llength $supply]} continue
        foreach name $names {
            if {$name in {VDD VSS}} continue
            set net [$::block findNet $name]
            if {$net eq "NULL"} { set net [$::block findNet [string map {\\ ""} $name]] }
            if {$net eq "NULL"} { error "droute: no net $name in the database" }
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

for {set attempt 1} {1} {incr attempt} {
    set conflicts [supply_conflicts $report_dir/droute_supply_$attempt.rpt]
    puts "droute: [llength $conflicts] signal nets too close to the supply"
    if {![llength $conflicts] || $attempt > 2} break
    foreach net $conflicts {
        puts "droute: [$net getName] is routed again"
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    tee -variable route_log [list detailed_route -output_drc $drc_file -output_maze $build_dir/droute_maze.log \
        -drc_report_iter_step 5 -verbose 1]
    set violations [drt::detailed_route_num_drvs]
}

# The database goes out before extraction, which drops the router's patches.
save_stage droute

# routed timing
set ::clock_tree_built 1
read_sdc $func_sdc
define_process_corner -ext_model_index 0 $slow_corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/droute.spef
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build_dir/droute.spef
}

# figures
set channel [open $report_dir/droute.txt w]
puts $channel "router violations after the last iteration: $violations"
puts $channel "signal nets too close to the supply: [llength $conflicts] after [expr {$attempt - 1}] routes of such nets"
foreach pattern {{Total wire length = [^\n]*} {Total number of vias = [^\n]*}} {
    puts $channel [lindex [regexp -all -inline $pattern $route_log] end]
}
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
    -fields {capacitance slew fanout} -digits 1 > $report_dir/droute_worst_paths.txt
report_checks -path_delay min -scenes $fast_corner -group_path_count 10 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1 >> $report_dir/droute_worst_paths.txt
