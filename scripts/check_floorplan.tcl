source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/scan_chains.tcl

set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL database: none loaded (openroad -db DATABASE)"
    exit 2
}
set dbu [$block getDefUnits]
set failures 0

proc verdict {name ok detail} {
    puts [format "%-4s %-16s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

proc um {value} { return [expr {$value / double($::dbu)}] }

proc area {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}]
}

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# utilization before repair: cells the resizer added carry the source type TIMING.
# Fill (CORE_SPACER) is left out, so that a finished database reads as its placement.
set before 0.0
set after 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set after [expr {$after + [area $inst]}]
    if {[$inst getSourceType] ne "TIMING"} { set before [expr {$before + [area $inst]}] }
}
set utilization [expr {100 * $before / $core_area}]
verdict utilization [expr {abs($utilization - 52.0) <= 2.0}] \
    [format "%.2f%% before repair (target 52 +/- 2), %.2f%% now, fill left out" $utilization [expr {100 * $after / $core_area}]]

set aspect [expr {double([$core dx]) / [$core dy]}]
verdict aspect_ratio [expr {abs($aspect - 1.2) <= 0.05}] \
    [format "%.3f (%.2f x %.2f um, target 1.2 +/- 0.05)" $aspect [um [$core dx]] [um [$core dy]]]

# macros
set expected {
    u_main0 MY u_main1 R0 u_main2 MY u_main3 R0
    u_main4 MY u_main5 R0 u_backa MY u_backb R0 u_count MY
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set wrapper [lindex [split [string map {\\ ""} [$inst getName]] .] end-1]
        dict set macros $wrapper $inst
    }
}
set wrong {}
dict for {wrapper orientation} $expected {
    if {![dict exists $macros $wrapper]} {
        lappend wrong "$wrapper missing"
    } elseif {[[dict get $macros $wrapper] getOrient] ne $orientation} {
        lappend wrong "$wrapper [[dict get $macros $wrapper] getOrient], not $orientation"
    }
}
verdict orientation [expr {![llength $wrong] && [dict size $macros] == 9}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "nine macros as planned"}]

set loose {}
dict for {wrapper inst} $macros {
    set box [$inst getBBox]
    set south [expr {[$box yMin] == [$core yMin]}]
    set north [expr {[$box yMax] == [$core yMax]}]
    if {[string match u_main\[0-3\] $wrapper] && !$south} { lappend loose "$wrapper off the south edge" }
    if {$wrapper ni {u_main0 u_main1 u_main2 u_main3} && !$north} { lappend loose "$wrapper off the north edge" }
    if {$wrapper in {u_main3 u_backb} && [$box xMax] != [$core xMax]} { lappend loose "$wrapper off the east edge" }
    if {$wrapper eq "u_count" && [$box xMin] != [$core xMin]} { lappend loose "$wrapper off the west edge" }
}
verdict tiers [expr {![llength $loose]}] \
    [expr {[llength $loose] ? [join $loose "; "] : "macros flush with the core edges in their tiers"}]

# keep-outs: a halo on every macro and no row inside it
set missing {}
set rows [$block getRows]
dict for {wrapper inst} $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend missing "$wrapper has no halo"
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [$halo xMin]}]
    set y0 [expr {[$box yMin] - [$halo yMin]}]
    set x1 [expr {[$box xMax] + [$halo xMax]}]
    set y1 [expr {[$box yMax] + [$halo yMax]}]
    foreach row $rows {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} {
            lappend missing "row [$row getName] inside the keep-out of $wrapper"
            break
        }
    }
}
verdict keep_outs [expr {![llength $missing]}] \
    [expr {[llength $missing] ? [join [lrange $missing 0 4] "; "] : "halos on every macro, rows clear"}]

# pins by side
set south_tier [lmap w {u_main0 u_main1 u_main2 u_main3} {dict get $macros $w}]
set north_tier [lmap w {u_main4 u_main5 u_backa u_backb} {dict get $macros $w}]
set band_low [tcl::mathfunc::max {*}[lmap m $south_tier {[$m getBBox] yMax}]]
set band_high [tcl::mathfunc::min {*}[lmap m $north_tier {[$m getBBox] yMin}]]
set west_column [tcl::mathfunc::min {*}[lmap m $south_tier {[$m getBBox] xMin}]]
set north_west [tcl::mathfunc::min {*}[lmap m $north_tier {[$m getBBox] xMin}]]
set die [$block getDieArea]

proc pin_box {bterm} {
    set boxes [lmap pin [$bterm getBPins] {$pin getBBox}]
    if {![llength $boxes]} { return {} }
    set box [lindex $boxes 0]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]]
}

proc side_of {box} {
    lassign $box x0 y0 x1 y1
    set die $::die
    if {$x0 == [$die xMin]} { return west }
    if {$x1 == [$die xMax]} { return east }
    if {$y0 == [$die yMin]} { return south }
    if {$y1 == [$die yMax]} { return north }
    return inside
}

