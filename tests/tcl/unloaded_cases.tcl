# Change lists that leave a clock leaf without loads
# Usage: QSKEW_ODB (a copy of the tree database) and QSKEW_OUT (a folder) set, then
# openroad -exit -no_init unloaded_cases.tcl

set here [file dirname [file normalize [info script]]]
source [file join $here .. .. tcl qskew qskew.tcl]
source [file join $here .. .. tcl qskew measure.tcl]

proc by_name {a b} {
    string compare [$a getName] [$b getName]
}

# Input and output nets of a one-input, one-output cell
proc buffer_nets {inst} {
    if {[catch {qskew::apply_buffer_terms [$inst getName] [$inst getMaster]} terms]} {
        return {}
    }
    lassign $terms input output
    return [list [[$inst findITerm $input] getNet] [[$inst findITerm $output] getNet]]
}

proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"
        && ![$master isBlock] && ![qskew::is_clock_gate $master]}]
}

# 1 where an output reaches another pin or a port, found apart from the apply's own proc
proc reaches_load {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"
            && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            return 1
        }
    }
    return 0
}

# Register clock pins of a leaf and the loads that drive nothing, or {} where another load is on it
proc leaf_loads {net} {
    set registers {}
    set dummies {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[is_register_clock $iterm]} {
            lappend registers $iterm
        } elseif {![reaches_load [$iterm getInst]] && [llength [buffer_nets [$iterm getInst]]]} {
            lappend dummies [$iterm getInst]
        } else {
            return {}
        }
    }
    return [list $registers $dummies]
}

# Another leaf fed from the same net as the driver, so of the same clock and phase
proc sibling {net driver} {
    set parent [lindex [buffer_nets $driver] 0]
    if {$parent eq "" || $parent eq "NULL"} {
        return NULL
    }
    foreach iterm [lsort -command by_name [$parent getITerms]] {
        set inst [$iterm getInst]
        if {$inst eq $driver || ![$iterm isInputSignal]} {
            continue
        }
        set output [lindex [buffer_nets $inst] 1]
        if {$output ne "" && $output ne "NULL" && $output ne $net} {
            return $output
        }
    }
    return NULL
}

proc write_list {name checksum lines} {
    global block
    set channel [open [file join $::env(QSKEW_OUT) $name.changes] w]
    puts $channel "qskew-changes 1 [$block getName] $checksum"
    puts $channel [join $lines \n]
    close $channel
    puts "wrote $name.changes, [llength $lines] records"
}

# Move records written by hand, since escaped names must keep their backslashes
proc moves {iterms from to} {
    lmap iterm $iterms {string cat "move " [qskew::iterm_name $iterm] " " [$from getName] " " [$to getName]}
}

if {[catch {
    read_db $env(QSKEW_ODB)
    set block [ord::get_db_block]
    set checksum [qskew::checksum $block]

    # Find a leaf of registers only and a leaf with the tree's own dummy load
    set bare ""
    set flow ""
    foreach net [lsort -command by_name [qskew::clock_nets $block]] {
        if {[llength [$net getBTerms]] || [$net isDoNotTouch]} {
            continue
        }
        set output [$net getFirstOutput]
        if {$output eq "NULL" || ![llength [buffer_nets [$output getInst]]]} {
            continue
        }
        set loads [leaf_loads $net]
        if {![llength $loads]} {
            continue
        }
        lassign $loads registers dummies
        set driver [$output getInst]
        set target [sibling $net $driver]
        if {[llength $registers] < 2 || $target eq "NULL" || [$target isDoNotTouch]} {
            continue
        }
        set kept ""
        foreach iterm $registers {
            if {[reaches_load [$iterm getInst]]} {
                set kept $iterm
                break
            }
        }
        set case [list $net $driver $target $registers $dummies $kept]
        if {$bare eq "" && ![llength $dummies] && $kept ne ""} {
            set bare $case
        } elseif {$flow eq "" && [llength $dummies]} {
            set flow $case
        }
    }
    if {$bare eq ""} {
        error "no clock leaf of two or more registers without a dummy load, with a sibling leaf"
    }
    if {$flow eq ""} {
        error "no clock leaf with a dummy load from the tree builder and a sibling leaf"
    }

    # Move every register off the bare leaf, or every one but the kept register
    set cases [open [file join $env(QSKEW_OUT) cases] w]
    lassign $bare net driver target registers dummies kept
    set others [lsearch -all -inline -not -exact $registers $kept]
    puts "leaf [$net getName] of [llength $registers] registers, driven by [$driver getName] ([[$driver getMaster] getName])"
    puts "moves go to [$target getName], driven by [[[$target getFirstOutput] getInst] getName]; [qskew::iterm_name $kept] stays in the kept case"
    puts $cases "leaf [$net getName] [$driver getName] [llength $registers]"
    puts $cases "target [$target getName] [[[$target getFirstOutput] getInst] getName]"
    puts $cases "kept [qskew::iterm_name $kept] [llength $others]"
    write_list bare $checksum [moves $registers $net $target]
    write_list kept $checksum [moves $others $net $target]

    # Move every register off the leaf that the tree builder gave a dummy
    lassign $flow flow_net flow_driver flow_target flow_registers flow_dummies
    puts "leaf [$flow_net getName] of [llength $flow_registers] registers and the dummy loads [lmap inst $flow_dummies {$inst getName}], driven by [$flow_driver getName]"
    puts $cases "flow [$flow_net getName] [$flow_driver getName] [llength $flow_registers]"
    puts $cases "flow_target [$flow_target getName] [[[$flow_target getFirstOutput] getInst] getName]"
    write_list flow $checksum [moves $flow_registers $flow_net $flow_target]

    # Add a dummy load to the first leaf, output left open, beside its driver
    set master [$driver getMaster]
    lassign [qskew::apply_buffer_terms dummy $master] input
    set dummy [odb::dbInst_create $block $master unloaded_dummy_load]
    lassign [$driver getLocation] x y
    $dummy setLocation $x $y
    $dummy setPlacementStatus PLACED
    [$dummy findITerm $input] connect $net

    # Legalize the dummy alone
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ne $dummy && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement 20
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    if {[reaches_load $dummy] || [llength [leaf_loads $net]] != 2 || [llength [lindex [leaf_loads $net] 1]] != 1} {
        error "the dummy load is not the only other load of [$net getName]"
    }
    lassign [$dummy getLocation] placed_x placed_y
    puts "dummy [$dummy getName] ([$master getName]) on [$net getName], placed at\
        [qskew::dbu_to_um $block $placed_x] [qskew::dbu_to_um $block $placed_y] um, its output open"
    puts $cases "dummy [$dummy getName]"
    close $cases

    write_db [file join $env(QSKEW_OUT) input_dummy.odb]
    write_list dummy [qskew::checksum $block] [moves $registers $net $target]
} message]} {
    puts "unloaded_cases: $message"
    exit 1
}
