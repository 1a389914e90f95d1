source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] wire_shapes.tcl]

# ECO routing of listed nets on a frozen routed database
# Routed in place, the router moves neighbours and clock trunks, and neither
# FIXED wires nor dont_touch stop it. The listed nets are therefore routed
# in a scratch session read from a DEF in which every other net is special,
# and their wires are encoded into the input database, which keeps every
# other object as it was. A listed net's old wires are destroyed first.
# This session starts the others itself (ROUTE_STEP hold, scratch and check).
set route_name [setting ROUTE_NAME search_route]
set route_input [file normalize [setting ROUTE_INPUT $build_dir/eco_patched.odb]]
set route_nets_file [file normalize [setting ROUTE_NETS $build_dir/eco_nets.txt]]
set route_output [file normalize [setting ROUTE_OUTPUT $build_dir/$route_name.odb]]
set route_step [setting ROUTE_STEP ""]
set work_dir $build_dir/$route_name
set input_def $work_dir/input.def
set scratch_def $work_dir/scratch.def
set wires_file $work_dir/wires.txt
set scratch_status $work_dir/scratch_status.txt
set round_db $work_dir/round.odb
set round_nets_file $work_dir/round_nets.txt
set check_db $work_dir/check.odb
set round_blockages [setting ROUTE_ROUND_BLOCKAGES {}]
set route_script [file normalize [info script]]

proc read_net_names {file} {
    if {![file exists $file]} { error "$::route_name: no net list $file" }
    set channel [open $file]
    set names {}
    foreach line [split [read $channel] "\n"] {
        set name [string trim $line]
        if {$name ne "" && ![string match #* $name]} { lappend names $name }
    }
    close $channel
    return [lsort -unique $names]
}

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
    return $net
}

proc strip_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    odb::dbWire_destroy $wire
    return 1
}

proc run_session {step log} {
    set ::env(ROUTE_STEP) $step
    set status [catch {exec openroad -no_init -no_splash -exit $::route_script >& $log} message]
    unset ::env(ROUTE_STEP)
    return $status
}

# held nets as special nets, for the scratch DEF
# Every shape of a held net's wire becomes a special wire of the same size,
# so non-default widths and the router's patches stay as drawn. A special
# path is written to DEF with its width across, so a rectangle with odd
# sides both ways is written as two overlapping ones with one even side.
proc hold_net {net} {
    $net setSpecial
    foreach iterm [$net getITerms] { $iterm setSpecial }
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set count 0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                if {![in_window $x $y $x $y]} continue
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set layer [$shape getTechLayer]
                set x1 [$shape xMin]
                set y1 [$shape yMin]
                set x2 [$shape xMax]
                set y2 [$shape yMax]
                if {![in_window $x1 $y1 $x2 $y2]} continue
                if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
                    odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 NONE
                    odb::dbSBox_create $swire $layer [expr {$x1 + 1}] $y1 $x2 $y2 NONE
                } else {
                    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
                }
            }
            incr count
        }
    }

    # The path iterator leaves out the router's patches (RECT), so they are
    # read from the wire's opcodes, relative to the point before them.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode == 0 || $opcode == 1 || $opcode == 2 || $opcode == 3} {
            set layer [$decoder getLayer]
        } elseif {$opcode == 4 || $opcode == 5} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == 8} {
            lassign [rect_deltas $wire [$decoder getJunctionId]] x1 y1 x2 y2
            if {![in_window [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]} continue
            odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
            incr count
        }
    }
    odb::dbWire_destroy $wire
    return $count
}

# The decoder's getRect takes output arguments, which Tcl cannot pass, so
# a patch's four offsets are read from the wire's data.
proc rect_deltas {wire id} {
    return [lmap offset {0 1 2 3} { $wire getData [expr {$id + $offset}] }]
}

