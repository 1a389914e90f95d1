source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan_chains.tcl]

open_stage $build_dir/scan.odb $slow_corner
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
read_sdc $func_sdc
restrict_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# one tie cell for each load, and ABC's buffers out: repair buffers with wires known
foreach {cell pin} [list $tie_low_cell L $tie_high_cell H] {
    set library [get_name [get_property [get_lib_cells */$cell] library]]
    repair_tie_fanout -separation 0 $library/$cell/$pin
}
remove_buffers
buffer_ports -inputs -outputs

repair_test_nets {global_placement -timing_driven -density 0.60}

stitch_scan_chains $report_dir/scan_chains.txt
global_connect

save_stage gplace
