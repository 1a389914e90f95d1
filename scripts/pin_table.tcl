set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "pin_table: no database loaded (openroad -db DATABASE)"
    exit 2
}
set dbu [$block getDefUnits]
set die [$block getDieArea]
set output [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : "doc/pins.csv"}]

proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }

# side and offset of every signal pin, the offset along its edge from the die's origin
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        error "pin_table: [$bterm getName] has [llength $bpins] pins"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
        set side west
        set offset $y
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
        set offset $y
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
        set offset $x
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
        set offset $x
    } else {
        error "pin_table: [$bterm getName] is on no edge of the die"
    }
    set direction [string tolower [$bterm getIoType]]
    lappend rows [list $side $offset [$bterm getName] $direction [[$box getTechLayer] getName]]
}

# sides in the order north, east, south, west, each from its lower coordinate
set order {north 0 east 1 south 2 west 3}
set rows [lsort -command {apply {{a b} {
    set by_side [expr {[dict get $::order [lindex $a 0]] - [dict get $::order [lindex $b 0]]}]
    if {$by_side} { return $by_side }
    return [expr {[lindex $a 1] - [lindex $b 1]}]
}}} $rows]

set channel [open $output w]
puts $channel "side,offset (um),pin,direction,layer"
foreach row $rows {
    lassign $row side offset name direction layer
    puts $channel "$side,[um $offset],$name,$direction,$layer"
}
close $channel
puts "pin_table: [llength $rows] pins written to $output"
