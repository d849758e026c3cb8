# quinag-skew rerouting noise

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc env_required {name} {
    set value [env_or $name ""]
    if {$value eq ""} {
        error "$name is not set"
    }
    return $value
}

# Database names of a pin's instance and net, "" where it has none
# The change list holds database names, whose escapes the timer's names drop.
proc pin_instance {pin} {
    foreach cell [get_cells -quiet -of_objects $pin] {
        if {$cell ne "NULL"} {
            return [[sta::sta_to_db_inst $cell] getName]
        }
    }
    return ""
}

proc pin_net {pin} {
    foreach net [get_nets -quiet -of_objects $pin] {
        if {$net ne "NULL"} {
            return [[sta::sta_to_db_net $net] getName]
        }
    }
    return ""
}

proc slack_text {value} {
    if {$value eq "" || [string match *INF* $value]} {
        return -
    }
    return [format %.3f [qskew::timer_to_ps $value]]
}

set started [clock milliseconds]
set out ""
if {[catch {
    source [file join [file dirname [file normalize [info script]]] .. tcl qskew qskew.tcl]
    set out [env_required QSKEW_OUT]
    file delete -force $out $out.tmp
    set reference [env_or QSKEW_REFERENCE ""]
    if {$reference ne "" && ![file readable $reference]} {
        error "cannot read the reference table $reference"
    }
    set scene [env_required QSKEW_SCENE]
    qskew::load_scene -odb [env_required QSKEW_ODB] -liberty [env_required QSKEW_LIBERTY] \
        -sdc [env_required QSKEW_SDC] -scene $scene -rc [env_required QSKEW_RC] -pass route \
        -spef [env_required QSKEW_SPEF] -sdc_vars [env_or QSKEW_SDC_VARS ""]
    set block [ord::get_db_block]

    # Collect the nets and cells of the change list
    # An endpoint is left out when its own net was edited, or when the register that captures or launches its worst path is clocked from an edited net, because its slack then moves by design.
    set touched_nets {}
    set touched_cells {}
    if {[env_or QSKEW_CHANGES ""] ne ""} {
        set records [qskew::read_records $::env(QSKEW_CHANGES)]
        qskew::check_records $::env(QSKEW_CHANGES) $records $qskew::change_fields qskew-changes
        foreach record [lrange $records 1 end] {
            lassign $record line kind fields
            switch $kind {
                insert {
                    lappend touched_cells [lindex $fields 0]
                    lappend touched_nets [lindex $fields 3] [lindex $fields 4]
                }
                remove {
                    lappend touched_cells [lindex $fields 0]
                    lappend touched_nets [lindex $fields 2] [lindex $fields 3]
                }
                resize {
                    set inst [$block findInst [lindex $fields 0]]
                    if {$inst ne "NULL"} {
                        foreach iterm [$inst getITerms] {
                            if {[$iterm getNet] ne "NULL"} {
                                lappend touched_nets [[$iterm getNet] getName]
                            }
                        }
                    }
                }
                move {
                    lappend touched_nets [lindex $fields 1] [lindex $fields 2]
                }
            }
        }
    }
    set touched_nets [lsort -unique $touched_nets]

    # Registers clocked from an edited net
    set moved {}
    foreach name $touched_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            lappend moved [[$iterm getInst] getName]
        }
    }
    set moved [lsort -unique [concat $moved $touched_cells]]

    # Write the slack of every endpoint
    set rows {}
    set skipped 0
    foreach pin [sta::endpoints] {
        set name [get_full_name $pin]
        if {[pin_net $pin] in $touched_nets} {
            incr skipped
            continue
        }
        set near 0
        if {[llength $moved]} {
            foreach delay {max min} {
                foreach path [find_timing_paths -to $pin -path_delay $delay] {
                    foreach end [list [get_property $path startpoint] $pin] {
                        if {[pin_instance $end] in $moved} {
                            set near 1
                        }
                    }
                }
            }
        }
        if {$near} {
            incr skipped
            continue
        }
        lappend rows [list $name [slack_text [get_property $pin slack_max]] [slack_text [get_property $pin slack_min]]]
    }
    set channel [open $out.tmp w]
    puts $channel "# endpoint setup hold ([lindex $scene 0], ps)"
    foreach row [lsort -index 0 $rows] {
        puts $channel [join $row]
    }
    close $channel
    file rename -force $out.tmp $out
    puts "qskew_noise: [llength $rows] endpoints written, $skipped left out as edited"

    # Compare with the reference table
    if {$reference ne ""} {
        set before [dict create]
        set channel [open $reference r]
        foreach line [split [read $channel] \n] {
            if {$line eq "" || [string index $line 0] eq "#"} {
                continue
            }
            if {[llength $line] != 3} {
                error "$reference: cannot read line '$line'"
            }
            dict set before [lindex $line 0] [lrange $line 1 2]
        }
        close $channel

        set compared 0
        set missing 0
        set losses {}
        foreach check {setup hold} {
            set sum($check) 0.0
            set worst($check) 0.0
            set best($check) 0.0
        }
        foreach row $rows {
            lassign $row name setup hold
            if {![dict exists $before $name]} {
                incr missing
                continue
            }
            incr compared
            foreach check {setup hold} old [dict get $before $name] new [list $setup $hold] {
                if {$old eq "-" || $new eq "-"} {
                    continue
                }
                set delta [expr {$new - $old}]
                set sum($check) [expr {$sum($check) + abs($delta)}]
                set worst($check) [expr {min($worst($check), $delta)}]
                set best($check) [expr {max($best($check), $delta)}]
                lappend losses [list $delta $check $name $old $new]
            }
        }
        puts "qskew_noise: $compared endpoints compared, $missing not in the reference"
        foreach check {setup hold} {
            puts [format "qskew_noise: %-5s mean change %.3f, worst loss %.3f, largest gain %.3f" $check \
                [expr {$compared ? $sum($check) / $compared : 0.0}] $worst($check) $best($check)]
        }
        foreach loss [lrange [lsort -real -index 0 $losses] 0 9] {
            lassign $loss delta check name old new
            puts [format "qskew_noise:   %-5s %8.3f  %s (%s to %s)" $check $delta $name $old $new]
        }
    }
    puts "qskew_noise: done in [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
} message]} {
    if {$out ne ""} {
        file delete -force $out.tmp
    }
    puts stderr "qskew_noise: $message"
    exit 1
}
exit 0
