source [file join [file dirname [info script]] setup.tcl]

# The metal revision on the routed 1.3 base: the edits of
# scripts/metal_patch.py on free spare cells, each the nearest free spare of
# its kind to the logic that it joins. No cell is added, removed, moved or
# resized. The nets whose pins change lose their wires, for
# flow/search_route.tcl to route them alone.
set metal_input [file normalize [setting METAL_INPUT $build_dir/search/spare/final.odb]]
set metal_edits [file normalize [setting METAL_EDITS $build_dir/search/spare/metal/edits.txt]]
set metal_dir [file normalize [setting METAL_DIR $build_dir/search/spare/metal]]
set metal_output [setting METAL_OUTPUT $metal_dir/patched.odb]
# 80% of the libraries' 320 ps slew limit, and the reach of a buffer from
# the driver, in um
set slew_limit [setting METAL_SLEW_PS 256]
set buffer_reach [setting METAL_BUFFER_REACH 12]
# a trial times the edits with placement parasitics and writes no database
set trial [setting METAL_TRIAL 0]
file mkdir $metal_dir/reports

open_stage $metal_input $slow_corner
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $func_sdc

# free spares by kind
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(g\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} { set used 1 }
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${group}_tie")} { set used 1 }
    }
    if {!$used} { dict lappend free $kind $inst }
}

# names from the netlist, whose brackets the database keeps escaped
proc inst_named {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "metal: no instance $name" }
    return $inst
}

proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} {
        if {![string match metal_* $name]} { error "metal: no net $name" }
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# the nearest free spare of a kind, taken out of the free list
proc nearest_free {kind x y} {
    if {![dict exists $::free $kind] || ![llength [dict get $::free $kind]]} { error "metal: no free $kind spare left" }
    set best {}
    set best_distance {}
    foreach inst [dict get $::free $kind] {
        lassign [$inst getLocation] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
    return $best
}

proc note_net {net} {
    if {$net ne "NULL"} { dict set ::changed [$net getName] 1 }
}

proc endpoint_slacks {} {
    set lines {}
    foreach pattern {u_host.u_bridge_core.completion_set* u_host.u_reg_block.reg_rdata\[0\]* u_host.u_reg_block.reg_rdata\[1\]*} {
        foreach pin [get_pins -quiet "$pattern/D"] {
            lappend lines [format "%-60s %8.1f" [get_full_name $pin] [get_property $pin slack_max]]
        }
    }
    return $lines
}

if {$trial} {
    estimate_parasitics -placement
    set before [endpoint_slacks]
    set wns_before [sta::worst_slack -max]
}

# edits
set changed {}
set placed {}
set channel [open $metal_edits]
set edit_lines [split [string trim [read $channel]] "\n"]
close $channel
set joined {}
foreach line $edit_lines {
    set words [split $line]
    switch [lindex $words 0] {
        spare {
            lassign $words - label kind
            set xs {}
            set ys {}
            foreach name [lrange $words 3 end] {
                set anchor [inst_named $name]
                lassign [$anchor getLocation] x y
                lappend xs $x
                lappend ys $y
            }
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            set best [nearest_free $kind $x $y]
            lassign [$best getLocation] sx sy
            dict set placed $label [list $best [expr {hypot($sx - $x, $sy - $y) / $dbu}]]
        }
        pin {
            lassign $words - label pin name
            set inst [lindex [dict get $placed $label] 0]
            set iterm [$inst findITerm $pin]
            note_net [$iterm getNet]
            $iterm disconnect
            set net [net_named $name]
            if {![string match metal_* $name]} { lappend joined [list $label $pin $name] }
            $iterm connect $net
            note_net $net
        }
        out {
            lassign $words - label name
            set inst [lindex [dict get $placed $label] 0]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    note_net [$iterm getNet]
                    set net [net_named $name]
                    $iterm connect $net
                    note_net $net
                }
            }
        }
        move {
            lassign $words - name pin net_name
            set iterm [[inst_named $name] findITerm $pin]
            note_net [$iterm getNet]
            $iterm disconnect
            set net [net_named $net_name]
            $iterm connect $net
            note_net $net
        }
        default { error "metal: cannot read '$line'" }
    }
}

