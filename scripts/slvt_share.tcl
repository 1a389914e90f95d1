# usage: ODB_FILE=build/emt/final.odb LIMIT_PCT=25 openroad -no_init -exit scripts/slvt_share.tcl

proc fail {message} {
    puts "slvt FAIL: $message"
    exit 1
}

foreach name {ODB_FILE LIMIT_PCT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set odb_file $::env(ODB_FILE)
set limit_pct $::env(LIMIT_PCT)
if {![file exists $odb_file]} {
    fail "missing $odb_file"
}
if {[catch {read_db $odb_file} message]} {
    fail "read_db $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$odb_file holds no block"
}

# standard cells by Vt
# Fill and decap are CORE SPACER in the kit's LEF and taps are CORE WELLTAP; macros are BLOCK.
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set name [$master getName]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}
        || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        fail "[$inst getName] is a $name, which has no known Vt"
    }
    dict incr counts $vt
}

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
    fail "$odb_file holds no standard cells"
}
set slvt [dict get $counts SL]
set share_pct [expr {100.0 * $slvt / $total}]
set figure [format "SLVT %d of %d standard cells, %.2f%% (limit %s%%; RVT %d, LVT %d)" \
    $slvt $total $share_pct $limit_pct [dict get $counts R] [dict get $counts L]]
if {$share_pct <= $limit_pct} {
    puts "slvt PASS: $figure"
    exit 0
}
fail $figure
