# quinag-skew snapshot export

namespace eval qskew::snap {}

proc qskew::export {args} {
    set options [parse_options qskew::export $args \
        {-out -pass -scenes -limits -buffers -gates -nodes -halo -derates -sample -signoff_sdc -tap_radius -max_fanout -max_displacement -max_sink_edits} {-out -pass -scenes -limits}]
    set started [clock milliseconds]

    # Reset the state of any earlier export in this session
    if {[namespace exists ::qskew::snap_data]} {
        namespace delete ::qskew::snap_data
    }
    namespace eval ::qskew::snap_data {}
    upvar #0 ::qskew::snap_data::state state
    set state [dict create]

    # Check the arguments
    set pass [dict get $options -pass]
    if {$pass ni {tree route}} {
        error "qskew::export: -pass must be tree or route, not '$pass'"
    }
    set scenes [dict get $options -scenes]
    if {[llength $scenes] != 1} {
        error "qskew::export: one session serves exactly one scene, got [llength $scenes]; run one openroad process for each scene"
    }
    lassign [lindex $scenes 0] scene mode corner role
    if {[llength [lindex $scenes 0]] != 4} {
        error "qskew::export: a scene is {NAME MODE CORNER ROLE}, got '[lindex $scenes 0]'"
    }
    if {$role ni {slow typical fast}} {
        error "qskew::export: scene role must be slow, typical or fast, not '$role'"
    }
    foreach name [list $scene $mode $corner] {
        check_name $name scene
    }
    set limits [snap::check_limits [dict get $options -limits]]
    set derates {1.05 0.95}
    if {[dict exists $options -derates]} {
        set derates [dict get $options -derates]
    }
    lassign $derates late early
    if {[llength $derates] != 2 || ![string is double -strict $late] || ![string is double -strict $early]} {
        error "qskew::export: -derates is {LATE EARLY}, got '$derates'"
    }

    # Check the session
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "qskew::export: no database is loaded"
    }
    set loaded [get_scenes]
    if {[llength $loaded] != 1} {
        error "qskew::export: the session has [llength $loaded] timing corners ([join $loaded {, }]); load exactly one, because a session with several mixes the latency of divided clocks"
    }
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual] && ![get_property $clock is_propagated]} {
            error "qskew::export: clock [get_name $clock] is ideal; run set_propagated_clock before the export"
        }
    }

    dict set state started $started
    dict set state block $block
    dict set state pass $pass
    dict set state scene [list $scene $mode $corner $role $late $early]
    dict set state limits $limits
    dict set state arc_cutoff [dict get $limits arc_cutoff]
    dict set state sample [expr {[dict exists $options -sample] ? [dict get $options -sample] : 64}]
    dict set state ps_per_unit [expr {[sta::time_ui_sta 1.0] * 1e12}]
    dict set state halo [expr {[dict exists $options -halo] ? [dict get $options -halo] : {0 0}}]
    # Check the radius as text first, since expr fails on a NaN before any test of it
    set tap_radius 0
    if {[dict exists $options -tap_radius]} {
        set tap_radius [dict get $options -tap_radius]
    }
    if {![string is double -strict $tap_radius] || [regexp -nocase {nan|inf} $tap_radius] || $tap_radius < 0} {
        error "qskew::export: -tap_radius (QSKEW_TAP_RADIUS) is a finite distance in um, at least 0, not '$tap_radius'"
    }
    dict set state tap_radius $tap_radius
    set max_fanout 0
    if {[dict exists $options -max_fanout]} {
        set max_fanout [dict get $options -max_fanout]
    }
    if {![string is integer -strict $max_fanout] || $max_fanout < 0} {
        error "qskew::export: -max_fanout (QSKEW_MAX_CLOCK_FANOUT) is a whole number of loads, or 0 for no limit, not '$max_fanout'"
    }
    dict set state max_fanout $max_fanout
    set max_displacement 0
    if {[dict exists $options -max_displacement]} {
        set max_displacement [dict get $options -max_displacement]
    }
    if {![string is double -strict $max_displacement] || [regexp -nocase {nan|inf} $max_displacement] || $max_displacement < 0} {
        error "qskew::export: -max_displacement (QSKEW_MAX_DISPLACEMENT) is a distance in um, at least 0, not '$max_displacement'"
    }
    dict set state max_displacement $max_displacement
    set max_sink_edits 0
    if {[dict exists $options -max_sink_edits]} {
        set max_sink_edits [dict get $options -max_sink_edits]
    }
    if {![string is integer -strict $max_sink_edits] || $max_sink_edits < 0} {
        error "qskew::export: -max_sink_edits (QSKEW_MAX_SINK_EDITS) is a whole number of edits, or 0 for no limit, not '$max_sink_edits'"
    }
    dict set state max_sink_edits $max_sink_edits
    set nodes 0
    if {[dict exists $options -nodes]} {
        set nodes [dict get $options -nodes]
    }
    if {$nodes ni {0 1}} {
        error "qskew::export: -nodes (QSKEW_NODES) is 0 or 1, not '$nodes'"
    }
    dict set state write_nodes $nodes

    # Mean arrivals come from the signoff helper, which the constraints may not have read
    if {[info commands ::clock_arrival::measure] eq ""} {
        set helper [expr {[dict exists $options -signoff_sdc] ? [dict get $options -signoff_sdc] : "/opt/signoff/sdc.tcl"}]
        if {![file readable $helper]} {
            error "qskew::export: the mean arrival needs the signoff helper $helper; give -signoff_sdc"
        }
        uplevel #0 [list source $helper]
    }

    # Apply the scene derates
    set_timing_derate -late $late
    set_timing_derate -early $early

    snap::progress "building the clock tree of [$block getName]"
    snap::build_tree
    snap::keepouts
    snap::choose_buffers [expr {[dict exists $options -buffers] ? [dict get $options -buffers] : {}}]
    snap::choose_gates [expr {[dict exists $options -gates] ? [dict get $options -gates] : {}}]
    snap::make_edits
    snap::make_node_edits
    snap::assign_groups

    snap::progress "reading timing"
    snap::read_clocks
    snap::read_arrivals
    snap::progress "reading port registers"
    snap::read_port_registers
    snap::make_endpoints
    snap::progress "reading arcs of [llength [dict get $state endpoint_order]] endpoints"
    snap::read_arcs
    snap::read_means

    snap::progress "measuring [llength [dict get $state edits]] edits by trial"
    snap::measure_edits

    snap::write [dict get $options -out]
    snap::progress "wrote [dict get $options -out]"
}

proc qskew::snap::progress {message} {
    upvar #0 ::qskew::snap_data::state state
    set seconds [expr {([clock milliseconds] - [dict get $state started]) / 1000.0}]
    puts [format "qskew::export: %6.1f s  %s" $seconds $message]
    flush stdout
}

# Limits as given, with the export's own arc cutoff split off
proc qskew::snap::check_limits {given} {
    if {[llength $given] % 2} {
        error "qskew::export: -limits is a list of key value pairs"
    }
    set limits [dict create arc_cutoff 0.5]
    foreach {key value} $given {
        if {$key ni $qskew::limit_keys && $key ne "arc_cutoff"} {
            error "qskew::export: unknown limits key '$key'"
        }
        if {![string is double -strict $value]} {
            error "qskew::export: limits $key must be a number, not '$value'"
        }
        dict set limits $key $value
    }
    foreach key $qskew::limit_keys {
        if {![dict exists $limits $key]} {
            error "qskew::export: limits key $key is missing"
        }
    }
    return $limits
}

proc qskew::snap::ps {value} {
    upvar #0 ::qskew::snap_data::state state
    return [expr {$value * [dict get $state ps_per_unit]}]
}

# Kind of a master as the tree sees it
proc qskew::snap::master_kind {inst} {
    upvar #0 ::qskew::snap_data::kinds kinds
    set master [$inst getMaster]
    set name [$master getName]
    if {[info exists kinds($name)]} {
        return $kinds($name)
    }
    set sta_inst [sta::find_instance [$inst getName]]
    if {[$master isBlock]} {
        set kind block
    } elseif {$sta_inst eq "NULL" || [get_property $sta_inst liberty_cell] eq ""} {
        set kind other
    } elseif {[get_property $sta_inst is_clock_gate]} {
        set kind gate
    } elseif {[get_property $sta_inst is_buffer]} {
        set kind buffer
    } elseif {[get_property $sta_inst is_inverter]} {
        set kind inverter
    } else {
        set kind logic
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [lib_clock_pin $master $mterm]} {
                set kind register
                break
            }
        }
    }
    set kinds($name) $kind
    return $kind
}

proc qskew::snap::lib_clock_pin {master mterm} {
    upvar #0 ::qskew::snap_data::clock_pins clock_pins
    set key [$master getName]/[$mterm getName]
    if {![info exists clock_pins($key)]} {
        set port [get_lib_pins -quiet */$key]
        set clock_pins($key) [expr {[llength $port] && [get_property [lindex $port 0] is_register_clock]}]
    }
    return $clock_pins($key)
}

proc qskew::snap::output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            return $iterm
        }
    }
    return NULL
}

proc qskew::snap::input_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend found $iterm
        }
    }
    return $found
}

proc qskew::snap::is_clock_iterm {iterm} {
    set pin [sta::find_pin [qskew::iterm_name $iterm]]
    return [expr {$pin ne "NULL" && [sta::is_clock $pin]}]
}

proc qskew::snap::net_flags {net driver} {
    set flags {}
    if {[$net isDoNotTouch] || ($driver ne "NULL" && [$driver isDoNotTouch])} {
        lappend flags dont_touch
    }
    if {$driver ne "NULL" && [$driver getPlacementStatus] in {FIRM LOCKED COVER}} {
        lappend flags fixed
    }
    return $flags
}

