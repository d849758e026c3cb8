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

# Guides of the given nets, as a list of net and guide fields, each net's guides destroyed if asked
proc save_guides {nets {destroy 0}} {
    set saved {}
    foreach net $nets {
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
            if {$destroy} {
                odb::dbGuide_destroy $guide
            }
        }
        lappend saved $net $guides
    }
    return $saved
}

# Give each net of a save_guides list exactly its saved guides
proc restore_guides {saved} {
    foreach {net guides} $saved {
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        foreach guide $guides {
            lassign $guide layer via_layer x0 y0 x1 y1 congested jumper terminal
            set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $terminal
        }
    }
}

proc placement_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# Offsets of the tracks that cross an instance on its pin layers and the two routing layers above them
proc track_offsets {grids inst} {
    set box [$inst getBBox]
    set top 0
    foreach mterm [[$inst getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set layer [$geometry getTechLayer]
                if {$layer ne "NULL"} {
                    set top [expr {max($top, [$layer getRoutingLevel])}]
                }
            }
        }
    }
    set offsets {}
    foreach {level xs ys} $grids {
        if {$level > $top + 2} {
            continue
        }
        foreach {coordinates low high} [list $xs [$box xMin] [$box xMax] $ys [$box yMin] [$box yMax]] {
            set first [expr {[lsearch -sorted -integer -bisect $coordinates [expr {$low - 1}]] + 1}]
            set last [lsearch -sorted -integer -bisect $coordinates $high]
            lappend offsets [lmap coordinate [lrange $coordinates $first $last] {expr {$coordinate - $low}}]
        }
    }
    return $offsets
}

# Names of the untouched routed nets with a wire or via on the given layers inside the given boxes
# Each box is a list of the highest routing level to look at and the box corners.
proc crossing_nets {block boxes touched} {
    set skip [dict create]
    foreach name $touched {
        dict set skip $name 1
    }
    set shape [odb::dbWirePathShape]
    set path [odb::dbWirePath]
    set found {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial] || [dict exists $skip [$net getName]]} {
            continue
        }
        set iterator [odb::dbWirePathItr]
        $iterator begin $wire
        set crosses 0
        while {!$crosses && [$iterator getNextPath $path]} {
            while {!$crosses && [$iterator getNextShape $shape]} {
                set rect [$shape cget -shape]
                if {[$rect isVia]} {
                    set via [$rect getTechVia]
                    if {$via eq "NULL"} {
                        set via [$rect getVia]
                    }
                    set level [[$via getBottomLayer] getRoutingLevel]
                } else {
                    set level [[$shape cget -layer] getRoutingLevel]
                }
                foreach box $boxes {
                    lassign $box top x0 y0 x1 y1
                    if {$level <= $top && [$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
                        set crosses 1
                        break
                    }
                }
            }
        }
        if {$crosses} {
            lappend found [$net getName]
        }
    }
    return $found
}

# Change records whose instances or nets carry an antenna violation
proc antenna_records {block records} {
    set named {}
    foreach record [lrange $records 1 end] {
        lassign $record line kind fields
        set nets {}
        foreach field $fields {
            set inst [$block findInst $field]
            if {$inst ne "NULL"} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                        lappend nets [$net getName]
                    }
                }
            }
            if {[$block findNet $field] ne "NULL"} {
                lappend nets $field
            }
        }
        foreach net [lsort -unique $nets] {
            if {[check_antennas -net $net] > 0} {
                lappend named [list $record $net]
                break
            }
        }
    }
    return $named
}

