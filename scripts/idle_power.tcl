proc fail {message} {
    puts "idle FAIL: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

# standard-cell power of one window in mW, and the share of pins that the VCD annotates
proc window_power {vcd scope} {
    if {[catch {read_vcd -scope $scope $vcd} message]} {
        fail "read_vcd $vcd: $message"
    }
    sta::redirect_string_begin
    report_activity_annotation
    set annotation [sta::redirect_string_end]
    set counts [dict create]
    foreach line [split [string trim $annotation] "\n"] {
        if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
            fail "cannot read '$line' of report_activity_annotation"
        }
        dict set counts $origin $count
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    if {![dict exists $counts vcd] || $total == 0} {
        fail "read_vcd annotated no pins from $vcd"
    }
    report_power > [file rootname $vcd]_power.rpt
    lassign [sta::design_power [sta::cmd_scene]] \
        - - - total_w - - - - - - - - - - - - - - - macro_w - - - pad_w
    return [list [expr {($total_w - $macro_w - $pad_w) * 1e3}] [expr {100.0 * [dict get $counts vcd] / $total}]]
}

set odb_file [setting ODB_FILE]
set sdc_file [setting SDC_FILE]
set parasitics [setting PARASITICS]
set load_vcd [setting LOAD_VCD]
set idle_vcd [setting IDLE_VCD]
set scope [setting VCD_SCOPE]
set limit_pct [setting LIMIT_PCT]
foreach file [list $odb_file $sdc_file $load_vcd $idle_vcd] {
    if {![file exists $file]} {
        fail "missing $file"
    }
}

# typical corner, every Vt, and the macros' only view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
        if {[llength $found] != 1} {
            fail "expected one $group $vt TT library in $lib_dir, found [llength $found]"
        }
        lappend libs {*}$found
    }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    lappend libs $lib_dir/$macro.lib
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $libs {
    if {[catch {read_liberty $lib} message]} {
        fail "read_liberty $lib: $message"
    }
}
if {[catch {read_db $odb_file} message]} {
    fail "read_db $odb_file: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
    fail "read_sdc $sdc_file: $message"
}

# parasitics
# "estimate" is for trying the script on a placed database, and its figure is no sign-off figure.
if {$parasitics eq "estimate"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    if {[catch {estimate_parasitics -placement} message]} {
        fail "estimate_parasitics: $message"
    }
    set parasitics_note "parasitics estimated from placement"
} else {
    if {![file exists $parasitics]} {
        fail "missing $parasitics"
    }
    if {[catch {read_spef $parasitics} message]} {
        fail "read_spef $parasitics: $message"
    }
    set parasitics_note "parasitics from [file tail $parasitics]"
}

lassign [window_power $load_vcd $scope] load_mw load_annotated_pct
lassign [window_power $idle_vcd $scope] idle_mw idle_annotated_pct
if {$load_annotated_pct != $idle_annotated_pct} {
    fail "the windows annotate different pins ($load_annotated_pct% and $idle_annotated_pct%)"
}

# Pins missing from the VCD would take default activities, so the figure needs nearly all of them.
if {$load_annotated_pct < 95.0} {
    fail [format "the VCD annotates only %.1f%% of the pins" $load_annotated_pct]
}
if {$load_mw <= 0} {
    fail "full-load standard-cell power is $load_mw mW"
}

set ratio_pct [expr {100.0 * $idle_mw / $load_mw}]
set figure [format "idle %.3f mW over full load %.3f mW is %.1f%% (limit %s%%), standard cells at TT, %.1f%% of pins annotated, %s" \
    $idle_mw $load_mw $ratio_pct $limit_pct $load_annotated_pct $parasitics_note]
if {$ratio_pct <= $limit_pct} {
    puts "idle PASS: $figure"
    exit 0
}
fail $figure