# Clock tree from the clock sources of the constraints, through the netlist
proc qskew::snap::build_tree {} {
    upvar #0 ::qskew::snap_data::state state
    upvar #0 ::qskew::snap_data::net net
    upvar #0 ::qskew::snap_data::sink sink
    set block [dict get $state block]

    # Find the divider registers behind generated clocks
    set roots {}
    set dividers [dict create]
    set generated_roots {}
    foreach clock [all_clocks] {
        if {[get_property $clock is_virtual]} {
            continue
        }
        foreach pin [get_property $clock sources] {
            if {[get_property $pin is_port]} {
                set bterm [$block findBTerm [get_full_name $pin]]
                if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                    dict set roots [[$bterm getNet] getName] [list port [$bterm getName]]
                }
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {[get_property $clock is_generated]} {
                set path [divider_path $iterm]
                if {[llength $path]} {
                    dict set dividers [lindex $path 0] [lrange $path 1 end]
                } else {
                    lappend generated_roots [$iterm getNet]
                }
            } else {
                dict set roots [[$iterm getNet] getName] [list [master_kind [$iterm getInst]] [[$iterm getInst] getName]]
            }
        }
    }
    dict set state dividers $dividers

    # Walk down from every root
    set queue {}
    foreach name [lsort [dict keys $roots]] {
        lassign [dict get $roots $name] kind driver
        set driver_inst [$block findInst $driver]
        set net($name) [dict create kind [expr {$kind eq "port" ? "port" : "other"}] driver $driver parent {} \
            flags [net_flags [$block findNet $name] $driver_inst]]
        lappend queue $name
    }
    set logic_inputs [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue name]
        set db_net [$block findNet $name]
        set loads {}
        foreach iterm [$db_net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend loads [list [qskew::iterm_name $iterm] $iterm]
            }
        }
        foreach load [lsort -index 0 $loads] {
            lassign $load pin iterm
            set inst [$iterm getInst]
            set kind [master_kind $inst]
            set is_clock_pin [lib_clock_pin [$inst getMaster] [$iterm getMTerm]]
            set child_kind ""
            switch $kind {
                block {
                    if {$is_clock_pin || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                        add_sink $pin sram $name
                    }
                }
                gate {
                    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $is_clock_pin} {
                        add_sink $pin gate $name
                        set child_kind gate
                    }
                }
                buffer - inverter {
                    set child_kind $kind
                }
                register {
                    if {$is_clock_pin} {
                        if {[dict exists $dividers [$inst getName]]} {
                            add_sink $pin divider $name
                            set child_kind divider
                        } else {
                            add_sink $pin register $name
                        }
                    }
                }
                logic {
                    dict lappend logic_inputs [$inst getName] $name
                    set child_kind logic
                }
            }
            if {$child_kind eq ""} {
                continue
            }
            if {$child_kind eq "divider"} {
                # Follow a divider only along its path to the generated clock pin
                set path [lassign [dict get $dividers [$inst getName]] child]
                set output [[$block findNet $child] getFirstOutput]
                if {[llength $path]} {
                    dict set state divider_path $child $path
                }
            } else {
                set output [output_iterm $inst]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                    continue
                }
                set child [[$output getNet] getName]
                if {[dict exists $state divider_path $name]} {
                    set path [dict get $state divider_path $name]
                    if {[$inst getName] ne [lindex $path 0]} {
                        continue
                    }
                    if {[llength $path] > 1} {
                        dict set state divider_path $child [lrange $path 1 end]
                    }
                } elseif {![is_clock_iterm $output]} {
                    continue
                }
            }
            if {[info exists net($child)]} {
                continue
            }
            set net($child) [dict create kind $child_kind driver [$inst getName] parent $name \
                flags [net_flags [$output getNet] $inst]]
            lappend queue $child
        }
    }

    # Generated clocks on nets the walk did not reach start trees of their own
    foreach db_net $generated_roots {
        set name [$db_net getName]
        if {![info exists net($name)]} {
            set driver [$db_net getFirstOutput]
            set inst_name [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
            set net($name) [dict create kind other driver $inst_name parent {} flags {}]
        }
    }

    # Name muxes and logic gates, and give each one parent
    foreach name [array names net] {
        if {[dict get $net($name) kind] ne "logic"} {
            continue
        }
        set inputs [lsort -unique [dict get $logic_inputs [dict get $net($name) driver]]]
        dict set net($name) kind [expr {[llength $inputs] > 1 ? "mux" : "gate"}]
        dict set net($name) parent [lindex $inputs 0]
    }

    # Number nets parents first
    set children [dict create]
    set top {}
    foreach name [lsort [array names net]] {
        set parent [dict get $net($name) parent]
        if {$parent eq ""} {
            lappend top $name
        } else {
            dict lappend children $parent $name
        }
    }
    dict set state children $children
    set order {}
    set stack [lreverse $top]
    while {[llength $stack]} {
        set name [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        lappend order $name
        if {[dict exists $children $name]} {
            lappend stack {*}[lreverse [dict get $children $name]]
        }
    }
    dict set state net_order $order
    set id 0
    foreach name $order {
        dict set state net_id $name [incr id]
    }

    set id 0
    foreach pin [lsort [array names sink]] {
        dict set state sink_id $pin [incr id]
    }

    # Give every clock gate and divider a node for its output
    dict set state nodes {}
    foreach name $order {
        set kind [dict get $net($name) kind]
        set driver [dict get $net($name) driver]
        if {$kind ni {gate divider} || ![dict exists $state sink_of_inst $driver]} {
            continue
        }
        set pin [dict get $state sink_of_inst $driver]
        if {[dict get $sink($pin) kind] eq $kind && [dict get $sink($pin) net] eq [dict get $net($name) parent]
            && ![dict exists $state nodes $pin]} {
            dict set state nodes $pin [dict create kind $kind net [dict get $sink($pin) net] output $name driver $driver]
        }
    }
    progress "[llength $order] clock nets, [array size sink] sinks"
}

# Divider register, its output net, then the cells from there to the generated clock pin
proc qskew::snap::divider_path {iterm} {
    set path {}
    set inst [$iterm getInst]
    set net_name [[$iterm getNet] getName]
    for {set depth 0} {$depth < 16} {incr depth} {
        set kind [master_kind $inst]
        if {$kind eq "register"} {
            return [list [$inst getName] $net_name {*}$path]
        }
        if {$kind ni {buffer inverter}} {
            return {}
        }
        set path [linsert $path 0 [$inst getName]]
        set input [lindex [input_iterms $inst] 0]
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return {}
        }
        set net_name [[$input getNet] getName]
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
    }
    return {}
}

proc qskew::snap::add_sink {pin kind net_name} {
    upvar #0 ::qskew::snap_data::sink sink
    upvar #0 ::qskew::snap_data::state state
    set sink($pin) [dict create kind $kind net $net_name clock - port_register 0]
    set pins {}
    if {[dict exists $state net_sinks $net_name]} {
        set pins [dict get $state net_sinks $net_name]
    }
    lappend pins $pin
    dict set state net_sinks $net_name $pins
    dict set state sink_of_inst [lindex [split_pin $pin] 0] $pin
}

proc qskew::snap::split_pin {pin} {
    set slash [string last / $pin]
    return [list [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end]]
}

# Keepouts for new buffers
proc qskew::snap::keepouts {} {
    upvar #0 ::qskew::snap_data::state state
    set block [dict get $state block]
    set core [$block getCoreArea]
    set boxes [list [list core [qskew::dbu_to_um $block [$core xMin]] [qskew::dbu_to_um $block [$core yMin]] \
        [qskew::dbu_to_um $block [$core xMax]] [qskew::dbu_to_um $block [$core yMax]]]]

    lassign [dict get $state halo] default_x default_y
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set left [qskew::dbu_to_um $block [$halo xMin]]
            set bottom [qskew::dbu_to_um $block [$halo yMin]]
            set right [qskew::dbu_to_um $block [$halo xMax]]
            set top [qskew::dbu_to_um $block [$halo yMax]]
        } else {
            lassign [list $default_x $default_y $default_x $default_y] left bottom right top
        }
        lappend macros [list [$inst getName] [list macro \
            [expr {[qskew::dbu_to_um $block [$box xMin]] - $left}] \
            [expr {[qskew::dbu_to_um $block [$box yMin]] - $bottom}] \
            [expr {[qskew::dbu_to_um $block [$box xMax]] + $right}] \
            [expr {[qskew::dbu_to_um $block [$box yMax]] + $top}]]]
    }
    foreach entry [lsort -index 0 $macros] {
        lappend boxes [lindex $entry 1]
    }

    set blockages {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blockages [list blockage [qskew::dbu_to_um $block [$box xMin]] [qskew::dbu_to_um $block [$box yMin]] \
            [qskew::dbu_to_um $block [$box xMax]] [qskew::dbu_to_um $block [$box yMax]]]
    }
    lappend boxes {*}[lsort -real -index 1 [lsort -real -index 2 $blockages]]
    dict set state keepouts $boxes
}

# Clock buffers for inserts and resizes, smallest area first
proc qskew::snap::choose_buffers {given} {
    upvar #0 ::qskew::snap_data::state state
    upvar #0 ::qskew::snap_data::net net
    set block [dict get $state block]
    set db [ord::get_db]

    # Default to the buffer cells the tree already uses
    if {![llength $given]} {
        foreach name [array names net] {
            if {[dict get $net($name) kind] eq "buffer"} {
                lappend given [[[$block findInst [dict get $net($name) driver]] getMaster] getName]
            }
        }
    }
    set cells {}
    foreach name [lsort -unique $given] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "qskew::export: clock buffer $name is not a master in the database"
        }
        set lib_cell [get_lib_cells -quiet */$name]
        if {![llength $lib_cell] || ![get_property [lindex $lib_cell 0] is_buffer]} {
            error "qskew::export: clock buffer $name is not a buffer in the loaded Liberty"
        }
        lappend cells [list $name [master_area $master]]
    }
    if {![llength $cells]} {
        error "qskew::export: no clock buffer cells; give -buffers"
    }
    dict set state buffers [lsort -real -index 1 [lsort -index 0 $cells]]
}

