source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] wire_shapes.tcl]
source [file join [file dirname [info script]] pin_access.tcl]

# Spare groups for the 1.3 base, added to the routed release 1.1 base as an
# all-layer ECO. Every other cell keeps its place, the fill under a spare is
# dropped, and only the new tie nets are left for flow/search_route.tcl.
set spare_input [file normalize [setting SPARE_INPUT $build_dir/search/final.odb]]
set spare_spef [file normalize [setting SPARE_SPEF $build_dir/search/final.spef]]
set spare_dir [file normalize [setting SPARE_DIR $build_dir/search/spare]]
file mkdir $spare_dir/reports

open_stage $spare_input $slow_corner
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc microns {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

# setup slack of the logic, for the drive of each group
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $spare_spef

# cells, free sites and keep-outs for the group sites
set channel [open $spare_dir/sites_input.txt w]
set core [$block getCoreArea]
puts $channel "core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$master isBlock]} {
        set halo [$inst getHalo]
        puts $channel "keepout [microns [expr {[$box xMin] - [$halo xMin]}]] [microns [expr {[$box yMin] - [$halo yMin]}]] \
            [microns [expr {[$box xMax] + [$halo xMax]}]] [microns [expr {[$box yMax] + [$halo yMax]}]]"
    } elseif {[$master getType] eq "CORE_SPACER"} {
        puts $channel "free $x $y [microns [$master getWidth]]"
    } elseif {[$master getType] eq "CORE"} {
        set worst 1e9
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} continue
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
        }
        puts $channel "cell [$inst getName] $x $y [format %.1f $worst]"
    }
}
close $channel

# group sites
set sites_log [exec python3 $project_dir/scripts/spare_sites.py $spare_dir/sites_input.txt \
    --radius [setting SPARE_RADIUS 20] --extra u_host.:2 --extra u_update.:2 --extra u_select.:2 \
    --strong-slack [setting SPARE_STRONG_SLACK 60] --output $spare_dir/sites.txt]
puts $sites_log

# fill out, with its places kept
set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
    }
}

# the groups
# kind, count, x1 cell, x2 cell
set suffix [dict get $vt_suffix $logic_vt]
set group_mix {
    nand2 2 NAND2x1 NAND2x2
    nor2  2 NOR2x1  NOR2x2
    inv   2 INVx1   INVx2
    ao21  1 AO21x1  AO21x2
    oa21  1 OA21x2  OA21x2
    oai21 1 OAI21x1 OAI21x1
    aoi22 1 AOI22x1 AOI22x1
    oai22 1 OAI22x1 OAI22x1
    xor2  1 XOR2x1  XOR2x2
    buf   1 BUFx2   BUFx4
}
set db [ord::get_db]
set spares {}
set tie_nets {}
set sites {}
set channel [open $spare_dir/sites.txt]
foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string match #* $line]} continue
    lassign $line number x y drive reason
    set group [format g%02d $number]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    dict set sites $group [list $x $y $drive $reason]

    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$suffix] spare_${group}_tielo]
    set net [odb::dbNet_create $block spare_${group}_tie]
    [$tie findITerm L] connect $net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend spares $tie
    lappend tie_nets [$net getName]
    foreach {kind count x1 x2} $group_mix {
        set cell [expr {$drive eq "x2" ? $x2 : $x1}]_ASAP7_75t_$suffix
        for {set index 1} {$index <= $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $cell] spare_${group}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $net }
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend spares $inst
        }
    }
}
close $channel
global_connect
set spare_names [dict create {*}[concat {*}[lmap inst $spares { list [$inst getName] 1 }]]]

# legalize the spares alone
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $spare_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# spots where an earlier attempt's tie route met a held wire
set avoided {}
foreach line [split [read [open [setting SPARE_AVOID /dev/null]]] "\n"] {
    if {[llength $line] != 4} continue
    lassign $line x1 y1 x2 y2
    lappend avoided [odb::dbBlockage_create $block [expr {$x1 - 1000}] [expr {$y1 - 300}] [expr {$x2 + 1000}] [expr {$y2 + 300}]]
}
detailed_placement

# pin access under held wires
# Every wire is held but the tie nets', and a later metal change reaches
# the outputs too, so each spare's pins need free M2 tracks. A spare without
# them gets a blockage over its spot, a micron wider each side, and the
# spares are legalized again.
hold_m2 $block [dict create {*}[concat {*}[lmap name $tie_nets { list $name 1 }]]]
# An XOR2's input pins are reached only where the router can pass between
# its inner M1 shapes, and with two free tracks the router shorted them to
# held wires, so it needs three.
set min_tracks [setting SPARE_ACCESS_TRACKS 2]
set xor_tracks [setting SPARE_XOR_TRACKS 3]
set access_passes [setting SPARE_ACCESS_PASSES 10]
set blockages {}
set access_lines {}
for {set pass 1} {1} {incr pass} {
    set poor {}
    foreach inst $spares {
        set needed [expr {[string match XOR2* [[$inst getMaster] getName]] ? $xor_tracks : $min_tracks}]
        if {[pin_access $inst] < $needed} { lappend poor $inst }
    }
    lappend access_lines "pass $pass: [llength $poor] spares with a pin of fewer than $min_tracks free M2 tracks ($xor_tracks for XOR2)"
    puts "spare: [lindex $access_lines end]"
    if {![llength $poor] || $pass > $access_passes} break
    foreach inst $poor {
        set box [$inst getBBox]
        lappend blockages [odb::dbBlockage_create $block [expr {[$box xMin] - 1000}] [$box yMin] [expr {[$box xMax] + 1000}] [$box yMax]]
    }
    detailed_placement
}
foreach blockage [concat $blockages $avoided] { odb::dbBlockage_destroy $blockage }
foreach inst $locked { $inst setPlacementStatus PLACED }

# fill back where no spare stands
set covered {}
foreach inst $spares {
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_dropped 0
foreach record $fill {
    lassign $record name master location orient status
    set width [[$db findMaster $master] getWidth]
    lassign $location x y
    set clear 1
    if {[dict exists $covered $y]} {
        foreach span [dict get $covered $y] {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
                set clear 0
                break
            }
        }
    }
    if {!$clear} {
        incr fill_dropped
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}
global_connect
check_placement -verbose

write_db $spare_dir/patched.odb
set channel [open $spare_dir/route_nets.txt w]
puts $channel [join $tie_nets "\n"]
close $channel

# each group's spread from its site
set channel [open $spare_dir/reports/patched.txt w]
puts $channel "groups: [dict size $sites]"
puts $channel "spares and tie cells added: [llength $spares]"
puts $channel "fill cells dropped under spares: $fill_dropped of [llength $fill]"
puts $channel "spots avoided after earlier tie routes: [llength $avoided]"
puts $channel [join $access_lines "\n"]
puts $channel $sites_log
set farthest 0
foreach inst $spares {
    regexp {^spare_(g\d+)_} [$inst getName] -> group
    lassign [dict get $sites $group] x y
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y) / $dbu}]
    set farthest [expr {max($farthest, $distance)}]
    puts $channel [format "  %s %s at (%.3f, %.3f), %.2f um from its site" [$inst getName] [[$inst getMaster] getName] \
        [microns [$box xMin]] [microns [$box yMin]] $distance]
}
puts $channel [format "largest distance of a spare from its group's site: %.2f um" $farthest]
close $channel
puts [format "spare: %d groups, %d cells, largest distance from a site %.2f um" [dict size $sites] [llength $spares] $farthest]
