# Port-path figures of one scene

namespace eval qskew {}

# Append the port figures of the loaded scene to a figures file, for every
# clock whose port delays at_mean_arrival referenced to a register's clock pin:
#   port_reference_CLOCK     arrival at the reference pin, midway between early and late
#   port_reference_late_CLOCK, port_reference_early_CLOCK  its late and early arrivals
#   port_reference_offset_CLOCK  distance of the reference arrival from the mean
#   port_input_setup_CLOCK   worst slack of the paths from input ports launched by CLOCK
#   port_output_setup_CLOCK  worst slack of the paths to output ports captured by CLOCK
#   port_input_hold_CLOCK, port_output_hold_CLOCK  the same for hold
# Times in ps; "-" where no such path is timed. Returns the figures as a dict.
proc qskew::port_figures {path} {
    # Requireds are only found for endpoints unless asked for
    sta::worst_slack_cmd max
    sta::find_requireds

    # Reference pins, one a clock
    set references [dict create]
    if {[array exists ::clock_arrival::chosen]} {
        foreach key [lsort [array names ::clock_arrival::chosen]] {
            set clock [lindex [split $key ,] 0]
            set pin $::clock_arrival::chosen($key)
            if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
                error "qskew::port_figures: at_mean_arrival chose more than one reference pin for $clock"
            }
            dict set references $clock $pin
        }
    }

    # An input port's data tags carry the clock of its input delay, and the
    # slack of a tag at the port is the worst over every path it starts
    set worst [dict create]
    foreach port [all_inputs -no_clocks] {
        set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
        foreach side {max min} {
            foreach edge {rise fall} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set tagged [$paths next]
                    if {[string first "(clock " [$tagged tag]] >= 0} continue
                    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) [v^] } [$tagged tag] -> clock]} continue
                    qskew::keep_worst worst $clock,input,$side [$tagged slack]
                }
                $paths finish
            }
        }
    }

    # Paths to output ports fall in their capture clock's path group, which
    # keeps its own worst path at each port
    set outputs [all_outputs]
    foreach side [expr {[llength $outputs] ? {max min} : {}}] {
        foreach end [find_timing_paths -to $outputs -path_delay $side -group_path_count [llength $outputs] -endpoint_path_count 1] {
            set clock [$end target_clk]
            if {$clock eq "NULL"} continue
            qskew::keep_worst worst [sta::get_name $clock],output,$side [$end slack]
        }
    }

    set clocks [dict keys $references]
    foreach key [dict keys $worst] {
        set clock [lindex [split $key ,] 0]
        if {![dict exists $references $clock]} {
            error "qskew::port_figures: ports are timed against $clock, but at_mean_arrival chose no reference pin for it"
        }
    }

    set figures [dict create]
    foreach clock [lsort $clocks] {
        qskew::check_name $clock clock
        set pin [dict get $references $clock]
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $arrivals $clock] || [dict size [dict get $arrivals $clock]] != 1} {
            error "qskew::port_figures: no single-corner arrival of $clock at its reference pin [sta::get_full_name $pin]"
        }
        set reference [lindex [dict get $arrivals $clock] 1]
        dict set figures port_reference_$clock [qskew::format_time [qskew::seconds_to_ps $reference]]

        # A fresh session picks the register nearest the mean again, so the
        # budget can jump by twice this distance once the mean moves
        lassign [::clock_arrival::measure $clock] name pins means
        if {[dict size $means] != 1} {
            error "qskew::port_figures: no single-corner mean arrival of $clock"
        }
        set offset [expr {abs($reference - [lindex $means 1])}]
        dict set figures port_reference_offset_$clock [qskew::format_time [qskew::seconds_to_ps $offset]]

        # Setup budgets count from the reference's late arrival and hold
        # budgets from its early one, so write both
        set vertex [lindex [$pin vertices] 0]
        foreach {name side} {late max early min} {
            set times [dict filter [::clock_arrival::edges $vertex rise $side] key [list $clock * rise]]
            if {[dict size $times] != 1} {
                error "qskew::port_figures: no single $name arrival of $clock at its reference pin [sta::get_full_name $pin]"
            }
            dict set figures port_reference_${name}_$clock [qskew::format_time [qskew::seconds_to_ps [lindex $times 1]]]
        }
        foreach {check side} {setup max hold min} {
            foreach kind {input output} {
                set value -
                if {[dict exists $worst $clock,$kind,$side]} {
                    set value [qskew::format_time [qskew::seconds_to_ps [dict get $worst $clock,$kind,$side]]]
                }
                dict set figures port_${kind}_${check}_$clock $value
            }
        }
    }

    set file [open $path a]
    dict for {key value} $figures { puts $file "$key $value" }
    close $file
    return $figures
}

proc qskew::keep_worst {variable key slack} {
    upvar $variable worst
    # An unconstrained tag has infinite slack
    if {abs($slack) >= 1e29} return
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
    }
}
