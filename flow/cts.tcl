source [file join [file dirname [info script]] setup.tcl]

# setup is judged at the slow corner, hold at both
define_corners $slow_corner $fast_corner
source $platform_dir/liberty_suppressions.tcl
foreach corner [list $slow_corner $fast_corner] {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/place.odb
set_thread_count $threads
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $platform_dir/setRC.tcl
read_sdc $func_sdc
set min_clock_layer M4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

proc um {value} { return [expr {round($value * $::dbu)}] }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc move_to {inst x y} {
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
}

proc pin_center {shape} {
    set box [$shape getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc arrival {name} { return [get_property [get_pins $name] arrival_max_rise] }

# root gates
# The root is where the trunk from core_clk reaches the middle of the core.
# Each root gate goes there with the cell that drives its enable. The enable
# registers stay where the placer put them: moved to the root as well, their
# own input paths failed setup by 140 ps at global route.
lassign [pin_center [lindex [[$block findBTerm core_clk] getBPins] 0]] root_x
set core [$block getCoreArea]
set root_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set row_height 0.27
set y $root_y
foreach gate {pipeline update filter statistics} {
    set icg [$block findInst u_clock_root.u_${gate}_gate.u_icg]
    move_to $icg $root_x $y
    move_to [driver_of [[$icg findITerm ENA] getNet]] [expr {$root_x - 1.0}] $y
    set y [expr {$y + $row_height}]
}

# key stage gate at the west edge, beside the key_valid pin and its input buffer
set key_port [$block findBTerm key_valid]
lassign [pin_center [lindex [$key_port getBPins] 0]] key_x key_y
set key_x [expr {max($key_x, [$core xMin] / double($dbu)) + 2.0}]
set icg [$block findInst u_key_stage.u_key_gate.u_icg]
move_to $icg [expr {$key_x + 3.0}] $key_y
move_to [driver_of [[$icg findITerm ENA] getNet]] [expr {$key_x + 1.5}] $key_y
foreach iterm [[$key_port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { move_to $inst $key_x $key_y }
}
detailed_placement

# The macros leave the tree while it is built, so that the builder does not
# balance them with the registers. They are hung on it afterwards.
set macro_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set macro_nets [$inst getName] [$pin getNet]
    $pin disconnect
}

# tree
# A gate that clocks a few registers close by drives them directly (the filter
# rows): a buffer there only adds two levels to every other branch.
set small_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set box [$net getTermBBox]
    if {[llength [$net getITerms]] <= 9 && [$box dx] + [$box dy] <= [um 20]} {
        lappend small_nets [string map {\\ ""} [$net getName]]
    }
}
set_cts_config -skip_nets $small_nets

# gates that drive a tree
# Synthesis leaves every gate at ICGx2, which took 80 ps at SS to drive the
# two subtrees below the update gate. A gate on the trunk becomes ICGx8DC. A
# gate below another one becomes ICGx5, which has the clock pin of ICGx2: the
# larger pin of ICGx8DC took the slew at the partner gates to 113 ps at TT.
set trunk [[$block findBTerm core_clk] getNet]
set vt [dict get $vt_suffix $logic_vt]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {[string map {\\ ""} [$net getName]] in $small_nets} continue
    if {[[$inst findITerm CLK] getNet] eq $trunk} {
        $inst swapMaster [$db findMaster ICGx8DC_ASAP7_75t_$vt]
    } else {
        $inst swapMaster [$db findMaster ICGx5_ASAP7_75t_$vt]
    }
}

set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
# The tree is built in the logic Vt: RVT buffers gave 533 ps of insertion at
# SS, which the gating checks of the root gates pay for.
set clock_buffer BUFx12_ASAP7_75t_[dict get $vt_suffix $logic_vt]
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# registers on port paths: the clock pins of the registers that the key,
# register and scan inputs reach, and of those that drive the outputs
proc port_register_pins {} {
    set pins {}
    foreach pin [get_fanout -from [get_ports {key_* reg_req reg_write reg_addr* reg_wdata* scan_in*}] -flat -endpoints_only] {
        lappend pins "[get_full_name [get_cells -of_objects $pin]]/CLK"
    }
    foreach pin [get_fanin -to [get_ports {key_ready result_* reg_ack reg_rdata* scan_out*}] -flat -startpoints_only] {
        lappend pins [get_full_name $pin]
    }
    return [lsort -unique $pins]
}

# key branch
# The builder balances the key gate, whose own branch has two levels, against
# the six below the partner gates by a chain of delay buffers ahead of it. In
# run third-pass that chain had seven, and the key stage's registers, which
# are the larger part of the port registers, came 45.6 ps after the mean
# register arrival at SS once routed (the limit is 5% of the period, 45.45),
# against 38.9 ps here. Buffers of that chain are bypassed one by one while
# that brings the key stage's mean offset nearer to the aim, which lies below
# 0 by what routing added to it in that run.
proc mean_of {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

proc bypass_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set key_aim -7.0
set key_gate_clock [[$block findInst u_key_stage.u_key_gate.u_icg] findITerm CLK]
set key_pins [lmap pin [port_register_pins] { if {![string match u_key_stage.* $pin]} continue; set pin }]
set key_bypassed 0
while 1 {
    # the macros are off the tree here, and their clock pins have no arrival
    set all_arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set time [get_property $pin arrival_max_rise]
        if {[string is double -strict $time] && abs($time) < 1e6} { lappend all_arrivals $time }
    }
    set offset [expr {[mean_of [lmap pin $key_pins { get_property [get_pins $pin] arrival_max_rise }]] - [mean_of $all_arrivals]}]
    set driver [driver_of [$key_gate_clock getNet]]
    if {$driver eq "NULL" || ![string match delaybuf* [$driver getName]]} break
    set delay [expr {[arrival [pin_name [$driver findITerm Y]]] - [arrival [pin_name [$driver findITerm A]]]}]
    if {abs($offset - $delay - $key_aim) >= abs($offset - $key_aim)} break
    puts [format "key branch: %.1f ps after the mean register arrival, %s bypassed (%.1f ps)" $offset [$driver getName] $delay]
    bypass_buffer $driver
    incr key_bypassed
    estimate_parasitics -placement
}
puts [format "key branch: %d delay buffers bypassed, key registers on port paths %.1f ps from the mean register arrival" \
    $key_bypassed $offset]

# macros back on the tree
# Each macro is fed from a net of its own gated branch through two buffers,
# one beside that net's driver and one beside the macro's clock pin, so that
# the tree's own nets only gain a buffer input. The net is chosen so that the
# macro is clocked 50 ps ahead of the registers that drive it, which covers
# the macros' 50 ps hold time and gives the read path the same. The delay of
# the two buffers and the wire between them is taken as linear in distance,
# fitted afresh over all macros in each of three rounds, plus what each macro
# missed by in the round before.
set macro_lead 50.0
set tap_reach 200.0
set register_clocks {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $macro_nets [get_full_name [get_cells -of_objects $pin]]]} { dict set register_clocks [get_full_name $pin] 1 }
}

