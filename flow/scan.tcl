source [file join [file dirname [info script]] setup.tcl]

open_stage $build_dir/grid.odb $slow_corner
set block [ord::get_db_block]
set db [ord::get_db]

# synchronizer flops stay plain
set synchronizers {}
set channel [open $report_dir/synchronizers.txt]
foreach line [split [read $channel] "\n"] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lappend synchronizers [lindex $line 0]
}
close $channel

proc plain_name {inst} { return [string map {\\ ""} [$inst getName]] }

proc is_synchronizer {inst} {
    set name [plain_name $inst]
    foreach path $::synchronizers {
        if {[string first $path. $name] == 0
            && [regexp {^stage[123](\[|\$|$)} [string range $name [string length $path.] end]]} {
            return 1
        }
    }
    return 0
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "port $name has no net" }
    return [$bterm getNet]
}

# swap
# SDFH has pins that DFFHQN lacks, so odb can't swap the master in place: each
# flop is rebuilt under its own name on the same nets.
set scan_enable [port_net scan_en]
set swapped 0
set kept {}
set stray {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d+)(_ASAP7_75t_\w+)$} $master -> drive flavour]} {
        if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master]} { lappend stray "[plain_name $inst] $master" }
        continue
    }
    if {[is_synchronizer $inst]} {
        lappend kept [plain_name $inst]
        continue
    }
    set scan_master [$db findMaster SDFH$drive$flavour]
    if {$scan_master eq "NULL"} { error "no SDFH$drive$flavour for [plain_name $inst]" }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $stray]} {
    error "flip-flops without a scan twin: [join $stray {, }]"
}
foreach path $synchronizers {
    if {[lsearch -glob $kept $path.stage*] < 0} { error "no flip-flops found for synchronizer $path" }
}
global_connect

set channel [open $report_dir/scan_swap.txt w]
puts $channel "swapped to SDFH: $swapped"
puts $channel "synchronizer flops kept: [llength $kept]"
foreach name [lsort -dictionary $kept] { puts $channel "  $name" }
close $channel
puts "scan swap: $swapped flops, [llength $kept] synchronizer flops kept"

save_stage scan
