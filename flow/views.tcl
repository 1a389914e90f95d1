source [file join [file dirname [info script]] setup.tcl]

# revision, corner and mode
set source_dir [file normalize [setting VIEW_SOURCE $build_dir]]
set view_dir $source_dir/views
set corner [setting VIEW_CORNER $typical_corner]
set mode [setting VIEW_MODE func]
set mode_sdc [dict get [dict create func $func_sdc shift $shift_sdc] $mode]
file mkdir $view_dir

# Vt beyond the base's, SLVT for the speed grade
lappend vt_list {*}[setting VIEW_EXTRA_VT {}]

# Each corner's timing model is written in a session of its own, since with
# several corners loaded the fast model takes the slow corner's clock-to-output.
open_stage $source_dir/final.odb $corner

# A cell without Liberty would drop its arcs from the model without a message.
set untimed {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $untimed || [sta::find_liberty_cell $name] ne "NULL"} continue
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            lappend untimed $name
            break
        }
    }
}
if {[llength $untimed]} {
    error "views: no Liberty for [join $untimed] in $vt_list at $corner"
}

source $platform_dir/setRC.tcl
set ::clock_tree_built 1

# The session reads a copy of the SDC without its set_driving_cell lines,
# because write_timing_model folds the clock port's driver into every arc
# (17 to 45 ps here), which makes hold at the top look better than in flat
# timing. The drivers are put back for the written SDC, which keeps the
# conditions that the block was signed off under.
set channel [open $mode_sdc]
set sdc_lines [split [read $channel] \n]
close $channel
set drivers [lsearch -all -inline -regexp $sdc_lines {^\s*set_driving_cell\s}]
if {![llength $drivers]} {
    error "views: no set_driving_cell line in $mode_sdc, so the model may still count a driver"
}
set model_sdc $view_dir/${top}_${mode}_${corner}_model.sdc
set channel [open $model_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell\s}] \n]
close $channel

# The SPEF is read ahead of the SDC, because the SDC picks each port budget's
# reference register by its clock latency, and that needs the wires. It is
# read again afterwards, since the SDC's set_load is timed wrongly until then.
read_spef $source_dir/final.spef
read_sdc $model_sdc
read_spef $source_dir/final.spef
file delete $model_sdc

# timing model
if {$mode eq "func"} {
    write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
}

# insertion delay for the top's clock tree, from the bare clock pin
foreach clock {core_clk reg_clk} {
    puts [format "views: %s mean register arrival %.1f ps at %s in %s" \
        $clock [mean_clock_arrival $clock] $corner $mode]
}

# the block's own drivers, for the written SDC
foreach line $drivers {
    eval $line
}

# The SDC is written out rather than copied. The mode's SDC sources the
# sign-off command's script and measures the clock tree to pick its reference
# registers, while the written file holds plain commands with them named.
if {$corner eq $typical_corner} {
    write_sdc -no_timestamp $view_dir/${top}_$mode.sdc
}

# physical views, netlist and parasitics
if {$mode eq "func" && $corner eq $typical_corner} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
    file copy -force $source_dir/final.v $view_dir/$top.v
    file copy -force $source_dir/final.spef $view_dir/$top.spef
    file copy -force $source_dir/final.gds $view_dir/$top.gds
}