# outputs of the tree buffers below a gate
proc branch_taps {net} {
    set taps {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            # the builder's dummy loads are buffers with nothing on the output
            if {[$output getNet] eq "NULL"} continue
            lappend taps $output
            lappend nets [$output getNet]
        }
    }
    return $taps
}

proc new_buffer {name input output} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $::clock_buffer] $name]
    [$buffer findITerm Y] connect $output
    if {$input ne "NULL"} { [$buffer findITerm A] connect $input }
    return $buffer
}

# targets and taps on the bare tree
set macro_table {}
set index 0
dict for {name net} $macro_nets {
    set inst [$block findInst $name]
    set data_pins [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set arrivals {}
    foreach pin [get_fanin -to $data_pins -flat -startpoints_only] {
        if {[dict exists $register_clocks [get_full_name $pin]]} { lappend arrivals [get_property $pin arrival_max_rise] }
    }
    set registers [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set clock_pin [$inst findITerm clk]
    lassign [pin_center $clock_pin] x y
    set taps {}
    foreach tap [branch_taps $net] {
        lassign [pin_center $tap] tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance <= $tap_reach} { lappend taps [list $tap [arrival [pin_name $tap]] $distance] }
    }

    set pin_net [odb::dbNet_create $block clknet_macro_$index]
    set link_net [odb::dbNet_create $block clknet_macro_link_$index]
    foreach clock_net [list $pin_net $link_net] { $clock_net setSigType CLOCK }
    $clock_pin connect $pin_net
    set near [new_buffer clkbuf_macro_$index $link_net $pin_net]
    set far [new_buffer clkbuf_macro_link_$index NULL $link_net]
    set box [$inst getBBox]
    if {$x < ([$box xMin] + [$box xMax]) / 2.0 / $dbu} {
        move_to $near [expr {[$box xMin] / double($dbu) - 4.0}] $y
    } else {
        move_to $near [expr {[$box xMax] / double($dbu) + 3.0}] $y
    }
    dict set macro_table $name [dict create registers $registers target [expr {$registers - $macro_lead}] \
        taps $taps far $far offset 0.0]
    incr index
}

set fixed 80.0
set slope 0.3
foreach round {1 2 3} {
    dict for {name entry} $macro_table {
        set best {}
        foreach candidate [dict get $entry taps] {
            lassign $candidate tap time distance
            set error [expr {abs($time + $fixed + $slope * $distance + [dict get $entry offset] - [dict get $entry target])}]
            if {![llength $best] || $error < [lindex $best 0]} { set best [list $error {*}$candidate] }
        }
        lassign $best error tap time distance
        set far [dict get $entry far]
        set input [$far findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect [$tap getNet]
        $far setLocation {*}[[$tap getInst] getLocation]
        $far setPlacementStatus PLACED
        dict set macro_table $name tap_arrival $time
        dict set macro_table $name distance $distance
    }
    estimate_parasitics -placement

    # least squares over the macros
    set points {}
    dict for {name entry} $macro_table {
        lappend points [dict get $entry distance] [expr {[arrival $name/clk] - [dict get $entry tap_arrival]}]
    }
    set count [expr {[llength $points] / 2}]
    lassign {0 0 0 0} sum_x sum_y sum_xx sum_xy
    foreach {x y} $points {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set sum_xx [expr {$sum_xx + $x * $x}]
        set sum_xy [expr {$sum_xy + $x * $y}]
    }
    set spread [expr {$count * $sum_xx - $sum_x * $sum_x}]
    if {$spread > $count * $count} {
        set slope [expr {($count * $sum_xy - $sum_x * $sum_y) / $spread}]
    }
    set fixed [expr {($sum_y - $slope * $sum_x) / $count}]
    dict for {name entry} $macro_table {
        set delay [expr {[arrival $name/clk] - [dict get $entry tap_arrival]}]
        dict set macro_table $name offset [expr {$delay - $fixed - $slope * [dict get $entry distance]}]
    }
}

# far sinks
# The builder can hang a lone register on an upper net of the tree far from
# it: in run third-pass g_channel[0].u_channel.readback_pick[2] sat 90 um from
# its driver and its clock pin had 70 ps of slew at TT once routed, against
# 60. Every register that far from its driver gets a buffer beside it.
set far_sink 40.0
set far_buffers 0
foreach pin [all_registers -clock_pins] {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    if {$driver eq ""} continue
    set sink [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$sink getMaster] isBlock]} continue
    lassign [$sink getLocation] sink_x sink_y
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] driver_x driver_y
    if {(abs($sink_x - $driver_x) + abs($sink_y - $driver_y)) / double($dbu) <= $far_sink} continue
    incr far_buffers
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_[dict get $vt_suffix $logic_vt] -load_pins $pin \
        -location [list [expr {$sink_x / double($dbu)}] [expr {$sink_y / double($dbu)}]] \
        -buffer_name clkbuf_far_$far_buffers -net_name clknet_far_$far_buffers
    # insert_buffer appends a number to the net name, so the net is found from the sink
    [[$sink findITerm CLK] getNet] setSigType CLOCK
}
puts "far sinks buffered: $far_buffers"

