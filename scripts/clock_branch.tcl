# Clock branch of a register

# Name the clock gate, port or other cell that drives a clock pin through the tree's buffers and inverters
# ITERM is the register's clock pin in the database. A register on an ungated branch gives "port core_clk".
proc clock_branch {iterm} {
    global clock_branch_of
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return "unconnected"
    }
    set seen {}
    while {1} {
        set key [$net getName]
        if {[info exists clock_branch_of($key)]} {
            set branch $clock_branch_of($key)
            break
        }
        lappend seen $key
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            set ports [$net getBTerms]
            set branch [expr {[llength $ports] ? "port [[lindex $ports 0] getName]" : "undriven"}]
            break
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set branch [string map {\\ ""} [$inst getName]]
            break
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            set branch "undriven"
            break
        }
    }
    foreach key $seen {
        set clock_branch_of($key) $branch
    }
    return $branch
}