# Write a wire again with every path of the given type
# The opcodes are those of dbWireDecoder (0 path, 1 junction, 4 point, 5 extended point, 6 via, 7 tech via, 8 rect, 11 rule, 12 end).
# The decoder gives no access to a patch rectangle from Tcl, so those are read from the raw wire data in order.
proc set_wire_type {wire type} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set operations {}
    while {[set opcode [$decoder next]] != 12} {
        switch $opcode {
            0 {
                lappend operations [list path [$decoder getLayer]]
            }
            1 {
                lappend operations [list path [$decoder getJunctionValue]]
            }
            4 {
                lappend operations [list point {*}[$decoder getPoint]]
            }
            5 {
                lappend operations [list point {*}[$decoder getPoint_ext]]
            }
            6 {
                lappend operations [list via [$decoder getVia]]
            }
            7 {
                lappend operations [list tech_via [$decoder getTechVia]]
            }
            8 {
                if {![info exists rects]} {
                    set rects {}
                    for {set index 0} {$index < [$wire length]} {incr index} {
                        if {([$wire getOpcode $index] & 31) == 14} {
                            lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
                        }
                    }
                }
                set rects [lassign $rects rect]
                lappend operations [list rect {*}$rect]
            }
            11 {
                lset operations end [list {*}[lindex $operations end] [$decoder getRule]]
            }
            default {
                error "the wire of [[$wire getNet] getName] holds decoder opcode $opcode, which cannot be written again"
            }
        }
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach operation $operations {
        set arguments [lassign $operation kind]
        switch $kind {
            path {
                $encoder newPath [lindex $arguments 0] $type {*}[lrange $arguments 1 end]
            }
            point {
                $encoder addPoint {*}$arguments
            }
            via {
                $encoder addVia {*}$arguments
            }
            tech_via {
                $encoder addTechVia {*}$arguments
            }
            rect {
                $encoder addRect {*}$arguments
            }
        }
    }
    $encoder end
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
    set rejected [env_or QSKEW_REJECTED ""]
    if {$rejected ne ""} {
        file delete -force $rejected
    }
    set_thread_count [env_or QSKEW_THREADS [cpu_count]]

    timed read_db {
        read_db $input
    }
    set block [ord::get_db_block]

    # Read the platform settings before any edit, so that a missing one costs no routing time
    # The platform's global route script reads the flow's own variable names.
    set grt_tcl [env_required QSKEW_GRT_TCL]
    foreach {variable name} {QSKEW_MIN_ROUTING_LAYER MIN_ROUTING_LAYER QSKEW_MAX_ROUTING_LAYER MAX_ROUTING_LAYER} {
        set ::env($name) [env_required $variable]
    }
    # A platform without a clock layer range routes clock nets on the signal layers
    set clock_layer [env_or QSKEW_MIN_CLK_ROUTING_LAYER ""]
    if {$clock_layer ne ""} {
        set ::env(MIN_CLK_ROUTING_LAYER) $clock_layer
    }
    foreach name [list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER) {*}$clock_layer] {
        set layer [[[ord::get_db] getTech] findLayer $name]
        if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
            error "routing layer $name is not a routing layer of the technology"
        }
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
    if {$clock_layer ne ""} {
        set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    }

    timed start_incremental {
        global_route -start_incremental
    }

    # Apply and legalize
    set before [placement_state $block]
    set arguments [list -changes $unfilled -out $placed -input $input]
    if {[env_or QSKEW_MAX_DISPLACEMENT ""] ne ""} {
        lappend arguments -max_displacement [env_or QSKEW_MAX_DISPLACEMENT ""]
    }
    if {[env_or QSKEW_EDITED ""] ne ""} {
        lappend arguments -edited [env_or QSKEW_EDITED ""]
    }
    if {[env_or QSKEW_BUFFERS ""] ne ""} {
        lappend arguments -buffers [env_or QSKEW_BUFFERS ""]
    }
    if {[env_or QSKEW_GATES ""] ne ""} {
        lappend arguments -gates [env_or QSKEW_GATES ""]
    }
    if {$rejected ne ""} {
        lappend arguments -rejected $rejected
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
    set changed {}
    dict for {name state} [placement_state $block] {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} {
            continue
        }
        lappend changed $name
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched [$net getName]
            }
        }
    }
    set touched [lsort -unique $touched]

    # Route again the untouched nets whose wires cross a pin of a new or changed cell
    # Filler cells leave their sites free for wires, and the router's pin access sees only the cells. A frozen
    # wire over a pin, on its layer or the routing layer above, leaves the pin's access via a short or a
    # spacing violation that no repair step can clear, whichever access point the via takes.
    set tech [[ord::get_db] getTech]
    set pin_boxes {}
    foreach name $changed {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set top 0
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set layer [$geometry getTechLayer]
                    if {$layer ne "NULL"} {
                        set top [expr {max($top, [$layer getRoutingLevel])}]
                    }
                }
            }
            if {$top == 0} {
                continue
            }
            set above [$tech findRoutingLayer [expr {$top + 1}]]
            set margin [expr {$above eq "NULL" ? 0 : [$above getPitch]}]
            set box [$iterm getBBox]
            lappend pin_boxes [list [expr {$top + 1}] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    timed crossing_nets {
        set crossing [crossing_nets $block $pin_boxes $touched]
    }
    if {[llength $crossing]} {
        puts "qskew_route_apply: [llength $crossing] untouched nets cross pins of new or changed cells and are routed again: [join [lrange $crossing 0 9] {, }]"
        set touched [lsort -unique [concat $touched $crossing]]
    }

    timed destroy_wires {
        set destroyed [destroy_wires $block $touched]
    }
    puts "qskew_route_apply: [llength $changed] cells new or changed, [llength $touched] nets touched, $destroyed wires destroyed"

    timed end_incremental {
        global_route -end_incremental
    }

    # Give new and changed cells the pin access of an unchanged twin
    # This lets the router read every access point from the database. Its own pin access pass covers every cell of the block and takes six minutes at full size.
    # A twin has the same master and orientation and sees the same track offsets. Without one the router's pass runs after all.
    timed pin_access {
        set grids {}
        foreach grid [$block getTrackGrids] {
            lappend grids [[$grid getTechLayer] getRoutingLevel] [lsort -integer -unique [$grid getGridX]] [lsort -integer -unique [$grid getGridY]]
        }
        set twins [dict create]
        foreach inst [$block getInsts] {
            if {[$inst getName] ni $changed} {
                dict lappend twins [list [[$inst getMaster] getName] [$inst getOrient]] $inst
            }
        }
        set lacking {}
        foreach name $changed {
            set inst [$block findInst $name]
            set key [list [[$inst getMaster] getName] [$inst getOrient]]
            set offsets [track_offsets $grids $inst]
            set twin NULL
            foreach candidate [expr {[dict exists $twins $key] ? [dict get $twins $key] : {}}] {
                if {[$candidate getPinAccessIdx] < 0 || [$candidate getPinAccessIdx] > 65535} {
                    continue
                }
                if {[track_offsets $grids $candidate] ne $offsets} {
                    continue
                }

                # The router gives no access point to a pin on no net, such as a dummy load's output
                set served 1
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                        continue
                    }
                    if {![llength [[$candidate findITerm [[$iterm getMTerm] getName]] getPrefAccessPoints]]} {
                        set served 0
                        break
                    }
                }
                if {$served} {
                    set twin $candidate
                    break
                }
            }
            if {$twin eq "NULL"} {
                lappend lacking $name
                continue
            }
            $inst setPinAccessIdx [$twin getPinAccessIdx]
            foreach iterm [$inst getITerms] {
                $iterm clearPrefAccessPoints
                foreach point [[$twin findITerm [[$iterm getMTerm] getName]] getPrefAccessPoints] {
                    $iterm setAccessPoint [$point getMPin] $point
                }
            }
        }
    }
    set pin_access_arguments -no_pin_access
    if {[llength $lacking]} {
        puts "qskew_route_apply: no twin for [join [lrange $lacking 0 4] {, }], so the router runs its own pin access"
        set pin_access_arguments {}
    }

    # Route in detail only the nets left without wires, inside a window around them
    # This router has no net list or area option. On a routed block it sweeps every worker of the die three times, and it rewires untouched nets, chiefly the clock nets with non-default spacing, over violations it finds among their unchanged wires.
    # The input's DRC markers are dropped first, so that the count below is the router's own.
    # A routed block can stop the router with DRT-1231 on a pin that the edit never touched. The pin's net then loses its wires too and the route is run again with the router's own pin access, at most twice.
    set stale [$block findMarkerCategory DRC]
    if {$stale ne "NULL"} {
        odb::dbMarkerCategory_destroy $stale
    }
    set drt_arguments [env_or QSKEW_DRT_ARGS ""]

    # Step the router through its iterations
    # Its own schedule makes the first three iterations full sweeps of the window once any net is fixed, about 20 minutes each at full size. Here only the first one sweeps, to route the touched nets, and the repair steps after it take the sizes and costs of the router's own repair iterations from the fourth on, which rip up only around violations.
    set end_iteration 64
    if {[set index [lsearch -exact $drt_arguments -droute_end_iter]] >= 0} {
        set end_iteration [lindex $drt_arguments $index+1]
    }
    set repairs {}
    foreach {drc_cost fixed_cost} {8 16 16 24 16 32} {
        foreach offset {0 -1 -2 -3 -4 -5 -6} {
            lappend repairs [list 7 $offset 8 $drc_cost 32 $fixed_cost 0.95 0 0]
        }
    }
    if {[env_or QSKEW_DRC_REPORT ""] ne ""} {
        lappend drt_arguments -output_drc [env_or QSKEW_DRC_REPORT ""]
    }
    # Lay the window on the uniform gcell grid that the global route has just written
    set gcells [$block getGCellGrid]
    set pattern_x [$gcells getGridPatternX 0]
    set pattern_y [$gcells getGridPatternY 0]
    set die [$block getDieArea]
    set die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set unrouted $touched
    for {set attempt 0} {1} {incr attempt} {

        # Find the window, on the gcell grid with a margin of ten gcells
        set routed_nets {}
        set window {}
        foreach name $unrouted {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} {
                continue
            }
            lappend routed_nets $net
            set boxes [lmap guide [$net getGuides] {$guide getBox}]
            foreach iterm [$net getITerms] {
                lappend boxes [$iterm getBBox]
            }
            foreach bterm [$net getBTerms] {
                lappend boxes [$bterm getBBox]
            }
            foreach box $boxes {
                set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {$window eq ""} {
                    set window $corners
                }
                lassign $window x0 y0 x1 y1
                set window [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
                    [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
            }
        }
        if {$window eq ""} {
            puts "qskew_route_apply: no net is left without wires, so nothing is routed"
            break
        }
        set cells {}
        foreach pattern [list $pattern_x $pattern_y] low [lrange $window 0 1] high [lrange $window 2 3] {
            lassign $pattern origin count step
            set first [expr {max(0, ($low - $origin) / $step - 10)}]
            set last [expr {min($count, ($high - $origin + $step - 1) / $step + 10)}]
            lappend cells [list [expr {$origin + $first * $step}] [expr {$last - $first}] $step]
        }
        lassign $cells cells_x cells_y
        puts [format "qskew_route_apply: routing %d nets in a window of %d x %d gcells at (%.1f, %.1f) um" [llength $routed_nets] \
            [lindex $cells_x 1] [lindex $cells_y 1] [qskew::dbu_to_um $block [lindex $cells_x 0]] [qskew::dbu_to_um $block [lindex $cells_y 0]]]

        # Keep the guides of the nets to route, which the router drops if it stops
        set saved [save_guides $routed_nets]

        # Freeze every other routed net and hold back its guides
        # The router never rips up a net whose wires are FIXED, reports no violation between two such nets, and leaves their wires in the database as they were.
        # Guides outside the window would be piled up on its edge, so the frozen nets' guides are taken out for the route.
        timed freeze {
            set held {}
            foreach net [$block getNets] {
                set wire [$net getWire]
                if {$wire eq "NULL" || [$net isSpecial] || $net in $routed_nets} {
                    continue
                }
                set decoder [odb::dbWireDecoder]
                $decoder begin $wire
                if {[$decoder next] != 0 || [$decoder getWireType] ne "ROUTED"} {
                    continue
                }
                set_wire_type $wire FIXED
                lappend held $net
            }
            set frozen [save_guides $held 1]
        }

        # Cut the die and the gcell grid down to the window
        # The router gives its first and last workers of a row or column everything up to the die edge, so the die must shrink with the grid.
        set failed 0
        $block setDieArea [odb::new_Rect [lindex $cells_x 0] [lindex $cells_y 0] \
            [expr {[lindex $cells_x 0] + [lindex $cells_x 1] * [lindex $cells_x 2]}] [expr {[lindex $cells_y 0] + [lindex $cells_y 1] * [lindex $cells_y 2]}]]
        $gcells resetGrid
        $gcells addGridPatternX {*}$cells_x
        $gcells addGridPatternY {*}$cells_y
        timed detailed_route {
            set failed [catch {
                tee -variable drt_log [list detailed_route -single_step_dr {*}$pin_access_arguments {*}$drt_arguments]
                drt::step_dr 7 0 3 8 0 8 0.95 3 1
                # Give up once ten repair steps in a row find no fewer violations, since the rest of
                # the schedule then only repeats them (an obstructed pin took all 64 steps otherwise)
                set fewest [detailed_route_num_drvs]
                set stalled 0
                for {set step 1} {$step <= $end_iteration && [detailed_route_num_drvs] > 0 && $stalled < 10} {incr step} {
                    drt::step_dr {*}[lindex $repairs [expr {($step - 1) % [llength $repairs]}]]
                    if {[detailed_route_num_drvs] < $fewest} {
                        set fewest [detailed_route_num_drvs]
                        set stalled 0
                    } else {
                        incr stalled
                    }
                }
                if {$stalled >= 10} {
                    puts "qskew_route_apply: stopped after repair step [expr {$step - 1}], the last 10 left at least $fewest violations"
                }
                drt::step_end
            } message]
        }
        $block setDieArea [odb::new_Rect {*}$die]
        $gcells resetGrid
        $gcells addGridPatternX {*}$pattern_x
        $gcells addGridPatternY {*}$pattern_y

        timed thaw {
            foreach net $held {
                set_wire_type [$net getWire] ROUTED
            }
            restore_guides $frozen
        }

        if {!$failed} {
            break
        }
        # Route again with the router's own pin access where it finds a pin outside its net's guides
        restore_guides $saved
        if {[regexp {DRT-0215\] Pin (\S+) not covered by guide} $drt_log -> pin] && $pin_access_arguments ne "" && $attempt < 2} {
            puts "qskew_route_apply: DRT-0215 on $pin, routing again with the router's own pin access"
            set pin_access_arguments {}
            continue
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
        lappend unrouted {*}$nets
        set pin_access_arguments {}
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
        if {[llength $routed_nets]} {
            set category [$block findMarkerCategory DRC]
            if {$category eq "NULL"} {
                error "the router left no DRC marker category, so its violations cannot be counted"
            }
            set violations [$category getMarkerCount]
            if {$violations != 0} {
                error "detailed_route left $violations violations"
            }
        }
        if {![design_is_routed -verbose]} {
            error "the design has unrouted nets"
        }
        set antennas_after [check_antennas]
        if {$antennas_after > $antennas_before} {
            # Name the records on a violating net, so that later rounds solve without them
            foreach named [antenna_records $block $records] {
                lassign $named record net
                qskew::apply_reject $rejected $changes [list $record] "antenna violation on net $net after the ECO route"
            }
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
