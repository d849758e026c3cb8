# quinag-skew route pass apply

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

# Run one step and print its time
proc timed {name body} {
    set started [clock milliseconds]
    uplevel 1 $body
    puts [format "qskew_route_apply: %-18s %7.1f s" $name [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# Destroy the routing of the named nets, returning how many had any
proc destroy_wires {block names} {
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

proc placement_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

set started [clock milliseconds]
set scratch {}
if {[catch {
    source [file join [file dirname [file normalize [info script]]] .. tcl qskew qskew.tcl]
    set input [env_required QSKEW_ODB]
    set changes [env_required QSKEW_CHANGES]
    set out [env_required QSKEW_OUT]
    if {[file normalize $input] eq [file normalize $out]} {
        error "QSKEW_OUT must not be the input database"
    }

    # Remove a stale output, so that after a failure no output exists
    set placed $out.placed
    set unfilled $out.unfilled.changes
    set scratch [list $out.tmp $placed $placed.tmp $unfilled]
    file delete -force $out {*}$scratch
    set_thread_count [env_or QSKEW_THREADS [cpu_count]]

    timed read_db {
        read_db $input
    }
    set block [ord::get_db_block]

    # Read the platform settings before any edit, so that a missing one costs no routing time
    # The platform's global route script reads the flow's own variable names.
    set grt_tcl [env_required QSKEW_GRT_TCL]
    foreach {variable name} {QSKEW_MIN_ROUTING_LAYER MIN_ROUTING_LAYER QSKEW_MAX_ROUTING_LAYER MAX_ROUTING_LAYER
        QSKEW_MIN_CLK_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
        set ::env($name) [env_required $variable]
    }
    set fill_cells [env_required QSKEW_FILL_CELLS]
    foreach cell $fill_cells {
        if {[[ord::get_db] findMaster $cell] eq "NULL"} {
            error "fill cell $cell is not in the database's libraries"
        }
    }

    # Check the change list against the database as read
    # The checksum covers every instance, filler cells included, so it is taken before they are removed.
    set records [qskew::read_records $changes]
    qskew::check_records $changes $records $qskew::change_fields qskew-changes
    lassign [lindex $records 0] line kind header
    set checksum [qskew::checksum $block]
    if {[lindex $header 2] ne $checksum} {
        error "$changes:$line: change list checksum [lindex $header 2] does not match the database ($checksum), so it was made for another state of the block"
    }
    timed antennas {
        set antennas_before [check_antennas]
    }

    timed remove_fillers {
        remove_fillers
    }

    # Hand the apply a copy of the list whose header carries the checksum without fillers
    # Every other line is copied as it is, so that the apply's messages give the list's own line numbers.
    set channel [open $changes r]
    set lines [split [read $channel] \n]
    close $channel
    set lines [lreplace $lines $line-1 $line-1 [join [list qskew-changes {*}[lrange $header 0 1] [qskew::checksum $block]]]]
    set channel [open $unfilled w]
    puts -nonewline $channel [join $lines \n]
    close $channel

    # Set up global routing
    source $grt_tcl
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

    timed start_incremental {
        global_route -start_incremental
    }

    # Apply and legalize
    set before [placement_state $block]
    set arguments [list -changes $unfilled -out $placed -input $input]
    if {[env_or QSKEW_MAX_DISPLACEMENT ""] ne ""} {
        lappend arguments -max_displacement [env_or QSKEW_MAX_DISPLACEMENT ""]
    }
    timed apply {
        qskew::apply {*}$arguments
    }
    file delete -force $placed

    # Collect the nets named by records, and every net on a new, resized or moved cell
    set touched {}
    foreach record [lrange $records 1 end] {
        lassign $record line kind fields
        switch $kind {
            insert {
                lappend touched [lindex $fields 3] [lindex $fields 4]
            }
            remove {
                lappend touched [lindex $fields 2] [lindex $fields 3]
            }
            move {
                lappend touched [lindex $fields 1] [lindex $fields 2]
            }
        }
    }
    set changed 0
    dict for {name state} [placement_state $block] {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} {
            continue
        }
        incr changed
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched [$net getName]
            }
        }
    }
    set touched [lsort -unique $touched]
    timed destroy_wires {
        set destroyed [destroy_wires $block $touched]
    }
    puts "qskew_route_apply: $changed cells new or changed, [llength $touched] nets touched, $destroyed wires destroyed"

    timed end_incremental {
        global_route -end_incremental
    }

    # Route in detail
    # The input's DRC markers are dropped first, so that the count below is the router's own.
    # A routed block can stop the router with DRT-1231 on a pin that the edit never touched. The pin's net then loses its wires too and the route is run again, at most twice.
    set stale [$block findMarkerCategory DRC]
    if {$stale ne "NULL"} {
        odb::dbMarkerCategory_destroy $stale
    }
    set drt_arguments [env_or QSKEW_DRT_ARGS ""]
    if {[env_or QSKEW_DRC_REPORT ""] ne ""} {
        lappend drt_arguments -output_drc [env_or QSKEW_DRC_REPORT ""]
    }
    for {set attempt 0} {1} {incr attempt} {
        set failed 0
        timed detailed_route {
            set failed [catch {tee -variable drt_log [list detailed_route {*}$drt_arguments]} message]
        }
        if {!$failed} {
            break
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $drt_log]
        if {![llength $pins] || $attempt == 2} {
            error "detailed_route failed: $message"
        }
        set nets {}
        foreach {match pin} $pins {
            if {[string match PIN/* $pin]} {
                set bterm [$block findBTerm [string range $pin 4 end]]
                set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
            } else {
                set iterm [qskew::find_iterm $block $pin]
                set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
            }
            if {$net eq "NULL"} {
                error "detailed_route failed: DRT-1231 names pin $pin, which is on no net"
            }
            lappend nets [$net getName]
        }
        set nets [lsort -unique $nets]
        puts "qskew_route_apply: DRT-1231 on [llength $nets] nets ([join [lrange $nets 0 4] {, }]), destroying their wires and routing again"
        destroy_wires $block $nets
    }

    timed filler_placement {
        filler_placement $fill_cells
    }

    timed global_connect {
        global_connect
    }

    # Check placement, routing and antennas
    timed checks {
        check_placement -verbose
        set category [$block findMarkerCategory DRC]
        if {$category eq "NULL"} {
            error "the router left no DRC marker category, so its violations cannot be counted"
        }
        set violations [$category getMarkerCount]
        if {$violations != 0} {
            error "detailed_route left $violations violations"
        }
        if {![design_is_routed -verbose]} {
            error "the design has unrouted nets"
        }
        set antennas_after [check_antennas]
        if {$antennas_after > $antennas_before} {
            error "antenna violations rose from $antennas_before to $antennas_after"
        }
    }

    timed write_db {
        write_db $out.tmp
        file rename -force $out.tmp $out
    }
    file delete -force {*}$scratch
    puts "qskew_route_apply: wrote $out in [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s, checksum [qskew::checksum $block]"
} message]} {
    file delete -force {*}$scratch
    if {[info exists unfilled]} {
        set message [string map [list $unfilled $changes] $message]
    }
    puts stderr "qskew_route_apply: $message"
    exit 1
}
exit 0
