# a net's wire shapes on one layer, as boxes, vias included
# The path iterator leaves out the router's patches (RECT), which callers
# that need them read from the wire's opcodes.
proc wire_boxes {net layer} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne $layer} continue
                    lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } elseif {[$shape getTechLayer] eq $layer} {
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $boxes
}