# Clock-gate cells for gate resizes, each with its function
proc qskew::snap::choose_gates {given} {
    upvar #0 ::qskew::snap_data::state state
    set db [ord::get_db]
    set gates {}
    foreach name [lsort -unique $given] {
        if {[$db findMaster $name] eq "NULL"} {
            error "qskew::export: clock-gate cell $name is not a master in the database"
        }
        set function [qskew::gate_function $name]
        if {![llength $function]} {
            error "qskew::export: clock-gate cell $name is not a clock gate in the loaded Liberty"
        }
        dict set gates $name $function
    }
    dict set state gates $gates
}

proc qskew::snap::master_area {master} {
    upvar #0 ::qskew::snap_data::state state
    set block [dict get $state block]
    return [expr {[qskew::dbu_to_um $block [$master getWidth]] * [qskew::dbu_to_um $block [$master getHeight]]}]
}

# Nearest box origin for a new cell that lies in the core and clear of every keepout
proc qskew::snap::clear_origin {x y width height} {
    upvar #0 ::qskew::snap_data::state state
    set boxes [dict get $state keepouts]
    lassign [lindex $boxes 0] kind core_x1 core_y1 core_x2 core_y2
    set blocked [lrange $boxes 1 end]

    set best {}
    set candidates [list [list $x $y]]
    for {set round 0} {$round < 4 && [llength $candidates]} {incr round} {
        set next {}
        foreach candidate $candidates {
            lassign $candidate cx cy
            set cx [expr {min(max($cx, $core_x1), $core_x2 - $width)}]
            set cy [expr {min(max($cy, $core_y1), $core_y2 - $height)}]
            set hit {}
            foreach box $blocked {
                lassign $box kind x1 y1 x2 y2
                if {$cx < $x2 && $cx + $width > $x1 && $cy < $y2 && $cy + $height > $y1} {
                    set hit $box
                    break
                }
            }
            if {$hit eq ""} {
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $cx $cy]
                }
                continue
            }
            lassign $hit kind x1 y1 x2 y2
            lappend next [list [expr {$x1 - $width}] $cy] [list $x2 $cy] \
                [list $cx [expr {$y1 - $height}]] [list $cx $y2]
        }
        set candidates $next
    }
    if {$best eq ""} {
        return {}
    }
    return [lrange $best 1 2]
}

proc qskew::snap::occupancy {} {
    upvar #0 ::qskew::snap_data::state state
    if {![dict exists $state occupancy]} {
        dict set state occupancy [qskew::row_occupancy [dict get $state block] [dict get $state halo] qskew::export]
        dict set state claims {}
    }
    return [dict get $state occupancy]
}

# Whether a master can replace a placed cell where it stands
# A master no wider than the cell always fits. A wider one needs a site-aligned stretch of its width in the
# cell's row that covers the cell and is clear of every other cell, macro halo and blockage, so that
# legalization keeps it over its pins instead of moving it away along a longer wire.
proc qskew::snap::fits_in_place {inst master} {
    set present [$inst getMaster]
    if {[$master getHeight] != [$present getHeight]} {
        return 0
    }
    set width [$master getWidth]
    if {$width <= [$present getWidth]} {
        return 1
    }
    set occupancy [occupancy]
    set box [$inst getBBox]
    set bottom [$box yMin]
    set x1 [$box xMin]
    set x2 [$box xMax]
    if {![dict exists $occupancy levels $bottom]} {
        return 0
    }

    # Find the row that holds the cell
    set found {}
    foreach row [dict get $occupancy levels $bottom] {
        lassign $row top left right spacing
        if {$top - $bottom == [$master getHeight] && $left <= $x1 && $x2 <= $right} {
            set found $row
            break
        }
    }
    if {$found eq ""} {
        return 0
    }
    lassign $found top left right spacing

    # Bound the free stretch around the cell, its own box left out
    set low $left
    set high $right
    foreach stretch [dict get $occupancy cells $bottom] {
        lassign $stretch start end
        if {$start == $x1 && $end == $x2} {
            continue
        }
        if {$end <= $x1} {
            set low [expr {max($low, $end)}]
        } elseif {$start >= $x2} {
            set high [expr {min($high, $start)}]
        } else {
            return 0
        }
    }

    # Look for a site origin whose span covers the cell and stays in the stretch
    set first [expr {max($low, $x2 - $width)}]
    set last [expr {min($high - $width, $x1)}]
    set origin [expr {$left + (($first - $left + $spacing - 1) / $spacing) * $spacing}]
    return [expr {$origin <= $last}]
}

# Origin of a new buffer that legalization can keep
# Where no free site lies within the apply's displacement limit, the buffer goes to the nearest free site
# within ten times that limit, so that its trial sees it where it will stay. Such a site is claimed for
# its chain. A sink takes one edit, so the chains of one sink's other buffer cells may use it too.
# Without a limit the origin is kept as it is.
proc qskew::snap::free_origin {cell origin owner} {
    upvar #0 ::qskew::snap_data::state state
    set reach [dict get $state max_displacement]
    if {$origin eq "" || $reach == 0} {
        return $origin
    }
    set block [dict get $state block]
    set occupancy [occupancy]
    set claimed {}
    lassign $owner sink chain
    dict for {key sites} [dict get $state claims] {
        lassign $key other_sink other_chain
        if {$other_sink ne $sink || $other_chain eq $chain} {
            lappend claimed {*}$sites
        }
    }
    set master [[ord::get_db] findMaster $cell]
    set center_x [expr {[lindex $origin 0] + [qskew::dbu_to_um $block [$master getWidth]] / 2.0}]
    set center_y [expr {[lindex $origin 1] + [qskew::dbu_to_um $block [$master getHeight]] / 2.0}]
    if {[llength [qskew::free_site $block $occupancy $claimed $cell $center_x $center_y $reach]]} {
        return $origin
    }
    set site [qskew::free_site $block $occupancy $claimed $cell $center_x $center_y [expr {10 * $reach}]]
    if {![llength $site]} {
        return {}
    }
    set x1 [qskew::um_to_dbu $block [lindex $site 0]]
    set claims [dict get $state claims]
    dict lappend claims $owner [list [qskew::um_to_dbu $block [lindex $site 1]] $x1 [expr {$x1 + [$master getWidth]}]]
    dict set state claims $claims
    dict incr state relocated
    return $site
}

# Edits of every movable sink, the same in every session
proc qskew::snap::make_edits {} {
    upvar #0 ::qskew::snap_data::state state
    upvar #0 ::qskew::snap_data::net net
    upvar #0 ::qskew::snap_data::sink sink
    set block [dict get $state block]
    set db [ord::get_db]

    # Pick a name prefix that no instance or net uses yet
    set used {}
    foreach inst [$block getInsts] {
        if {[regexp {^qskew(\d+)_} [$inst getName] -> number]} {
            dict set used $number 1
        }
    }
    foreach db_net [$block getNets] {
        if {[regexp {^qskew(\d+)_} [$db_net getName] -> number]} {
            dict set used $number 1
        }
    }
    set number 1
    while {[dict exists $used $number]} {
        incr number
    }
    set prefix qskew${number}_
    dict set state prefix $prefix

    if {[dict get $state tap_radius] > 0} {
        assign_taps
    }

    # Nets that the moves offered onto them could take over the fanout limit
    # The engine may choose every move onto a net at once, so each net must have room for all of them.
    set full [dict create]
    if {[dict get $state max_fanout] > 0} {
        set demand [dict create]
        foreach pin [lsort [array names sink]] {
            if {[dict get $sink($pin) kind] ni {sram gate}} {
                continue
            }
            set net_name [dict get $sink($pin) net]
            set parent [dict get $net($net_name) parent]
            if {[dict get $net($net_name) kind] eq "buffer" && $parent ne ""
                && [llength [load_iterms [$block findNet $net_name]]] > 1} {
                dict incr demand $parent
            }
            if {[dict exists $state taps $pin]} {
                foreach to [dict get $state taps $pin] {
                    dict incr demand $to
                }
            }
        }
        dict for {name count} $demand {
            if {[llength [load_iterms [$block findNet $name]]] + $count > [dict get $state max_fanout]} {
                dict set full $name 1
            }
        }
        if {[dict size $full]} {
            progress "[dict size $full] clock nets take no moved sink, for want of fanout room"
        }
    }

    set edits {}
    set edit_id 0
    set movable {}
    foreach pin [lsort [array names sink]] {
        set kind [dict get $sink($pin) kind]
        if {$kind ni {sram gate}} {
            continue
        }
        set iterm [qskew::find_iterm $block $pin]
        set inst [$iterm getInst]
        set net_name [dict get $sink($pin) net]
        # A dont-touch driver may not change, but an insert at its load leaves it as it is
        if {[$inst isDoNotTouch] || [[$block findNet $net_name] isDoNotTouch]} {
            continue
        }
        set sink_id [dict get $state sink_id $pin]
        set sink_edits {}

        # A chain of one to four clock buffers of one cell in front of the pin, placed once the cap has
        # chosen among them, because finding free sites is the slow part
        foreach buffer [dict get $state buffers] {
            lassign $buffer cell area
            for {set step 1} {$step <= $qskew::insert_steps} {incr step} {
                lappend sink_edits [dict create steps $step kind insert area [expr {$step * $area}] \
                    cell $cell records {} changed [list $net_name]]
            }
        }

        # One step earlier, where the driver allows it
        set driver_name [dict get $net($net_name) driver]
        set parent [dict get $net($net_name) parent]
        set driver [$block findInst $driver_name]
        if {[dict get $net($net_name) kind] eq "buffer" && $driver ne "NULL" && $parent ne ""
            && "dont_touch" ni [dict get $net($parent) flags]} {
            set alone [expr {[llength [load_iterms [$block findNet $net_name]]] == 1}]
            set frozen [expr {[llength [dict get $net($net_name) flags]] > 0}]
            set driver_cell [[$driver getMaster] getName]
            if {!$alone} {
                if {![dict exists $full $parent]} {
                    lappend sink_edits [dict create steps -1 kind move area 0.0 \
                        records [list [list move $pin $net_name $parent]] changed [list $parent $net_name]]
                }
            } elseif {!$frozen} {
                lappend sink_edits [dict create steps -1 kind remove area [expr {-[master_area [$driver getMaster]]}] \
                    records [list [list remove $driver_name $driver_cell $parent $net_name]] changed [list $parent]]

                # Every other cell of the list that fits at the driver's site, in either direction
                # The merge takes the direction from the measured shift, as for a tap move, because a larger
                # cell on a short leaf can be the slower one.
                set driver_area [master_area [$driver getMaster]]
                set terms [qskew::apply_buffer_terms $driver_name [$driver getMaster]]
                foreach buffer [dict get $state buffers] {
                    lassign $buffer cell area
                    set master [$db findMaster $cell]
                    if {$cell eq $driver_cell || [qskew::apply_buffer_terms $cell $master] ne $terms || ![fits_in_place $driver $master]} {
                        continue
                    }
                    lappend sink_edits [dict create steps 0 kind resize area [expr {$area - $driver_area}] \
                        records [list [list resize $driver_name $driver_cell $cell]] changed [list $parent]]
                }
            }
        }

        # Moves to nearby taps of the same root, gate, mux or divider and polarity, whose
        # direction the merge takes from the measured shift
        if {[dict exists $state taps $pin]} {
            foreach to [dict get $state taps $pin] {
                if {[dict exists $full $to]} {
                    continue
                }
                lappend sink_edits [dict create steps 0 kind move area 0.0 \
                    records [list [list move $pin $net_name $to]] changed [list $to $net_name]]
            }
        }

        if {![llength $sink_edits]} {
            continue
        }
        set sink_edits [place_chains [cap_edits $sink_edits] $pin $iterm $net_name $sink_id $prefix]
        if {![llength $sink_edits]} {
            continue
        }
        set flags -
        if {$kind eq "gate" && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            set flags fixed
        }
        dict set movable $pin $flags
        foreach edit $sink_edits {
            dict set edit id [incr edit_id]
            dict set edit sink $pin
            lappend edits $edit
        }
    }
    dict set state movable $movable
    dict set state edits $edits
    progress "[dict size $movable] movable sinks, [llength $edits] edits"
    if {[dict exists $state relocated]} {
        progress "[dict get $state relocated] inserted buffers offered at the nearest free site"
    }
    if {[dict exists $state capped]} {
        progress "[dict get $state capped] edits left out at the cap of [dict get $state max_sink_edits] a sink"
    }
}

