# usage: SPARE_DUMP=spares.txt openroad -no_init -no_splash -exit -db final.odb scripts/spare_dump.tcl

proc fail {message} {
    puts "spare dump FAIL: $message"
    exit 1
}

if {![info exists ::env(SPARE_DUMP)] || $::env(SPARE_DUMP) eq ""} {
    fail "SPARE_DUMP is not set"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no database is loaded"
}
set units [$block getDbUnitsPerMicron]

proc microns {value} {
    return [format %.4f [expr {double($value) / $::units}]]
}

# Records, one a line, fields separated by spaces and coordinates in um:
#   die XMIN YMIN XMAX YMAX
#   macro NAME XMIN YMIN XMAX YMAX             (box with its halo)
#   inst NAME MASTER CLASS X Y [PIN DIRECTION NET OTHERS]...
#   unplaced NAME MASTER CLASS
# X Y is the cell's centre. Pins are listed for spare and tie cells only,
# each with its net (or -) and the number of other pins on that net.
if {[catch {open $::env(SPARE_DUMP) w} channel]} {
    fail "cannot write $::env(SPARE_DUMP): $channel"
}
fconfigure $channel -buffering full

set die [$block getDieArea]
puts $channel "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"

set directions {INPUT in OUTPUT out}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    set type [$master getType]

    # class of the cell
    if {[$master isBlock]} {
        set class block
    } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $master_name]} {
        set class fill
    } elseif {$type eq "CORE_WELLTAP" || [string match TAP* $master_name]} {
        set class tap
    } elseif {$type in {CORE_TIEHIGH CORE_TIELOW} || [string match TIE* $master_name]} {
        set class tie
    } elseif {[regexp {^spare_g[0-9][0-9]+_} $name]} {
        set class spare
    } else {
        set class logic
    }

    if {![$inst isPlaced]} {
        puts $channel "unplaced $name $master_name $class"
        continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set record "inst $name $master_name $class $x $y"

    if {$class in {spare tie}} {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set direction inout
            if {[dict exists $directions [$mterm getIoType]]} {
                set direction [dict get $directions [$mterm getIoType]]
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                append record " [$mterm getName] $direction - 0"
            } else {
                set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
                append record " [$mterm getName] $direction [$net getName] $others"
            }
        }
    }
    puts $channel $record

    if {$class eq "block"} {
        set left 0
        set bottom 0
        set right 0
        set top 0
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set left [$halo xMin]
            set bottom [$halo yMin]
            set right [$halo xMax]
            set top [$halo yMax]
        }
        puts $channel [format "macro %s %s %s %s %s" $name \
            [microns [expr {[$box xMin] - $left}]] [microns [expr {[$box yMin] - $bottom}]] \
            [microns [expr {[$box xMax] + $right}]] [microns [expr {[$box yMax] + $top}]]]
    }
}
close $channel
