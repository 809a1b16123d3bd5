# Electrical rules on nets that a mode holds constant
# Sign-off judges slew, capacitance and fanout on every net, in every mode,
# the nets that the mode holds constant by case analysis too. OpenSTA gives
# a constant net no slew, and every mode holds scan_en and test_mode, so
# repair_design and the flow's reports never saw those two trees. The
# four-lane derivative's placement left an inv_1 driving 1.5 mm of the scan
# enable's branch to four memory clock gates: 0.41 pF against 0.30 pF, and
# 2.60 ns of slew against 2.51 ns at the slow corner.
#
# with_ports_free MODES BODY lifts each mode's case analysis on ports, runs
# BODY in the caller's scope, and sets the case analysis again. MODES is a
# list of mode names, each read from constraints/MODE.sdc; the name "" stands
# for a session that read the one SDC $flow_sdc without modes. Only lines of
# the form 'set_case_analysis VALUE [get_ports NAME]' are lifted; case
# analysis on pins stays.
proc with_ports_free {modes body} {
    set cases {}
    foreach mode $modes {
        set sdc [expr {$mode eq "" ? $::flow_sdc : "constraints/$mode.sdc"}]
        set channel [open $sdc]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]\s*$} $line -> value port]} {
                lappend cases $mode $value $port
            } elseif {[regexp {^\s*set_case_analysis\s.*get_ports} $line]} {
                close $channel
                error "with_ports_free: $sdc: a case analysis on ports that this script cannot read: $line"
            }
        }
        close $channel
    }
    foreach {mode value port} $cases {
        if {$mode ne ""} {
            set_mode $mode
        }
        unset_case_analysis [get_ports $port]
    }
    set code [catch {uplevel 1 $body} result options]
    foreach {mode value port} $cases {
        if {$mode ne ""} {
            set_mode $mode
        }
        set_case_analysis $value [get_ports $port]
    }
    if {[lindex $modes 0] ne ""} {
        set_mode [lindex $modes 0]
    }
    return -options $options $result
}