# port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# repair
# Setup is repaired with scan_en and test_mode held at 0, as in operation:
# released, the reset pins' test-mode path past the synchronizers counts as a
# one-period path and the resizer works on it instead of the real worst paths
# (run first-pass). Hold is repaired with both released, so that the scan
# links are held too.
restrict_cells
repair_test_nets repair_design
set hold_margin 10
repair_timing -setup -skip_vt_swap -skip_crit_vt_swap
repair_test_nets {repair_timing -hold -hold_margin $hold_margin}
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage cts

# clock figures
set channel [open $report_dir/cts.txt w]
set counts {}
foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|delaybuf|clkload)} [$inst getName] -> kind]} { dict incr counts "$kind [[$inst getMaster] getName]" }
}
dict for {kind count} $counts { puts $channel "tree cells: $kind $count" }
foreach clock {core_clk reg_clk} {
    foreach corner [list $slow_corner $fast_corner] {
        puts $channel [format "%s %s mean register arrival (insertion delay): %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
    set arrivals [lsort -real [lmap pin [all_registers -clock $clock -clock_pins] {
        if {![dict exists $register_clocks [get_full_name $pin]]} continue
        get_property $pin arrival_max_rise
    }]]
    puts $channel [format "%s %s late arrival at the registers: %.1f to %.1f ps, spread %.1f ps" $clock $slow_corner \
        [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
puts $channel "skew as the timer reports it, with the clock gates' own checks counted:"
close $channel
report_clock_skew -setup -scenes $slow_corner -digits 1 >> $report_dir/cts.txt
report_clock_skew -hold -scenes $fast_corner -digits 1 >> $report_dir/cts.txt

# macro hang points
set channel [open $report_dir/cts.txt a]
puts $channel "\nmacro clock pins, late arrival at $slow_corner (ps)"
puts $channel [format "%-16s %-40s %9s %9s %9s" macro "tree net" registers target macro]
dict for {name entry} $macro_table {
    puts $channel [format "%-16s %-40s %9.1f %9.1f %9.1f" $name [[[[dict get $entry far] findITerm A] getNet] getName] \
        [dict get $entry registers] [dict get $entry target] [arrival $name/clk]]
}

# registers on port paths, against the mean of their clock's registers
set port_pins [port_register_pins]
puts $channel "\nregisters on port paths, late arrival at $slow_corner against the mean"
foreach {clock period} [list core_clk $core_period_ps reg_clk 5000.0] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {[dict exists $register_clocks $name]} { dict set arrivals $name [get_property $pin arrival_max_rise] }
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set offsets {}
    foreach name $port_pins {
        if {[dict exists $arrivals $name]} { lappend offsets [expr {[dict get $arrivals $name] - $mean}] }
    }
    set offsets [lsort -real $offsets]
    set limit [expr {0.05 * $period}]
    set outside [llength [lmap offset $offsets { if {abs($offset) <= $limit} continue; set offset }]]
    puts $channel [format "%s: %d registers, %.1f to %.1f ps from the mean of %.1f ps, %d beyond %.1f ps" \
        $clock [llength $offsets] [lindex $offsets 0] [lindex $offsets end] $mean $outside $limit]
}

# root gates, design-review fault R10
puts $channel "\ngating check slack at $slow_corner (ps)"
foreach gate {u_clock_root.u_pipeline_gate u_clock_root.u_update_gate u_clock_root.u_filter_gate \
                  u_clock_root.u_statistics_gate u_key_stage.u_key_gate} {
    set path [lindex [find_timing_paths -to [get_pins $gate.u_icg/ENA] -scenes $slow_corner -path_delay max] 0]
    puts $channel [format "%-32s %8.1f" $gate [sta::time_sta_ui [$path slack]]]
}

tee -variable area -quiet {report_design_area}
puts $channel [string trim $area]
# slack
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
    -fields {capacitance slew fanout} -digits 1 > $report_dir/cts_worst_paths.txt
report_checks -path_delay min -scenes $fast_corner -group_path_count 10 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1 >> $report_dir/cts_worst_paths.txt
