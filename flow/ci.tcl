source [file join [file dirname [info script]] setup.tcl]

set failures 0
proc verdict {name ok detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

open_stage $build_dir/gplace.odb $slow_corner
set block [ord::get_db_block]

# constraints: any error or unmatched object fails
utl::teeStringBegin
set read [catch {read_sdc $func_sdc} message]
set text [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $text]
verdict sdc_read [expr {!$read}] [expr {$read ? $message : [file tail $func_sdc]}]
verdict sdc_objects [expr {[llength $warnings] == 0}] \
    [expr {[llength $warnings] ? [join $warnings "; "] : "every object matched"}]

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay \
    -no_output_delay -loops -generated_clocks
set text [utl::teeStringEnd]
set problems [regexp -all -inline -line {^Warning: .*$} $text]
verdict constrained [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "check_setup clean"}]

# macros: inside the core, on the grid, apart and fixed
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set bad {}
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "$name outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend bad "$name off the manufacturing grid" }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "$name [$macro getPlacementStatus]"
    }
    foreach other $macros {
        if {$other ne $macro && [$other getName] > $name} {
            set next [$other getBBox]
            if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
                && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
                lappend bad "$name overlaps [$other getName]"
            }
        }
    }
}
verdict macros [expr {[llength $bad] == 0 && [llength $macros] == 9}] \
    [expr {[llength $bad] ? [join $bad "; "] : "[llength $macros] macros legal"}]

# supplies
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
verdict supply_pins [expr {[llength $open] == 0}] \
    [expr {[llength $open] ? "[llength $open] open, first [lrange $open 0 4]" : "every supply pin connected"}]
# Globally placed cells sit off their rows, so the grid check looks at the
# fixed instances alone; this session writes nothing back.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus NONE }
}
foreach net {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net} message]}]
    verdict grid_$net $connected [expr {$connected ? "check_power_grid clean" : $message}]
}

if {$failures} {
    puts "ci: $failures checks failed"
    exit 1
}
puts "ci: all checks passed"
