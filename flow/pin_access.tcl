# free M2 tracks over a cell's pins, among held wires
# A cell added on a routed database can only reach its M1 pins through the M2
# tracks that the held wires leave free over them. hold_m2 takes the names of
# the nets whose wires are not held.

proc tracks_between {low high} {
    set first [lsearch -sorted -integer -bisect $::track_ys $low]
    set found {}
    foreach y [lrange $::track_ys [expr {max($first, 0)}] end] {
        if {$y > $high} break
        if {$y >= $low} { lappend found $y }
    }
    return $found
}

proc add_held {x1 y1 x2 y2 name} {
    foreach y [tracks_between [expr {$y1 - 8}] [expr {$y2 + 8}]] {
        for {set bin [expr {$x1 / 1000}]} {$bin <= $x2 / 1000} {incr bin} { lappend ::held_m2($y,$bin) [list $x1 $x2 $name] }
    }
}

proc hold_m2 {block free_nets} {
    set tech [[ord::get_db] getTech]
    set ::m1 [$tech findLayer M1]
    set ::m2 [$tech findLayer M2]
    set ::track_ys [lsort -integer -unique [[$block findTrackGrid $::m2] getGridY]]
    array unset ::held_m2
    foreach net [$block getNets] {
        if {[dict exists $free_nets [$net getName]]} continue
        foreach box [wire_boxes $net $::m2] { add_held {*}$box [$net getName] }
    }
}

# fewest free tracks over any signal pin of a cell
# A track counts as free where no held M2 shape comes within 45 nm of the
# pin's centre line, room for a V1 landing and its line-end spacing.
proc pin_access {inst} {
    set master [$inst getMaster]
    lassign [$inst getLocation] origin_x origin_y
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set fewest 1000
    set own {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set own [[$iterm getNet] getName] 1 }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set free 0
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $::m1} continue
                set x1 [$box xMin]
                set y1 [$box yMin]
                set x2 [$box xMax]
                set y2 [$box yMax]
                if {$orient in {MX R180}} { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
                if {$orient in {MY R180}} { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
                set x [expr {$origin_x + ($x1 + $x2) / 2}]
                foreach y [tracks_between [expr {$origin_y + $y1 + 9}] [expr {$origin_y + $y2 - 9}]] {
                    set clear 1
                    for {set bin [expr {($x - 45) / 1000}]} {$bin <= ($x + 45) / 1000 && $clear} {incr bin} {
                        if {![info exists ::held_m2($y,$bin)]} continue
                        foreach span $::held_m2($y,$bin) {
                            lassign $span low high name
                            if {$low < $x + 45 && $high > $x - 45 && ![dict exists $own $name]} {
                                set clear 0
                                break
                            }
                        }
                    }
                    incr free $clear
                }
            }
        }
        set fewest [expr {min($fewest, $free)}]
    }
    return $fewest
}
