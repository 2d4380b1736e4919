# Timing setup shared by the placement and timing stages

foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
source flow/wire_rc.tcl
set_dont_use $dont_use_cells
