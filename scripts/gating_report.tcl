# Gating-check slack of every root gate and of the key stage's gate, and the
# clock insertion delay, on the final database at one corner (design review
# R10). A report, not a check: the sign-off command judges the same slack.
# usage: CORNER=SS openroad -no_init -no_splash -exit scripts/gating_report.tcl
source [file join [file dirname [info script]] .. flow setup.tcl]

set corner [setting CORNER $slow_corner]
foreach vt [setting GATING_EXTRA_VT {}] { lappend vt_list $vt }
set spef [setting SPEF_FILE $build_dir/final.spef]
foreach file [list $build_dir/final.odb $spef $func_sdc] {
    if {![file exists $file]} { error "gating report: missing $file" }
}
open_stage $build_dir/final.odb $corner
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $spef

set gates {u_clock_root.u_pipeline_gate u_clock_root.u_update_gate u_clock_root.u_filter_gate
    u_clock_root.u_statistics_gate u_key_stage.u_key_gate}
puts [format "gating check at %s, func (ps)" $corner]
puts [format "%-32s %10s %10s %10s" gate slack "clock at" "enable rise"]
foreach gate $gates {
    set pin [get_pins $gate.u_icg/ENA]
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack == 1e30} { error "gating report: no timed path to $gate.u_icg/ENA" }
    puts [format "%-32s %10.1f %10.1f %10.1f" $gate $slack \
        [get_property [get_pins $gate.u_icg/CLK] arrival_max_rise] [get_property $pin arrival_max_rise]]
}
puts [format "core_clk mean register arrival (insertion delay) at %s: %.1f ps" $corner [mean_clock_arrival core_clk]]