# Resizes of the drivers that have no timing check of their own, each an edit of the node of its output
# A shared driver is a buffer whose loads are all sinks, at least two, with a movable SRAM or clock gate below it.
proc qskew::snap::make_node_edits {} {
    upvar #0 ::qskew::snap_data::state state
    upvar #0 ::qskew::snap_data::net net
    upvar #0 ::qskew::snap_data::sink sink
    set block [dict get $state block]
    set db [ord::get_db]
    set movable [dict get $state movable]
    set nodes [dict get $state nodes]
    dict set state node_movable {}
    if {![dict get $state write_nodes]} {
        dict set state nodes {}
        return
    }

    # Find the shared drivers
    foreach name [dict get $state net_order] {
        set parent [dict get $net($name) parent]
        set driver [$block findInst [dict get $net($name) driver]]
        if {[dict get $net($name) kind] ne "buffer" || $driver eq "NULL" || $parent eq ""} {
            continue
        }
        set loads [load_iterms [$block findNet $name]]
        if {[llength $loads] < 2} {
            continue
        }
        set leaf 1
        foreach iterm $loads {
            if {![info exists sink([qskew::iterm_name $iterm])]} {
                set leaf 0
                break
            }
        }
        set below 0
        foreach pin [subtree_sinks $name] {
            if {[dict exists $movable $pin] && [dict get $sink($pin) kind] in {sram gate}} {
                set below 1
                break
            }
        }
        if {!$leaf || !$below} {
            continue
        }
        foreach iterm [input_iterms $driver] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $parent} {
                dict set nodes [qskew::iterm_name $iterm] [dict create kind buffer net $parent output $name \
                    driver [$driver getName]]
                break
            }
        }
    }

    # Offer every other cell of the buffer list, or of the gate list with the same function
    set edits [dict get $state edits]
    set edit_id [llength $edits]
    set node_movable {}
    set kept {}
    dict for {pin node} $nodes {
        set kind [dict get $node kind]
        set parent [dict get $node net]
        set output [dict get $node output]
        set driver [$block findInst [dict get $node driver]]
        set present [$driver getMaster]
        set driver_cell [$present getName]
        set driver_area [master_area $present]
        set node_edits {}
        if {$kind ne "divider" && ![$driver isDoNotTouch] && [$driver getPlacementStatus] ni {FIRM LOCKED COVER}
            && ![llength [dict get $net($output) flags]] && "dont_touch" ni [dict get $net($parent) flags]} {
            if {$kind eq "buffer"} {
                set terms [qskew::apply_buffer_terms [$driver getName] $present]
                foreach buffer [dict get $state buffers] {
                    lassign $buffer cell area
                    set master [$db findMaster $cell]
                    if {$cell eq $driver_cell || [qskew::apply_buffer_terms $cell $master] ne $terms || ![fits_in_place $driver $master]} {
                        continue
                    }
                    lappend node_edits [dict create steps 0 kind resize area [expr {$area - $driver_area}] \
                        records [list [list resize [$driver getName] $driver_cell $cell]] changed [list $parent]]
                }
            } else {
                set function [qskew::gate_function $driver_cell]
                dict for {cell other} [dict get $state gates] {
                    set master [$db findMaster $cell]
                    if {$cell eq $driver_cell || $other ne $function || ![fits_in_place $driver $master]} {
                        continue
                    }
                    lappend node_edits [dict create steps 0 kind resize area [expr {[master_area $master] - $driver_area}] \
                        records [list [list resize [$driver getName] $driver_cell $cell]] changed [list $parent]]
                }
            }
        }
        if {$kind eq "buffer" && ![llength $node_edits]} {
            continue
        }
        dict set kept $pin $node
        if {![llength $node_edits]} {
            continue
        }
        dict set node_movable $pin -
        foreach edit [cap_edits $node_edits] {
            dict set edit id [incr edit_id]
            dict set edit sink $pin
            dict set edit node 1
            lappend edits $edit
        }
    }

    # Number the nodes after the sinks
    set id [array size sink]
    foreach pin [lsort [dict keys $kept]] {
        dict set state node_id $pin [incr id]
        dict set state node_output [dict get $kept $pin output] $pin
    }
    dict set state nodes $kept
    dict set state node_movable $node_movable
    dict set state edits $edits
    progress "[dict size $kept] nodes, [dict size $node_movable] of them movable, [llength $edits] edits in all"
}

# Records of the inserts among a sink's edits, each chain from the pin outward
# A chain ends where no clear site is left, and its longer inserts are dropped.
proc qskew::snap::place_chains {edits pin iterm net_name sink_id prefix} {
    upvar #0 ::qskew::snap_data::state state
    set block [dict get $state block]
    set db [ord::get_db]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [qskew::dbu_to_um $block $pin_x]
    set pin_y [qskew::dbu_to_um $block $pin_y]

    # Find how long a chain of each cell must be
    set longest {}
    foreach edit $edits {
        if {[dict get $edit kind] eq "insert"} {
            set cell [dict get $edit cell]
            if {![dict exists $longest $cell] || [dict get $edit steps] > [dict get $longest $cell]} {
                dict set longest $cell [dict get $edit steps]
            }
        }
    }

    # Place each chain
    set chains {}
    dict for {cell length} $longest {
        set master [$db findMaster $cell]
        set width [qskew::dbu_to_um $block [$master getWidth]]
        set height [qskew::dbu_to_um $block [$master getHeight]]
        set records {}
        set from $net_name
        set origin [free_origin $cell [clear_origin [expr {$pin_x - $width / 2}] [expr {$pin_y - $height / 2}] $width $height] \
            [list $pin $cell]]
        for {set step 1} {$step <= $length && $origin ne ""} {incr step} {
            set new_net ${prefix}net_${sink_id}_$step
            lappend records [list insert ${prefix}buf_${sink_id}_$step $cell $pin $from $new_net \
                {*}[lmap value $origin {qskew::format_length $value}]]
            set from $new_net
            if {$step < $length} {
                set origin [free_origin $cell [clear_origin [expr {[lindex $origin 0] + $width}] [lindex $origin 1] $width $height] \
                    [list $pin $cell]]
            }
        }
        dict set chains $cell $records
    }

    set placed {}
    foreach edit $edits {
        if {[dict get $edit kind] eq "insert"} {
            set records [dict get $chains [dict get $edit cell]]
            if {[llength $records] < [dict get $edit steps]} {
                continue
            }
            dict set edit records [lrange $records 0 [expr {[dict get $edit steps] - 1}]]
        }
        lappend placed $edit
    }
    return $placed
}