# a wire as a list of opcodes, with names in place of database ids
proc wire_opcodes {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set lines {}
    while {1} {
        set opcode [$decoder next]
        set id [$decoder getJunctionId]
        switch $opcode {
            0 {
                set line [list path [[$decoder getLayer] getName] [$decoder getWireType]]
                if {[$decoder peek] == 11} {
                    $decoder next
                    set rule [$decoder getRule]
                    lappend line [[$rule getNonDefaultRule] getName]
                }
            }
            1 { set line [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
            2 { set line [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
            3 { set line [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
            4 { set line [list point $id {*}[$decoder getPoint]] }
            5 { set line [list point_ext $id {*}[$decoder getPoint_ext]] }
            6 { set line [list via $id [[$decoder getVia] getName]] }
            7 { set line [list tech_via $id [[$decoder getTechVia] getName]] }
            8 { set line [list rect {*}[rect_deltas $wire $id]] }
            9 {
                set iterm [$decoder getITerm]
                set line [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            10 { set line [list bterm [[$decoder getBTerm] getName]] }
            11 { error "$::route_name: a rule inside a path of [[$wire getNet] getName]" }
            12 break
            default { error "$::route_name: opcode $opcode in [[$wire getNet] getName]" }
        }
        lappend lines $line
    }
    return $lines
}

if {$route_step eq "hold"} {
    # scratch DEF: the round's nets without wires, every other net special
    read_db $round_db
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set listed {}
    foreach name [read_net_names $round_nets_file] { dict set listed [[find_net $block $name] getName] 1 }
    foreach blockage $round_blockages {
        lassign $blockage layer x1 y1 x2 y2
        odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }

    # scratch window
    # Pin access over the whole die took most of the scratch route, so the
    # scratch DEF keeps only the cells and held shapes near the round's nets:
    # their pins' boxes, bloated by ROUTE_WINDOW_MARGIN, on a grid of bins.
    # A wire routed outside would meet no held shape there, and the check
    # over the die would find it.
    set dbu [$block getDefUnits]
    set margin [expr {round([setting ROUTE_WINDOW_MARGIN 6.0] * $dbu)}]
    set ::bin [expr {2 * $dbu}]
    foreach name [dict keys $listed] {
        set boxes {}
        set net [$block findNet $name]
        foreach iterm [$net getITerms] { lappend boxes [[$iterm getInst] getBBox] }
        foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
        if {![llength $boxes]} continue
        set x1 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
        set y1 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
        set x2 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
        set y2 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
        for {set i [expr {($x1 - $margin) / $::bin}]} {$i <= ($x2 + $margin) / $::bin} {incr i} {
            for {set j [expr {($y1 - $margin) / $::bin}]} {$j <= ($y2 + $margin) / $::bin} {incr j} {
                set ::window($i,$j) 1
            }
        }
    }
    proc in_window {x1 y1 x2 y2} {
        for {set i [expr {$x1 / $::bin}]} {$i <= $x2 / $::bin} {incr i} {
            for {set j [expr {$y1 / $::bin}]} {$j <= $y2 / $::bin} {incr j} {
                if {[info exists ::window($i,$j)]} { return 1 }
            }
        }
        return 0
    }
    set dropped 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            odb::dbInst_destroy $inst
            incr dropped
        }
    }
    puts "$route_name: [array size ::window] bins of [expr {$::bin / $dbu}] um in the window, $dropped cells outside dropped"

    set held 0
    set shapes 0
    foreach net [$block getNets] {
        if {[dict exists $listed [$net getName]]} {
            strip_wire $net
        } elseif {![$net isSpecial]} {
            incr shapes [hold_net $net]
            incr held
        }
    }
    puts "$route_name: $held nets held as special nets with $shapes shapes in the window"
    write_def $scratch_def
    exit
}

if {$route_step eq "check"} {
    read_db $check_db
    set_thread_count $threads
    drt::check_drc -output_file $::env(ROUTE_CHECK_REPORT)
    exit
}

if {$route_step eq "scratch"} {
    read_lef $tech_lef
    # a speed grade's SLVT cells in the window
    foreach vt [setting ROUTE_EXTRA_VT {}] { lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef }
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $scratch_def
    set_thread_count $threads
    set block [ord::get_db_block]
    set routed [lmap net [$block getNets] { if {[$net isSpecial]} continue; set net }]
    puts "$route_name: [llength $routed] nets to route"

    # The held wires take most of the capacity that the global router sees,
    # so its overflow is expected and the detailed router decides.
    set_routing_layers -signal $min_routing_layer-[setting ROUTE_TOP_LAYER $max_routing_layer]
    global_route -allow_congestion -congestion_report_file $report_dir/${route_name}_congestion.rpt

    # A violation that the first iterations leave is mostly a new pin under
    # a held wire, which later iterations cannot mend, so they are capped.
    set status [catch {
        tee -variable route_log [list detailed_route -output_drc $report_dir/${route_name}_route_drc.rpt \
            -droute_end_iter [setting ROUTE_END_ITER 10] -verbose 1]
    } message]
    set channel [open $scratch_status w]
    if {$status} {
        # A pin without an access point is reported with its net, held or
        # routed, and nothing is spliced.
        puts $channel [list failed $message]
        foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            set net NULL
            if {$inst ne "NULL"} { set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet] }
            if {$net eq "NULL"} {
                puts $channel [list no_access $pin none]
            } else {
                puts $channel [list no_access $pin [$net getName] [expr {[$net isSpecial] ? "held" : "listed"}]]
            }
        }
        close $channel
        exit 1
    }
    puts $channel [list violations [drt::detailed_route_num_drvs]]
    close $channel

    set channel [open $wires_file w]
    foreach net $routed {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        puts $channel [list net [$net getName]]
        foreach line [wire_opcodes $wire] { puts $channel $line }
        puts $channel end
    }
    close $channel
    write_def $work_dir/scratch_routed.def
    exit
}

# splice session
set start [clock seconds]
file mkdir $work_dir
read_db $route_input
set_thread_count $threads
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

set names [read_net_names $route_nets_file]
if {![llength $names]} { error "$route_name: $route_nets_file lists no net" }
set listed {}
set plain_names {}
foreach name $names {
    set net [find_net $block $name]
    if {$net eq "NULL"} { error "$route_name: no net $name in [file tail $route_input]" }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { error "$route_name: $name is a supply or special net" }
    # The scratch session has no timing views to tell clock nets, and the
    # clock tree's wires stay as they are.
    if {[$net getSigType] eq "CLOCK"} { error "$route_name: $name is a clock net, which this stage does not route" }
    dict set listed [$net getName] $net
    dict set plain_names [string map {\\ ""} [$net getName]] [$net getName]
}
set stripped 0
dict for {name net} $listed {
    incr stripped [strip_wire $net]
    $net clearGuides
}
puts "$route_name: [dict size $listed] listed nets, $stripped of them still had wires (destroyed)"
write_def $input_def

# the router's check over the die, as {type sources layer box} for each
# marker that names a listed net
# The check runs in a session of its own on the spliced database, because
# a second drt::check_drc in one session reads the wires of the first.
# Markers that name no listed net were in the input already (the check's
# tiles leave some on the frozen database) and are only counted.
proc check_die {file round} {
    write_db $::check_db
    set ::env(ROUTE_CHECK_REPORT) $file
    set status [run_session check $::work_dir/check_$round.log]
    unset ::env(ROUTE_CHECK_REPORT)
    if {$status} { error "$::route_name: the check session failed, see $::work_dir/check_$round.log" }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set markers 0
    set found {}
    set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
    foreach {match type sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
        incr markers
        set nets {}
        foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
            set plain [string map {\\ ""} $name]
            if {[dict exists $::plain_names $plain]} { lappend nets [dict get $::plain_names $plain] }
        }
        if {![llength $nets]} continue
        set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $::dbu)} }]
        lappend found [list $type $sources $layer $box $nets]
    }
    return [list $markers $found]
}