# buffers on long branches
# A spare that loads an existing net with too slow an edge (slew at its pin
# above METAL_SLEW_PS with placement parasitics) takes the net through the
# free buffer nearest the net's driver, if one lies within reach of it.
# Buffers are few near any one driver, so the slowest pins are served first.
estimate_parasitics -placement
set slow {}
foreach record $joined {
    lassign $record label pin name
    set inst [lindex [dict get $placed $label] 0]
    set slew [get_property [get_pins [$inst getName]/$pin] slew_max]
    if {$slew > $slew_limit} { lappend slow [list $slew $label $pin $name] }
}
set buffer_lines {}
foreach record [lsort -real -decreasing -index 0 $slow] {
    lassign $record slew label pin name
    set net [net_named $name]
    lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
    if {![llength [dict get $free buf]]} break
    set buffer [nearest_free buf $dx $dy]
    lassign [$buffer getLocation] bx by
    set reach [expr {hypot($bx - $dx, $by - $dy) / $dbu}]
    if {$reach > $buffer_reach} {
        dict lappend free buf $buffer
        lappend buffer_lines [format "  %s/%s: %.1f ps, no free buffer within %s um of the driver" $label $pin $slew $buffer_reach]
        continue
    }
    note_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    set iterm [[lindex [dict get $placed $label] 0] findITerm $pin]
    $iterm disconnect
    set branch [net_named metal_${label}_$pin]
    [$buffer findITerm Y] connect $branch
    $iterm connect $branch
    note_net $branch
    dict set placed ${label}_${pin}_buffer [list $buffer $reach]
    lappend buffer_lines [format "  %s/%s: %.1f ps, buffered by %s %.2f um from the driver" $label $pin $slew [$buffer getName] $reach]
}
puts "metal: [llength $slow] spare pins above $slew_limit ps"
puts [join $buffer_lines "\n"]

# spares chosen
# A spare's inputs that no edit joined stay on its tie net.
set report_lines {}
dict for {label record} $placed {
    lassign $record inst distance
    lappend report_lines [format "  %-10s %-24s %-22s %6.2f um from its logic" $label [$inst getName] [[$inst getMaster] getName] $distance]
}

if {$trial} {
    estimate_parasitics -placement
    set after [endpoint_slacks]
    set channel [open $metal_dir/reports/trial.txt w]
    puts $channel "spares chosen:"
    puts $channel [join $report_lines "\n"]
    puts $channel [format "setup WNS at SS with placement parasitics: %.1f ps before, %.1f ps after" $wns_before [sta::worst_slack -max]]
    puts $channel "setup slack of the changed endpoints (ps), before and after:"
    foreach line_before $before line_after $after {
        puts $channel [format "  %s -> %8.1f" $line_before [lindex $line_after end]]
    }
    foreach label [dict keys $placed] {
        set inst [lindex [dict get $placed $label] 0]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            puts $channel [format "  through %-10s %8.1f ps" $label [get_property $pin slack_max]]
        }
    }
    close $channel
    puts [exec cat $metal_dir/reports/trial.txt]
    exit
}

# nets whose pins changed lose their wires
set route_nets {}
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend route_nets $name }
}
write_db $metal_output
set channel [open $metal_dir/route_nets.txt w]
puts $channel [join $route_nets "\n"]
close $channel
set channel [open $metal_dir/changed_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] "\n"]
close $channel
set channel [open $metal_dir/used_spares.txt w]
dict for {label record} $placed { puts $channel [[lindex $record 0] getName] }
close $channel
set channel [open $metal_dir/reports/patched.txt w]
puts $channel "spares used: [dict size $placed]"
puts $channel [join $report_lines "\n"]
puts $channel "spare pins above $slew_limit ps with placement parasitics: [llength $slow]"
puts $channel [join $buffer_lines "\n"]
puts $channel "nets whose pins changed: [dict size $changed], of them to route: [llength $route_nets]"
foreach name [lsort [dict keys $changed]] { puts $channel "  $name" }
close $channel
puts [exec cat $metal_dir/reports/patched.txt]