# The edits of a sink up to the cap, in creation order
# Three ladders take turns: removes, moves and resizes, then single buffers, then longer chains. Resizes go
# nearest cell first, since they give the finest steps, and inserts largest cell first, since those keep
# the slew at a heavy clock pin.
proc qskew::snap::cap_edits {edits} {
    upvar #0 ::qskew::snap_data::state state
    set cap [dict get $state max_sink_edits]
    if {$cap == 0 || [llength $edits] <= $cap} {
        return $edits
    }

    # Order each ladder
    set ladders {{} {} {}}
    set index 0
    foreach edit $edits {
        set kind [dict get $edit kind]
        set area [dict get $edit area]
        if {$kind eq "resize"} {
            lset ladders 0 end+1 [list [expr {abs($area)}] $index]
        } elseif {$kind ne "insert"} {
            lset ladders 0 end+1 [list -1.0 $index]
        } elseif {[dict get $edit steps] == 1} {
            lset ladders 1 end+1 [list [expr {-$area}] $index]
        } else {
            lset ladders 2 end+1 [list [expr {[dict get $edit steps] * 1e6 - $area}] $index]
        }
        incr index
    }
    set turns {}
    foreach ladder $ladders number {0 1 2} {
        set position 0
        foreach entry [lsort -real -index 0 [lsort -integer -index 1 $ladder]] {
            lappend turns [list $position $number [lindex $entry 1]]
            incr position
        }
    }

    # Take turns until the cap
    set picked [lrange [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $turns]]] 0 [expr {$cap - 1}]]
    dict incr state capped [expr {[llength $edits] - $cap}]
    return [lmap index [lsort -integer [lmap entry $picked {lindex $entry 2}]] {lindex $edits $index}]
}