# a listed net's shapes on one layer, as boxes
proc layer_boxes {net layer} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set boxes [wire_boxes $net $layer]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set current NULL
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode <= 3} {
            set current [$decoder getLayer]
        } elseif {$opcode == 4 || $opcode == 5} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == 8 && $current eq $layer} {
            lassign [rect_deltas $wire [$decoder getJunctionId]] x1 y1 x2 y2
            lappend boxes [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
    return $boxes
}

# For each corner spacing marker, the listed shape whose edge bounds the
# marker gets a patch across the marker, 1 nm longer at each end.
proc extend_line_ends {markers} {
    set patches {}
    foreach marker $markers {
        lassign $marker type sources layer_name box nets
        if {$type ne "Corner Spacing"} continue
        lassign $box x1 y1 x2 y2
        set layer [$::tech findLayer $layer_name]
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        set found 0
        foreach name $nets {
            foreach shape [layer_boxes [dict get $::listed $name] $layer] {
                lassign $shape sx1 sy1 sx2 sy2
                if {$vertical && ($sx2 == $x1 || $sx1 == $x2) && $sy1 <= $y2 && $sy2 >= $y1} {
                    dict lappend patches $name [list $layer $sx1 [expr {$y1 - 1}] $sx2 [expr {$y2 + 1}]]
                } elseif {!$vertical && ($sy2 == $y1 || $sy1 == $y2) && $sx1 <= $x2 && $sx2 >= $x1} {
                    dict lappend patches $name [list $layer [expr {$x1 - 1}] $sy1 [expr {$x2 + 1}] $sy2]
                } else {
                    continue
                }
                set found 1
                break
            }
            if {$found} break
        }
    }
    set count 0
    dict for {name list} $patches {
        set encoder [odb::dbWireEncoder]
        $encoder append [[dict get $::listed $name] getWire]
        foreach patch [lsort -unique $list] {
            lassign $patch layer x1 y1 x2 y2
            set x [expr {($x1 + $x2) / 2}]
            set y [expr {($y1 + $y2) / 2}]
            $encoder newPath $layer ROUTED
            $encoder addPoint $x $y
            $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
            incr count
        }
        $encoder end
    }
    return $count
}

# rounds
# The scratch router does not hold corner spacing against special wires,
# which the check over the die then finds on the spliced database. Each
# listed net that a marker names is routed again in the next round, with an
# obstruction over the marker's place, bloated by 10 nm.
set max_rounds [setting ROUTE_ROUNDS 3]
set round_nets [dict keys $listed]
set blockages {}
set times {}
set round_lines {}
set spliced {}
for {set round 1} {1} {incr round} {
    foreach name $round_nets { strip_wire [dict get $listed $name] }
    write_db $round_db
    set channel [open $round_nets_file w]
    puts $channel [join $round_nets "\n"]
    close $channel
    set ::env(ROUTE_ROUND_BLOCKAGES) $blockages

    foreach {step log} [list hold $work_dir/hold_$round.log scratch $work_dir/scratch_$round.log] {
        set step_start [clock seconds]
        file delete $wires_file $scratch_status
        set session_status [run_session $step $log]
        if {$session_status && $step eq "hold"} {
            error "$route_name: the $step session failed, see $log"
        }
        dict set times ${step}_$round [expr {[clock seconds] - $step_start}]
    }
    if {![file exists $scratch_status]} { error "$route_name: the scratch session ended without a status, see $log" }
    set channel [open $scratch_status]
    set status_lines [split [string trim [read $channel]] "\n"]
    close $channel
    if {[lindex $status_lines 0 0] eq "failed"} {
        foreach line [lrange $status_lines 1 end] {
            lassign $line kind pin net role
            puts "$route_name: the router found no access point on $pin (net $net, $role)"
        }
        error "$route_name: detailed route failed in the scratch session ([lindex $status_lines 0 1]); no wire was spliced and no net is routed again"
    }
    if {$session_status} { error "$route_name: the scratch session failed after routing, see $log" }
    set router_violations [lindex $status_lines 0 1]

    # splice the new wires
    # Layers, vias and rules are found by name. A block via that the input
    # lacks stops the stage, as the router here uses the technology's vias.
    set channel [open $wires_file]
    set encoder [odb::dbWireEncoder]
    while {[gets $channel line] >= 0} {
        switch [lindex $line 0] {
            net {
                set name [lindex $line 1]
                if {$name ni $round_nets} { error "$route_name: the scratch session routed $name, which is not listed" }
                set net [dict get $listed $name]
                $encoder begin [odb::dbWire_create $net]
                set junctions {}
            }
            path {
                lassign $line kind layer_name type rule_name
                set layer [$tech findLayer $layer_name]
                if {$rule_name eq ""} {
                    $encoder newPath $layer $type
                } else {
                    set rule [$block findNonDefaultRule $rule_name]
                    if {$rule eq "NULL"} { set rule [$tech findNonDefaultRule $rule_name] }
                    $encoder newPath $layer $type [$rule getLayerRule $layer]
                }
            }
            junction - short - vwire {
                lassign $line kind junction layer_name type
                set layer [$tech findLayer $layer_name]
                set target [dict get $junctions $junction]
                switch $kind {
                    junction { $encoder newPath $target $type }
                    short { $encoder newPathShort $target $layer $type }
                    vwire { $encoder newPathVirtualWire $target $layer $type }
                }
            }
            point - point_ext { dict set junctions [lindex $line 1] [$encoder addPoint {*}[lrange $line 2 end]] }
            tech_via {
                set via [$tech findVia [lindex $line 2]]
                if {$via eq "NULL"} { error "$route_name: no technology via [lindex $line 2]" }
                dict set junctions [lindex $line 1] [$encoder addTechVia $via]
            }
            via {
                set via [$block findVia [lindex $line 2]]
                if {$via eq "NULL"} { error "$route_name: the input has no via [lindex $line 2]" }
                dict set junctions [lindex $line 1] [$encoder addVia $via]
            }
            rect { $encoder addRect {*}[lrange $line 1 end] }
            iterm { $encoder addITerm [[$block findInst [lindex $line 1]] findITerm [lindex $line 2]] }
            bterm { $encoder addBTerm [$block findBTerm [lindex $line 1]] }
            end {
                $encoder end
                lappend spliced $name
            }
        }
    }
    close $channel

    set check_start [clock seconds]
    lassign [check_die $report_dir/${route_name}_drc.rpt $round] markers new_markers
    dict set times check_$round [expr {[clock seconds] - $check_start}]
    lappend round_lines [format "round %d: %d nets routed, %d obstructions, %d router violations, %d markers, %d on listed nets" \
        $round [llength $round_nets] [llength $blockages] $router_violations $markers [llength $new_markers]]
    puts "$route_name: [lindex $round_lines end]"

    # corner spacing at listed line ends
    # Such a marker pairs a listed wire's end with a held one's on the next
    # track, their corners less than 20 nm apart. The listed end is drawn
    # 1 nm past the held end, which turns the corners into a parallel run
    # at the track spacing, and the die is checked again.
    set extended [extend_line_ends $new_markers]
    if {$extended} {
        set check_start [clock seconds]
        lassign [check_die $report_dir/${route_name}_drc.rpt $round.1] markers new_markers
        dict incr times check_$round [expr {[clock seconds] - $check_start}]
        lappend round_lines [format "round %d: %d listed line ends extended, %d markers, %d on listed nets" \
            $round $extended $markers [llength $new_markers]]
        puts "$route_name: [lindex $round_lines end]"
    }
    # A router violation on a listed net is also a marker of the die check,
    # so the next round routes that net again with an obstruction over it.
    if {![llength $new_markers] || $round >= $max_rounds} break

    set offenders {}
    foreach marker $new_markers {
        lassign $marker type sources layer box nets
        lassign $box x1 y1 x2 y2
        lappend blockages [list $layer [expr {$x1 - 10}] [expr {$y1 - 10}] [expr {$x2 + 10}] [expr {$y2 + 10}]]
        foreach name $nets { dict set offenders $name 1 }
    }
    set round_nets [dict keys $offenders]
}

# Every listed net with two or more pins must have come back routed.
set unrouted {}
dict for {name net} $listed {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}

# held nets that the last scratch route's violations pair with a listed net
set blocking {}
if {$router_violations} {
    set channel [open $report_dir/${route_name}_route_drc.rpt]
    foreach {match sources} [regexp -all -inline -line {srcs: (.*)$} [read $channel]] {
        set names [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] { set name }]
        set plain [lmap name $names { string map {\\ ""} $name }]
        if {![llength [lmap name $plain { if {![dict exists $plain_names $name]} continue; set name }]]} continue
        foreach name $names plain_name $plain {
            if {![dict exists $plain_names $plain_name] && $name ni {VDD VSS}} { dict set blocking $name 1 }
        }
    }
    close $channel
    set channel [open $work_dir/blocking_nets.txt w]
    puts $channel [join [dict keys $blocking] "\n"]
    close $channel
}

