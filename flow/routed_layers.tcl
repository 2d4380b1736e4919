# Signal layers of routed nets

# Count the routed signal nets, and those with a wire above a routing level
# The wire decoder walks each net's paths, since the Tcl interface gives no shape iterator.
proc routed_layer_counts {block top_level} {
    set decoder [odb::dbWireDecoder]
    set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT]
    set routed 0
    set high 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr routed
        $decoder begin $wire
        while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$code in $path_codes && [[$decoder getLayer] getRoutingLevel] > $top_level} {
                incr high
                break
            }
        }
    }
    return [list $routed $high]
}
