source [file join [file dirname [info script]] setup.tcl]

# Hand-off views of the final database: abstract LEF, Liberty timing model,
# netlist, SPEF and SDC. Each corner's Liberty model is written in a session
# of its own (VIEW_CORNER), since with several corners loaded the fast model
# takes the slow corner's clock-to-output times.
set corner [setting VIEW_CORNER $typical_corner]
set view_dir $build_dir/views
file mkdir $view_dir

open_stage $build_dir/final.odb $corner
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $build_dir/final.spef

# The timing model counts the driving cell that the SDC sets on every input
# (BUFx2), clock ports too; the integration notes say so.
write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib

if {$corner eq $typical_corner} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
    file copy -force $build_dir/final.v $view_dir/$top.v
    file copy -force $build_dir/final.spef $view_dir/$top.spef
    write_sdc -no_timestamp $view_dir/${top}_func.sdc
    file copy -force $build_dir/final.gds $view_dir/$top.gds
}