# every held net's wires and the supply's special wires as in the input
set compare_start [clock seconds]
write_def $work_dir/output.def
set compare_status [catch {
    exec python3 $project_dir/scripts/compare_wires.py --allow $route_nets_file $input_def $work_dir/output.def
} compare_log]
set channel [open $work_dir/compare.txt w]
puts $channel $compare_log
close $channel
dict set times compare [expr {[clock seconds] - $compare_start}]
regexp {nets that differ outside the allowed list: (\d+)} $compare_log -> held_changed
if {![info exists held_changed]} { error "$route_name: the wire comparison did not run, see $work_dir/compare.txt" }

set failed [expr {$router_violations > 0 || [llength $new_markers] > 0 || [llength $unrouted] > 0 || $compare_status}]
if {$failed} {
    write_db [file rootname $route_output]_failed.odb
} else {
    write_db $route_output
}
file delete $round_db $check_db
dict set times total [expr {[clock seconds] - $start}]

set channel [open $report_dir/$route_name.txt w]
puts $channel "input: $route_input"
puts $channel "listed nets: [dict size $listed] ($stripped had wires, destroyed here)"
puts $channel [join $round_lines "\n"]
puts $channel "listed nets left without wires: [llength $unrouted] [lrange $unrouted 0 9]"
puts $channel "router violations in the last scratch route: $router_violations"
if {[dict size $blocking]} {
    puts $channel "held nets in those violations: [dict size $blocking] (listed in $work_dir/blocking_nets.txt; add them to ROUTE_NETS to route them again)"
}
puts $channel "held nets whose wires differ from the input: $held_changed"
puts $channel "router check over the die: $markers markers, [llength $new_markers] of them on listed nets"
foreach marker [lrange $new_markers 0 49] {
    lassign $marker type sources layer box
    puts $channel "  $type on $layer at $box: $sources"
}
dict for {step seconds} $times { puts $channel "time $step: $seconds s" }
puts $channel "result: [expr {$failed ? "FAILED, written to [file rootname $route_output]_failed.odb" : "written to $route_output"}]"
close $channel
puts [exec cat $report_dir/$route_name.txt]
if {$failed} { error "$route_name: violations left on the routed nets, see $report_dir/$route_name.txt" }
