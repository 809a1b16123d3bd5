# Clock trees below the clock gates

# Walk the tree below each gate
# Every clock gate must drive buffers alone, and no driver below it may
# take more than the cells' fanout limit in sinks. A gate with registers on
# its own output, or a driver with too many sinks, stops the stage.
proc check_gate_trees {block fanout_limit} {
    set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
    set gates 0
    set buffers 0
    set registers 0
    set faults {}
    foreach gate [$block getInsts] {
        if {[$gate getMaster] ne $gate_master} continue
        incr gates
        set pending [list [[$gate findITerm GCLK] getNet]]
        set level 0
        while {[llength $pending]} {
            set next {}
            foreach net $pending {
                set sinks {}
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend sinks $iterm
                    }
                }
                if {[llength $sinks] > $fanout_limit} {
                    lappend faults "[$gate getName]: [$net getName] has [llength $sinks] sinks"
                }
                foreach iterm $sinks {
                    set inst [$iterm getInst]
                    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                        incr buffers
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend next [$output getNet]
                            }
                        }
                    } else {
                        if {$level == 0} {
                            lappend faults "[$gate getName]: [$inst getName] hangs on the gate's own output"
                        }
                        incr registers
                    }
                }
            }
            set pending $next
            incr level
        }
    }
    puts "gate_trees: $gates gates drive $registers sinks through $buffers buffers"
    foreach fault [lrange $faults 0 19] {
        puts "gate_trees: $fault"
    }
    if {[llength $faults]} {
        error "gate_trees: [llength $faults] faults below the clock gates"
    }
}