set misplaced {}
set pin_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box $bterm]
    if {$box eq ""} {
        lappend misplaced "$name unplaced"
        continue
    }
    lassign $box x0 y0 x1 y1 layer
    dict set pin_layers [$layer getName] 1
    set side [side_of $box]
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {[string match key_* $name]} {
        set ok [expr {$side eq "west" && $y > $band_low && $y < $band_high}]
        set want "west edge of the middle band"
    } elseif {[string match result_* $name]} {
        set ok [expr {$side eq "east" && $y > $band_low && $y < $band_high}]
        set want "east edge of the middle band"
    } elseif {[string match reg_* $name] || $name in {core_clk core_rst_n}} {
        set ok [expr {$side eq "north" && $x < $north_west}]
        set want "north edge of the north-west region"
    } elseif {[string match scan_* $name] || $name eq "test_mode"} {
        set ok [expr {$side eq "south" && $x < $west_column}]
        set want "south edge of the west column"
    } else {
        set ok 0
        set want "a planned side"
    }
    if {!$ok} { lappend misplaced [format "%s on %s at (%.1f, %.1f), not on the %s" $name $side [um $x] [um $y] $want] }
}
set clock [pin_box [$block findBTerm core_clk]]
if {$clock ne ""} {
    set x [expr {([lindex $clock 0] + [lindex $clock 2]) / 2}]
    if {$north_west - $x > 10 * $dbu} {
        lappend misplaced [format "core_clk at x %.1f, more than 10 um west of the north tier" [um $x]]
    }
}
verdict pin_sides [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] "; "] : "every pin on its side"}]

# routing layers
set allowed {M1 M2 M3 M4 M5 M6 M7}
set above {}
foreach layer [dict keys $pin_layers] {
    if {$layer ni $allowed} { lappend above "pin layer $layer" }
}
set wired 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    incr wired
    $decoder begin [$net getWire]
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] ni $allowed && [$layer getType] eq "ROUTING"} {
            lappend above "[$net getName] on [$layer getName]"
            break
        }
    }
}
if {$max_routing_layer ne "M7"} { lappend above "flow routes signals up to $max_routing_layer" }
verdict routing_layers [expr {![llength $above]}] \
    [expr {[llength $above] ? [join $above "; "] : "signals on M1 to M7 ($wired nets routed)"}]

# scan: every flop a scan flop but the synchronizers'
set synchronizers {}
set channel [open $report_dir/synchronizers.txt]
foreach line [split [read $channel] "\n"] {
    if {![string match #* $line] && [string trim $line] ne ""} { lappend synchronizers [lindex $line 0] }
}
close $channel
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ ""} [$inst getName]]
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master]} {
        set synchronizer 0
        foreach path $synchronizers {
            if {[string first $path. $name] == 0
                && [regexp {^stage[123](\[|\$|$)} [string range $name [string length $path.] end]]} {
                set synchronizer 1
            }
        }
        if {!$synchronizer} { lappend plain "$name $master" }
    }
}
verdict scan_flops [expr {![llength $plain] && [llength $scan_flops]}] \
    [expr {[llength $plain] ? "[llength $plain] plain flops, first [lrange $plain 0 2]" : "[llength $scan_flops] scan flops, synchronizers plain"}]

# chains: walk each from scan_in to scan_out through buffers
proc loads_through_buffers {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue $out }
            } elseif {[string match AND2* $master]} {
                # the test_mode gate before a scan_out port and its output
                # buffer: walked on only where the gate's other input is
                # test_mode, so that no functional gate joins a chain
                set gated 0
                foreach input [$inst getITerms] {
                    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                    foreach bterm [[$input getNet] getBTerms] {
                        if {[$bterm getName] eq "test_mode"} { set gated 1 }
                    }
                }
                set out [[$inst findITerm Y] getNet]
                if {$gated && $out ne "NULL"} { lappend queue $out }
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
    }
    return $found
}

set problems {}
set lengths {}
set seen {}
set traced {}
for {set i 0} {$i < $scan_chain_count} {incr i} {
    set net [[$block findBTerm "scan_in\[$i\]"] getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
        set next [loads_through_buffers $net]
        set flops [lsearch -all -inline -index 0 $next flop]
        set ports [lsearch -all -inline -index 0 $next port]
        if {[llength $flops] == 1 && ![llength $ports]} {
            set flop [lindex $flops 0 1]
            if {[dict exists $seen $flop]} { lappend problems "chain $i meets [$flop getName] twice"; break }
            dict set seen $flop $i
            set domain [clock_domain $flop]
            if {($i == 0) != ($domain eq "reg_clk")} { lappend problems "chain $i holds [$flop getName] of $domain" }
            lappend traced "$i $length [string map {\\ ""} [$flop getName]]"
            incr length
            set net [[$flop findITerm QN] getNet]
        } elseif {![llength $flops] && $ports eq [list [list port "scan_out\[$i\]"]]} {
            set ended 1
            break
        } else {
            lappend problems "chain $i branches or breaks after $length flops"
            break
        }
    }
    if {!$ended} { lappend problems "chain $i does not reach scan_out\[$i\]" }
    lappend lengths $length
}
if {[dict size $seen] != [llength $scan_flops]} {
    lappend problems "[expr {[llength $scan_flops] - [dict size $seen]}] scan flops on no chain"
}
set core_lengths [lrange $lengths 1 end]
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    lappend problems "core chains unbalanced: $core_lengths"
}
set recorded {}
if {[file exists $report_dir/scan_chains.txt]} {
    set channel [open $report_dir/scan_chains.txt]
    foreach line [split [read $channel] "\n"] {
        if {![string match #* $line] && [string trim $line] ne ""} { lappend recorded $line }
    }
    close $channel
}
if {$recorded ne $traced} { lappend problems "scan_chains.txt differs from the stitched order" }
verdict scan_chains [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "8 chains of $lengths flops, as recorded"}]

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