# Tap moves of every movable sink: each net within the tap radius of the
# same root, gate, mux or divider and polarity is offered to its nearest
# sink alone, because the engine weighs each edit's added load by itself
proc qskew::snap::assign_taps {} {
    upvar #0 ::qskew::snap_data::state state
    upvar #0 ::qskew::snap_data::net net
    upvar #0 ::qskew::snap_data::sink sink
    set block [dict get $state block]
    set radius [dict get $state tap_radius]

    # Root, nearest selector, parity and driver place of every net
    set context {}
    foreach name [dict get $state net_order] {
        set parent [dict get $net($name) parent]
        set kind [dict get $net($name) kind]
        if {$parent eq "" || ![dict exists $context $parent]} {
            lassign [list $name "" 0] root selector parity
        } else {
            lassign [dict get $context $parent] root selector parity
        }
        if {$kind in {gate mux divider}} {
            set selector $name
        } elseif {$kind eq "inverter"} {
            set parity [expr {1 - $parity}]
        }
        set place ""
        set driver [$block findInst [dict get $net($name) driver]]
        if {$kind in {buffer inverter} && $driver ne "NULL"} {
            set box [$driver getBBox]
            set place [list [qskew::dbu_to_um $block [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [qskew::dbu_to_um $block [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
        dict set context $name [list $root $selector $parity $place]
    }

    # Nets that other edits load: parents of the nets of movable sinks
    set loaded {}
    set candidates {}
    foreach pin [lsort [array names sink]] {
        if {[dict get $sink($pin) kind] ni {sram gate}} {
            continue
        }
        set net_name [dict get $sink($pin) net]
        dict set loaded [dict get $net($net_name) parent] 1
    }

    # Candidates of each sink, with their distance
    foreach pin [lsort [array names sink]] {
        if {[dict get $sink($pin) kind] ni {sram gate}} {
            continue
        }
        set net_name [dict get $sink($pin) net]
        set iterm [qskew::find_iterm $block $pin]
        lassign [$iterm getAvgXY] found x y
        set x [qskew::dbu_to_um $block $x]
        set y [qskew::dbu_to_um $block $y]
        lassign [dict get $context $net_name] root selector parity
        dict for {name entry} $context {
            lassign $entry other_root other_selector other_parity place
            if {$name eq $net_name || [dict exists $loaded $name] || $place eq "" || [llength [dict get $net($name) flags]]
                || $other_root ne $root || $other_selector ne $selector || $other_parity != $parity} {
                continue
            }
            set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
            if {$distance > $radius} {
                continue
            }
            # Skip a net with one load, whose driver that load's own edit may remove or resize
            if {[llength [load_iterms [$block findNet $name]]] < 2} {
                continue
            }
            dict lappend candidates $name [list $pin $distance]
        }
    }

    # Give each net to its nearest sink, then each sink its nearest nets
    set offered {}
    dict for {name entries} $candidates {
        lassign [lindex [lsort -real -index 1 [lsort -index 0 $entries]] 0] pin distance
        dict lappend offered $pin [list $name $distance]
    }
    set taps {}
    dict for {pin entries} $offered {
        dict set taps $pin [lmap entry [lrange [lsort -real -index 1 [lsort -index 0 $entries]] 0 [expr {$qskew::tap_choices - 1}]] {
            lindex $entry 0
        }]
    }
    dict set state taps $taps
}

proc qskew::snap::load_iterms {db_net} {
    set loads {}
    foreach iterm [$db_net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Group of each sink: its nearest movable ancestor, itself included, or the fixed reference
proc qskew::snap::assign_groups {} {
    upvar #0 ::qskew::snap_data::state state
    upvar #0 ::qskew::snap_data::net net
    upvar #0 ::qskew::snap_data::sink sink
    set block [dict get $state block]
    set movable [dict get $state movable]

    set net_group [dict create]
    foreach name [dict get $state net_order] {
        set parent [dict get $net($name) parent]
        set group [expr {$parent eq "" ? "" : [dict get $net_group $parent]}]
        if {[dict get $net($name) kind] eq "gate"} {
            set driver [$block findInst [dict get $net($name) driver]]
            if {$driver ne "NULL" && [dict exists $state sink_of_inst [$driver getName]]} {
                set gate_pin [dict get $state sink_of_inst [$driver getName]]
                if {[dict exists $movable $gate_pin]} {
                    set group $gate_pin
                }
            }
        }
        if {[dict exists $state node_output $name] && [dict exists $state node_movable [dict get $state node_output $name]]} {
            set group [list node [dict get $state node_output $name]]
        }
        dict set net_group $name $group
    }
    foreach pin [array names sink] {
        if {[dict exists $movable $pin]} {
            dict set state group $pin $pin
        } else {
            dict set state group $pin [dict get $net_group [dict get $sink($pin) net]]
        }
    }
}

# Sinks below a net, the net's own included
proc qskew::snap::subtree_sinks {name} {
    upvar #0 ::qskew::snap_data::state state
    upvar #0 ::qskew::snap_data::subtree subtree
    if {[info exists subtree($name)]} {
        return $subtree($name)
    }
    set found {}
    if {[dict exists $state net_sinks $name]} {
        set found [dict get $state net_sinks $name]
    }
    if {[dict exists $state children $name]} {
        foreach child [dict get $state children $name] {
            lappend found {*}[subtree_sinks $child]
        }
    }
    set subtree($name) $found
    return $found
}

# Sinks that move with a sink: itself and, for a clock gate, everything it gates
proc qskew::snap::own_subtree {pin} {
    upvar #0 ::qskew::snap_data::state state
    upvar #0 ::qskew::snap_data::net net
    upvar #0 ::qskew::snap_data::owned owned
    if {[info exists owned($pin)]} {
        return $owned($pin)
    }
    set found [list $pin]
    set inst_name [lindex [split_pin $pin] 0]
    foreach name [dict get $state net_order] {
        if {[dict get $net($name) driver] eq $inst_name && [dict get $net($name) kind] eq "gate"} {
            lappend found {*}[subtree_sinks $name]
        }
    }
    set owned($pin) $found
    return $found
}

proc qskew::snap::read_clocks {} {
    upvar #0 ::qskew::snap_data::state state
    upvar #0 ::qskew::snap_data::sink sink
    set clocks {}
    foreach pin [array names sink] {
        set sta_pin [sta::find_pin $pin]
        if {$sta_pin eq "NULL"} {
            error "qskew::export: sink $pin is not in the timing graph"
        }
        set names [lsort [lmap clock [get_property $sta_pin clocks] {get_name $clock}]]
        if {[llength $names]} {
            dict set sink($pin) clock [lindex $names 0]
            foreach name $names {
                dict set clocks $name [qskew::format_time [ps [get_property [get_clocks $name] period]]]
            }
        }
    }
    dict set state clocks $clocks
}

# Arrival of the active edge, midway between early and late, in ps
proc qskew::snap::active_edge {pin} {
    upvar #0 ::qskew::snap_data::edges edges
    if {![info exists edges($pin)]} {
        set vertex [lindex [[sta::find_pin $pin] vertices] 0]
        set edge [clock_arrival::active_edge $vertex]
        set edges($pin) [expr {$edge eq "fall" ? "fall" : "rise"}]
    }
    return $edges($pin)
}

proc qskew::snap::arrival {pin} {
    set sta_pin [sta::find_pin $pin]
    set edge [active_edge $pin]
    set late [get_property $sta_pin arrival_max_$edge]
    set early [get_property $sta_pin arrival_min_$edge]
    if {abs($late) > 1e20 || abs($early) > 1e20} {
        return {}
    }
    return [ps [expr {($late + $early) / 2.0}]]
}

proc qskew::snap::read_arrivals {} {
    upvar #0 ::qskew::snap_data::state state
    upvar #0 ::qskew::snap_data::sink sink
    set arrivals {}
    foreach pin [lsort [array names sink]] {
        set clock [dict get $sink($pin) clock]
        if {$clock eq "-"} {
            continue
        }
        set vertex [lindex [[sta::find_pin $pin] vertices] 0]
        set times [clock_arrival::at_vertex $vertex [active_edge $pin]]
        if {![dict exists $times $clock]} {
            continue
        }
        set seconds [lindex [dict values [dict get $times $clock]] 0]
        dict set arrivals $pin [expr {$seconds * 1e12}]
    }
    dict set state arrivals $arrivals
}

# Registers on paths from input ports or to output ports
proc qskew::snap::read_port_registers {} {
    set inputs [all_inputs -no_clocks]
    if {[llength $inputs]} {
        foreach end [find_timing_paths -from $inputs -path_delay max -endpoint_path_count 1 -group_path_count 10000000] {
            mark_port_register [get_property $end endpoint]
        }
    }

    # Several paths to each output, since one output can be reached from many registers
    set outputs [all_outputs]
    if {[llength $outputs]} {
        foreach end [find_timing_paths -to $outputs -path_delay max -endpoint_path_count 1000 \
                -unique_paths_to_endpoint -group_path_count 10000000] {
            mark_port_register [get_property $end startpoint]
        }
    }
}

proc qskew::snap::mark_port_register {pin} {
    upvar #0 ::qskew::snap_data::sink sink
    set owner [pin_sink $pin]
    if {$owner ne ""} {
        dict set sink($owner) port_register 1
    }
}

# Sink of the instance that owns a timing pin, empty for a port
proc qskew::snap::pin_sink {sta_pin} {
    upvar #0 ::qskew::snap_data::state state
    if {[get_property $sta_pin is_port]} {
        return ""
    }
    set iterm [sta::sta_to_db_pin $sta_pin]
    if {$iterm eq "NULL"} {
        return ""
    }
    set name [[$iterm getInst] getName]
    if {[dict exists $state sink_of_inst $name]} {
        return [dict get $state sink_of_inst $name]
    }
    return ""
}

proc qskew::snap::db_pin_name {sta_pin} {
    if {[get_property $sta_pin is_port]} {
        return [get_full_name $sta_pin]
    }
    set iterm [sta::sta_to_db_pin $sta_pin]
    if {$iterm eq "NULL"} {
        return [get_full_name $sta_pin]
    }
    return [qskew::iterm_name $iterm]
}

# SRAM inputs by the usual names of address and data pins
proc qskew::snap::sram_pin_kind {terminal} {
    set base [string tolower [regsub {\[.*$} $terminal ""]]
    if {[regexp {addr|adr} $base] || [regexp {^a\d*$} $base]} {
        return sram_address
    }
    if {[regexp {din|wd|data|mask|^bm|_bm|wen_?b?m|^d\d*$} $base]} {
        return sram_data
    }
    return sram_control
}

proc qskew::snap::make_endpoints {} {
    upvar #0 ::qskew::snap_data::state state
    upvar #0 ::qskew::snap_data::sink sink
    set block [dict get $state block]
    set endpoints {}
    foreach pin [array names sink] {
        set kind [dict get $sink($pin) kind]
        set inst [$block findInst [lindex [split_pin $pin] 0]]
        foreach iterm [input_iterms $inst] {
            set name [qskew::iterm_name $iterm]
            if {$name eq $pin || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                continue
            }
            set terminal [[$iterm getMTerm] getName]
            switch $kind {
                sram {
                    set endpoint_kind [sram_pin_kind $terminal]
                }
                gate {
                    set endpoint_kind [expr {[regexp -nocase {^(se|te|sce|test.*)$} $terminal] ? "other" : "gate_enable"}]
                }
                default {
                    set endpoint_kind register
                }
            }
            dict set endpoints $name [list $endpoint_kind $pin]
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$bterm getSigType] ni {POWER GROUND}} {
            dict set endpoints [$bterm getName] [list output -]
        }
    }
    set id 0
    set order {}
    foreach name [lsort [dict keys $endpoints]] {
        dict set state endpoint_id $name [incr id]
        lappend order $name
    }
    dict set state endpoints $endpoints
    dict set state endpoint_order $order
}

# Worst arcs from each movable group, from the fixed part and from input ports
proc qskew::snap::read_arcs {} {
    upvar #0 ::qskew::snap_data::state state
    upvar #0 ::qskew::snap_data::sink sink

    set launches [dict create]
    set fixed {}
    foreach pin [lsort [array names sink]] {
        if {[dict get $sink($pin) kind] eq "gate"} {
            continue
        }
        set group [dict get $state group $pin]
        if {$group eq ""} {
            lappend fixed [sta::find_pin $pin]
        } else {
            dict lappend launches $group [sta::find_pin $pin]
        }
    }
    set captured {}
    dict for {name entry} [dict get $state endpoints] {
        set capture [lindex $entry 1]
        if {$capture ne "-" && [dict get $state group $capture] ne ""} {
            lappend captured [sta::find_pin $name]
        }
    }
    set inputs [all_inputs -no_clocks]

    # Widest period sets the search bound, and each arc is then held to its own clock
    set widest 0
    dict for {name period} [dict get $state clocks] {
        set widest [expr {max($widest, $period)}]
    }
    set bound [expr {[dict get $state arc_cutoff] * $widest / [dict get $state ps_per_unit]}]

    set arcs [dict create]
    foreach check {setup hold} path_delay {max min} {
        foreach group [lsort [dict keys $launches]] {
            set paths [find_timing_paths -from [dict get $launches $group] -path_delay $path_delay \
                -endpoint_path_count 1 -group_path_count 10000000 -slack_max $bound]
            collect_arcs arcs $check $paths 0
        }
        if {[llength $captured] && [llength $fixed]} {
            set paths [find_timing_paths -from $fixed -to $captured -path_delay $path_delay \
                -endpoint_path_count 1 -group_path_count 10000000 -slack_max $bound]
            collect_arcs arcs $check $paths 0
        }
        if {[llength $captured] && [llength $inputs]} {
            set paths [find_timing_paths -from $inputs -to $captured -path_delay $path_delay \
                -endpoint_path_count 1 -group_path_count 10000000 -slack_max $bound]
            collect_arcs arcs $check $paths 1
        }
    }
    dict set state arcs $arcs
    progress "[dict size $arcs] arcs within [dict get $state arc_cutoff] of the period"
}

proc qskew::snap::collect_arcs {arcs_name check paths from_port} {
    upvar 1 $arcs_name arcs
    upvar #0 ::qskew::snap_data::state state
    foreach end $paths {
        if {[$end is_unconstrained] || [$end is_path_delay]} {
            continue
        }
        set end_pin [get_property $end endpoint]
        set end_name [db_pin_name $end_pin]
        if {![dict exists $state endpoint_id $end_name]} {
            continue
        }
        set start_pin [get_property $end startpoint]
        if {$from_port} {
            set launch port
        } else {
            set launch [pin_sink $start_pin]
            if {$launch eq ""} {
                continue
            }
        }
        set clock [get_property $end endpoint_clock]
        if {$clock eq "" || $clock eq "NULL"} {
            continue
        }
        set period [ps [get_property $clock period]]
        set slack [ps [get_property $end slack]]
        if {$slack >= [dict get $state arc_cutoff] * $period} {
            continue
        }
        set key [list $check $launch $end_name]
        if {[dict exists $arcs $key] && [lindex [dict get $arcs $key] 0] <= $slack} {
            continue
        }
        dict set arcs $key [list $slack [db_pin_name $start_pin] $end_name]
    }
}

# Mean register arrival of each clock, as the constraints count it
proc qskew::snap::read_means {} {
    upvar #0 ::qskew::snap_data::state state
    upvar #0 ::qskew::snap_data::sink sink
    set means {}
    foreach clock [lsort [dict keys [dict get $state clocks]]] {
        lassign [clock_arrival::measure $clock] name pins corners
        if {![dict size $corners]} {
            continue
        }
        if {[catch {at_mean_arrival $clock} words]} {
            progress "no mean register for $clock: $words"
            continue
        }
        set pin [db_pin_name [lindex $words end]]
        if {![info exists sink($pin)] || [dict get $sink($pin) kind] ne "register"} {
            progress "mean register $pin of $clock is not a register sink of the tree; no mean record"
            continue
        }
        dict set means $clock [list $pin [expr {[lindex [dict values $corners] 0] * 1e12}]]
    }
    dict set state means $means
}

# Trial of every edit on placement estimates
proc qskew::snap::measure_edits {} {
    upvar #0 ::qskew::snap_data::state state
    upvar #0 ::qskew::snap_data::base base

    # Estimate every net from placement, so that trials and the unedited reference see the same wires in both passes
    if {[dict get $state pass] eq "route" || ![est::have_estimated_parasitics]} {
        estimate_parasitics -placement
    }
    set typical [expr {[lindex [dict get $state scene] 3] eq "typical"}]

    set results {}
    foreach edit [dict get $state edits] {
        set pin [dict get $edit sink]

        # A node's own shift is taken at the loads of its driver
        set probes [list $pin]
        if {[dict exists $edit node]} {
            set block [dict get $state block]
            set output [dict get $state nodes $pin output]
            set probes {}
            foreach iterm [load_iterms [$block findNet $output]] {
                if {[arrival_known [qskew::iterm_name $iterm]]} {
                    lappend probes [qskew::iterm_name $iterm]
                }
            }
            if {![llength $probes]} {
                error "qskew::export: no load of node [dict get $edit sink] has a clock arrival"
            }
            set pin [lindex $probes 0]
        }
        set sets [side_sets $edit]
        foreach pins [list $probes {*}[lmap entry $sets {lindex $entry 1}]] {
            foreach member $pins {
                if {![info exists base($member)]} {
                    set base($member) [arrival $member]
                }
            }
        }

        if {$typical} {
            foreach name [dict get $edit changed] {
                if {![info exists load($name)]} {
                    set load($name) [lindex [dict get [net_slew_cap [list $name]] $name] 1]
                }
            }
        }
        set undo [trial_apply [dict get $edit records]]
        set shifts [lmap probe $probes {expr {[arrival $probe] - $base($probe)}}]
        set own [expr {[tcl::mathop::+ {*}$shifts] / [llength $shifts]}]

        # Loads that spread by more than 1 ps do not move as one, so the scene writes no own shift
        if {[tcl::mathfunc::max {*}$shifts] - [tcl::mathfunc::min {*}$shifts] > 1.0} {
            set own ""
            dict incr state spread
        }
        set sides {}
        set above 0.0
        foreach entry $sets {
            lassign $entry name pins ancestors
            set total 0.0
            foreach member $pins {
                set total [expr {$total + [arrival $member] - $base($member)}]
            }
            set raw [expr {$total / [llength $pins]}]
            set shift $raw
            foreach ancestor $ancestors {
                if {[dict exists $sides $ancestor]} {
                    set shift [expr {$shift - [dict get $sides $ancestor]}]
                }
            }
            dict set sides $name $shift
        }
        set slew -
        set cap -
        set added {}
        if {$typical} {
            set after [net_slew_cap [dict get $undo nets]]
            foreach name [dict get $edit changed] {
                if {![dict exists $after $name]} {
                    error "qskew::export: net $name of edit [dict get $edit id] is gone in its trial"
                }
                dict set added $name [expr {[lindex [dict get $after $name] 1] - $load($name)}]
            }
        }
        trial_undo $undo
        set restored [arrival $pin]
        if {abs($restored - $base($pin)) > 0.01} {
            error "qskew::export: undoing edit [dict get $edit id] left $pin at $restored ps, not $base($pin) ps"
        }
        if {$typical} {
            lassign [edit_slew_cap $after [net_slew_cap [dict keys $after]]] slew cap
        }
        lappend results [dict create own $own sides $sides slew $slew cap $cap added $added]
    }
    dict set state results $results
    if {[dict exists $state spread]} {
        progress "[dict get $state spread] node resizes left out, their loads spreading by more than 1 ps"
    }

    # Load and slew per added fF of every net that an edit loads, at typical
    set loads {}
    if {$typical} {
        set names {}
        foreach result $results {
            lappend names {*}[dict keys [dict get $result added]]
        }
        foreach name [lsort -unique $names] {
            dict set loads $name [net_load $name]
        }
    }
    dict set state loads $loads
    pool_clear
}

# Present load, worst load slew and its slope per added fF of a clock net
# The slope is measured with the input pins of spare clock buffers hung on the net at its driver, which
# adds their pin load and next to no wire, until at least 4 fF are added.
proc qskew::snap::net_load {name} {
    upvar #0 ::qskew::snap_data::state state
    set block [dict get $state block]
    set db_net [$block findNet $name]
    set pins [lmap iterm [load_iterms $db_net] {sta::find_pin [qskew::iterm_name $iterm]}]
    lassign [load_figures $name $pins] slew cap

    # Place the spare loads at the driver's pin, or at the port that drives the net
    set driver [$db_net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found x y
    } else {
        set bterm [lindex [$db_net getBTerms] 0]
        if {$bterm eq ""} {
            error "qskew::export: clock net $name has no driver to measure its slew against"
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set cell [lindex [dict get $state buffers] end 0]
    set spares {}
    set after [list $slew $cap]
    while {[lindex $after 1] - $cap < 4.0 && [llength $spares] < 16} {
        set inst [pool_take $cell]
        $inst setLocation $x $y
        [lindex [input_iterms $inst] 0] connect $db_net
        lappend spares $inst
        estimate_nets [list $name]
        set after [load_figures $name $pins]
    }
    foreach inst $spares {
        [lindex [input_iterms $inst] 0] disconnect
        pool_return $inst
    }
    estimate_nets [list $name]
    set extra [expr {[lindex $after 1] - $cap}]
    if {$extra < 1.0} {
        error "qskew::export: [llength $spares] spare loads of $cell added only [format %.3f $extra] fF to clock net $name"
    }
    return [list $cap $slew [expr {([lindex $after 0] - $slew) / $extra}]]
}

# Worst slew at the given pins of a net and the net's load, in ps and fF
proc qskew::snap::load_figures {name pins} {
    set slew 0.0
    foreach pin $pins {
        set slew [expr {max($slew, [ps [get_property $pin slew_max]])}]
    }
    return [list $slew [expr {[[sta::find_net $name] capacitance [sta::cmd_scene] max] * 1e15}]]
}

# Sampled sinks of each net whose load the edit changes, with the changed nets above it
proc qskew::snap::side_sets {edit} {
    upvar #0 ::qskew::snap_data::state state
    upvar #0 ::qskew::snap_data::net net
    # Compare names without escapes: the edit names its sink as OpenDB does,
    # while the subtree lists may hold the same pin unescaped
    if {[dict exists $edit node]} {
        set own [subtree_sinks [dict get $state nodes [dict get $edit sink] output]]
    } else {
        set own [own_subtree [dict get $edit sink]]
    }
    set own [lmap pin $own {string map {\\ {}} $pin}]
    set changed [dict get $edit changed]
    set sets {}
    foreach name $changed {
        set below {}
        set ancestors {}
        foreach other $changed {
            if {$other eq $name} {
                continue
            }
            if {[is_below $other $name]} {
                lappend below {*}[subtree_sinks $other]
            } elseif {[is_below $name $other]} {
                lappend ancestors $other
            }
        }
        set pins {}
        set below [lmap pin $below {string map {\\ {}} $pin}]
        foreach pin [lsort [subtree_sinks $name]] {
            set plain [string map {\\ {}} $pin]
            if {$plain ni $own && $plain ni $below && [arrival_known $pin]} {
                lappend pins $pin
            }
        }
        if {![llength $pins]} {
            continue
        }
        set sample [dict get $state sample]
        if {[llength $pins] > $sample} {
            set step [expr {double([llength $pins]) / $sample}]
            set picked {}
            for {set i 0} {$i < $sample} {incr i} {
                lappend picked [lindex $pins [expr {int($i * $step)}]]
            }
            set pins $picked
        }
        lappend sets [list $name $pins $ancestors]
    }
    return [lsort -command [list qskew::snap::compare_depth] $sets]
}

proc qskew::snap::arrival_known {pin} {
    upvar #0 ::qskew::snap_data::known known
    if {![info exists known($pin)]} {
        set known($pin) [expr {[arrival $pin] ne ""}]
    }
    return $known($pin)
}

proc qskew::snap::depth {name} {
    upvar #0 ::qskew::snap_data::net net
    set depth 0
    while {[set name [dict get $net($name) parent]] ne ""} {
        incr depth
    }
    return $depth
}

proc qskew::snap::compare_depth {a b} {
    return [expr {[depth [lindex $a 0]] - [depth [lindex $b 0]]}]
}

proc qskew::snap::is_below {name above} {
    upvar #0 ::qskew::snap_data::net net
    while {[set name [dict get $net($name) parent]] ne ""} {
        if {$name eq $above} {
            return 1
        }
    }
    return 0
}

# Apply change records to the session for a trial, returning how to undo them
proc qskew::snap::trial_apply {records} {
    upvar #0 ::qskew::snap_data::state state
    upvar #0 ::qskew::snap_data::net net
    set block [dict get $state block]
    set db [ord::get_db]
    set steps {}
    set nets {}

    foreach record $records {
        switch [lindex $record 0] {
            insert {
                lassign $record kind name cell load_pin from_name new_name x y
                set iterm [qskew::find_iterm $block $load_pin]
                set from [$block findNet $from_name]
                set inst [pool_take $cell]
                $inst setLocation [qskew::um_to_dbu $block $x] [qskew::um_to_dbu $block $y]
                set new [odb::dbNet_create $block $new_name]
                $new setSigType CLOCK
                $iterm disconnect
                [lindex [input_iterms $inst] 0] connect $from
                [output_iterm $inst] connect $new
                $iterm connect $new
                lappend steps [list insert $inst $new $iterm $from]
                lappend nets $from_name $new_name
            }
            remove {
                lassign $record kind name cell in_name out_name
                set inst [$block findInst $name]
                set in [$block findNet $in_name]
                set out [$block findNet $out_name]
                set loads [load_iterms $out]
                foreach iterm $loads {
                    $iterm disconnect
                    $iterm connect $in
                }
                set input [input_iterms $inst]
                $input disconnect
                lappend steps [list remove $inst $input $in $loads $out]
                lappend nets $in_name $out_name
            }
            resize {
                lassign $record kind name from_cell to_cell
                set inst [$block findInst $name]
                $inst swapMaster [$db findMaster $to_cell]
                lappend steps [list resize $inst [$db findMaster $from_cell]]
                # Keep a clock gate's enable out, since only clock nets are held to the clock limits
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}
                        && [info exists net([[$iterm getNet] getName])]} {
                        lappend nets [[$iterm getNet] getName]
                    }
                }
            }
            move {
                lassign $record kind load_pin from_name to_name
                set iterm [qskew::find_iterm $block $load_pin]
                set from [$block findNet $from_name]
                $iterm disconnect
                $iterm connect [$block findNet $to_name]
                lappend steps [list move $iterm $from]
                lappend nets $from_name $to_name
            }
        }
    }
    set nets [lsort -unique $nets]
    estimate_nets $nets
    return [dict create steps $steps nets $nets]
}

proc qskew::snap::trial_undo {undo} {
    set kept {}
    foreach step [lreverse [dict get $undo steps]] {
        switch [lindex $step 0] {
            insert {
                lassign $step kind inst new iterm from
                $iterm disconnect
                foreach term [$inst getITerms] {
                    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
                        $term disconnect
                    }
                }
                pool_return $inst
                odb::dbNet_destroy $new
                $iterm connect $from
            }
            remove {
                lassign $step kind inst input in loads out
                foreach iterm $loads {
                    $iterm disconnect
                    $iterm connect $out
                }
                $input connect $in
            }
            resize {
                lassign $step kind inst master
                $inst swapMaster $master
            }
            move {
                lassign $step kind iterm from
                $iterm disconnect
                $iterm connect $from
            }
        }
    }
    set block [ord::get_db_block]
    foreach name [dict get $undo nets] {
        if {[$block findNet $name] ne "NULL"} {
            lappend kept $name
        }
    }
    estimate_nets $kept
}

# Trial buffers are kept between trials, because every new instance makes the timer levelize the whole graph again
proc qskew::snap::pool_take {cell} {
    upvar #0 ::qskew::snap_data::pool pool
    upvar #0 ::qskew::snap_data::state state
    if {[info exists pool($cell)] && [llength $pool($cell)]} {
        set inst [lindex $pool($cell) end]
        set pool($cell) [lrange $pool($cell) 0 end-1]
        return $inst
    }
    set block [dict get $state block]
    dict incr state pool_count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] \
        [dict get $state prefix]trial_[dict get $state pool_count]]
    $inst setPlacementStatus PLACED
    dict lappend state pool_all $inst
    return $inst
}

proc qskew::snap::pool_return {inst} {
    upvar #0 ::qskew::snap_data::pool pool
    lappend pool([[$inst getMaster] getName]) $inst
}

proc qskew::snap::pool_clear {} {
    upvar #0 ::qskew::snap_data::state state
    upvar #0 ::qskew::snap_data::pool pool
    array unset pool
    if {[dict exists $state pool_all]} {
        foreach inst [dict get $state pool_all] {
            odb::dbInst_destroy $inst
        }
        dict unset state pool_all
    }
}

# Estimate the wires of the given nets again
# A load is reconnected on each net first, because removing a load alone leaves the driver's delay stale in the timer.
# Every reconnection comes before the first estimate, because the estimate after a netlist change rebuilds the timer's clock network.
proc qskew::snap::estimate_nets {names} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        set db_net [$block findNet $name]
        if {$db_net eq "NULL"} {
            continue
        }
        set load [lindex [load_iterms $db_net] 0]
        if {$load ne ""} {
            # Lift a dont-touch mark for the reconnection alone, since OpenDB refuses to disconnect such a pin
            set inst [$load getInst]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $load disconnect
            $load connect $db_net
            $inst setDoNotTouch $held
        }
        lappend nets $name
    }
    foreach name $nets {
        set sta_net [sta::find_net $name]
        if {$sta_net ne "NULL"} {
            est::estimate_parasitic_net $sta_net
        }
    }
}

# Worst clock slew and largest load of each named net that exists
proc qskew::snap::net_slew_cap {names} {
    upvar #0 ::qskew::snap_data::state state
    set block [dict get $state block]
    set scene [sta::cmd_scene]
    set figures [dict create]
    foreach name $names {
        set db_net [$block findNet $name]
        if {$db_net eq "NULL"} {
            continue
        }
        set sta_net [sta::find_net $name]
        set slew 0.0
        foreach iterm [load_iterms $db_net] {
            set pin [sta::find_pin [qskew::iterm_name $iterm]]
            set slew [expr {max($slew, [ps [get_property $pin slew_max]])}]
        }
        dict set figures $name [list $slew [expr {[$sta_net capacitance $scene max] * 1e15}]]
    }
    return $figures
}

# Worst clock slew and largest load over the nets an edit touches, from
# their figures after and before the edit
# A net that broke a limit before the edit and is no worse after it counts
# at the limit, so that an edit which unloads an overloaded net stays usable.
proc qskew::snap::edit_slew_cap {after before} {
    upvar #0 ::qskew::snap_data::state state
    set limits [dict get $state limits]
    set slew 0.0
    set cap 0.0
    dict for {name figures} $after {
        foreach value $figures limit [list [dict get $limits max_clock_slew] [dict get $limits max_clock_cap]] index {0 1} {
            if {$value > $limit && [dict exists $before $name] && $value <= [lindex [dict get $before $name] $index]} {
                set value $limit
            }
            if {$index == 0} {
                set slew [expr {max($slew, $value)}]
            } else {
                set cap [expr {max($cap, $value)}]
            }
        }
    }
    return [list $slew $cap]
}

proc qskew::snap::compare_id {a b} {
    upvar #0 ::qskew::snap_data::state state
    return [expr {[dict get $state net_id $a] - [dict get $state net_id $b]}]
}

proc qskew::snap::write {path} {
    upvar #0 ::qskew::snap_data::state state
    upvar #0 ::qskew::snap_data::net net
    upvar #0 ::qskew::snap_data::sink sink
    set block [dict get $state block]
    lassign [dict get $state scene] scene mode corner role late early

    set lines {}
    lappend lines "qskew-snapshot $qskew::format_version [qskew::check_name [$block getName] block] [qskew::checksum $block] [dict get $state pass]"
    lappend lines "units ps um fF"
    lappend lines "scene $scene $mode $corner $role [qskew::format_number $late] [qskew::format_number $early]"
    set limits [dict get $state limits]
    foreach key $qskew::limit_keys {
        set value [dict get $limits $key]
        if {$key in {area_budget max_clock_cap hold_pad_area}} {
            lappend lines "limits $key [qskew::format_number $value]"
        } else {
            lappend lines "limits $key [qskew::format_time $value]"
        }
    }
    dict for {name period} [dict get $state clocks] {
        lappend lines "clock [qskew::check_name $name clock] $period"
    }

    # Tree
    foreach name [dict get $state net_order] {
        set entry $net($name)
        set parent [dict get $entry parent]
        set flags [dict get $entry flags]
        lappend lines [join [list net [dict get $state net_id $name] [qskew::check_name $name net] [dict get $entry kind] \
            [qskew::check_name [dict get $entry driver] driver] \
            [expr {$parent eq "" ? "-" : [dict get $state net_id $parent]}] \
            [expr {[llength $flags] ? [join $flags ,] : "-"}]]]
    }
    foreach pin [lsort [array names sink]] {
        set entry $sink($pin)
        lappend lines [join [list sink [dict get $state sink_id $pin] [qskew::check_name $pin pin] [dict get $entry kind] \
            [dict get $state net_id [dict get $entry net]] [dict get $entry clock] [dict get $entry port_register]]]
    }
    foreach pin [lsort [dict keys [dict get $state nodes]]] {
        set node [dict get $state nodes $pin]
        if {[info exists sink($pin)]} {
            set clock [dict get $sink($pin) clock]
        } else {
            set names [lsort [lmap clock [get_property [sta::find_pin $pin] clocks] {get_name $clock}]]
            set clock [expr {[llength $names] ? [lindex $names 0] : "-"}]
        }
        lappend lines [join [list sink [dict get $state node_id $pin] [qskew::check_name $pin pin] node \
            [dict get $state net_id [dict get $node net]] $clock 0]]
    }
    dict for {pin flags} [dict get $state movable] {
        lappend lines "movable [dict get $state sink_id $pin] $flags"
    }
    dict for {pin flags} [dict get $state node_movable] {
        lappend lines "movable [dict get $state node_id $pin] $flags"
    }
    dict for {pin time} [dict get $state arrivals] {
        lappend lines "arrival [dict get $state sink_id $pin] $scene [qskew::format_time $time]"
    }
    set named {}
    foreach result [dict get $state results] {
        dict for {name load} [dict get $result added] {
            if {[qskew::format_number [format %.4f $load]] ne "0"} {
                dict set named $name 1
            }
        }
    }
    foreach name [lsort -command [list qskew::snap::compare_id] [dict keys $named]] {
        lassign [dict get $state loads $name] cap slew slope
        lappend lines [join [list load [dict get $state net_id $name] [qskew::format_number [format %.4f $cap]] \
            [qskew::format_time $slew] [qskew::format_number [format %.4f $slope]]]]
    }

    # Edits with their own and side shifts
    foreach edit [dict get $state edits] result [dict get $state results] {
        set arguments [join [lmap record [dict get $edit records] {join $record :}] \;]
        set slew [dict get $result slew]
        set cap [dict get $result cap]
        set owner [dict get $state [expr {[dict exists $edit node] ? "node_id" : "sink_id"}] [dict get $edit sink]]
        lappend lines [join [list edit [dict get $edit id] $owner \
            [dict get $edit steps] [dict get $edit kind] [qskew::format_number [dict get $edit area]] \
            [expr {$slew eq "-" ? "-" : [qskew::format_time $slew]}] \
            [expr {$cap eq "-" ? "-" : [qskew::format_number $cap]}] $arguments]]
        if {[dict get $result own] ne ""} {
            lappend lines "delay [dict get $edit id] $scene [qskew::format_time [dict get $result own]]"
        }
        dict for {name shift} [dict get $result sides] {
            set text [qskew::format_time $shift]
            if {$text ne "0.000"} {
                lappend lines "side [dict get $edit id] [dict get $state net_id $name] $scene $text"
            }
        }
        dict for {name load} [dict get $result added] {
            set text [qskew::format_number [format %.4f $load]]
            if {$text ne "0"} {
                lappend lines "added [dict get $edit id] [dict get $state net_id $name] $text"
            }
        }
    }

    # Endpoints and arcs
    foreach name [dict get $state endpoint_order] {
        lassign [dict get $state endpoints $name] kind capture
        set target [expr {$kind in {sram_data sram_address sram_control gate_enable}}]
        lappend lines [join [list endpoint [dict get $state endpoint_id $name] [qskew::check_name $name pin] $kind \
            [expr {$capture eq "-" ? "-" : [dict get $state sink_id $capture]}] $target]]
    }
    foreach key [lsort [dict keys [dict get $state arcs]]] {
        lassign $key check launch end_name
        lassign [dict get $state arcs $key] slack start end
        lappend lines [join [list arc $scene $check [expr {$launch eq "port" ? "port" : [dict get $state sink_id $launch]}] \
            [dict get $state endpoint_id $end_name] [qskew::format_time $slack] [qskew::check_name $start pin] \
            [qskew::check_name $end pin]]]
    }
    dict for {clock entry} [dict get $state means] {
        lassign $entry pin time
        lappend lines "mean $clock $corner [dict get $state sink_id $pin] [qskew::format_time $time]"
    }
    foreach box [dict get $state keepouts] {
        lassign $box kind x1 y1 x2 y2
        lappend lines [join [list keepout $kind {*}[lmap value [list $x1 $y1 $x2 $y2] {qskew::format_length $value}]]]
    }

    set channel [open $path.tmp w]
    puts $channel [join $lines \n]
    close $channel
    file rename -force $path.tmp $path
}
