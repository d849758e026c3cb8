# quinag-skew change list apply

# Apply a change list to the loaded database, legalize, and write the result
proc qskew::apply {args} {
    set options [parse_options qskew::apply $args {-changes -out -input -max_displacement -edited -buffers -gates -rejected} {-changes -out}]
    set path [dict get $options -changes]
    set out [dict get $options -out]
    set rejected [expr {[dict exists $options -rejected] ? [dict get $options -rejected] : ""}]
    set max_displacement [expr {[dict exists $options -max_displacement] ? [dict get $options -max_displacement] : 5}]
    if {![string is integer -strict $max_displacement] || $max_displacement < 1} {
        error "qskew::apply: -max_displacement is a whole number of um, not '$max_displacement'"
    }
    if {[dict exists $options -input] && [file normalize [dict get $options -input]] eq [file normalize $out]} {
        error "qskew::apply: the output must not overwrite the input database"
    }

    # Remove a stale output, so that after a failure no output exists
    file delete -force $out $out.tmp
    if {$rejected ne ""} {
        file delete -force $rejected
    }

    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "qskew::apply: no database is loaded"
    }
    variable change_fields
    set records [read_records $path]
    check_records $path $records $change_fields qskew-changes

    # Check the header against the database
    lassign [lindex $records 0] line kind header
    lassign $header version block_name checksum
    if {$version != 1} {
        error "$path:$line: change list version $version is not 1"
    }
    if {$block_name ne [$block getName]} {
        error "$path:$line: change list is for block $block_name, the database holds [$block getName]"
    }
    set actual [checksum $block]
    if {$checksum ne $actual} {
        error "$path:$line: change list checksum $checksum does not match the database ($actual), so it was made for another state of the block"
    }

    # Check what can be checked before any edit
    set db [ord::get_db]
    set buffers [expr {[dict exists $options -buffers] ? [dict get $options -buffers] : {}}]
    set gates [expr {[dict exists $options -gates] ? [dict get $options -gates] : {}}]
    foreach record [lrange $records 1 end] {
        lassign $record line kind fields
        if {[catch {
            switch $kind {
                insert {
                    lassign $fields name cell load from new x y
                    apply_master $path $line $db $cell
                    apply_listed $path $line $buffers $cell
                    foreach value [list $x $y] {
                        if {![string is double -strict $value]} {
                            error "$path:$line: insert location '$x $y' is not a number pair"
                        }
                    }
                }
                remove {
                    apply_master $path $line $db [lindex $fields 1]
                }
                resize {
                    lassign $fields name from_cell to_cell
                    apply_master $path $line $db $from_cell
                    apply_master $path $line $db $to_cell
                    if {$from_cell in $gates || $to_cell in $gates} {
                        foreach cell [list $from_cell $to_cell] {
                            if {$cell ni $gates} {
                                error "$path:$line: a clock gate is resized only within the gate list ([join $gates { }]), and $cell is not in it"
                            }
                        }
                    } else {
                        apply_listed $path $line $buffers $to_cell
                    }
                }
            }
        } message]} {
            apply_reject $rejected $path [list $record] $message
            error $message
        }
    }

    # Remember placement before any edit
    set status [dict create]
    foreach inst [$block getInsts] {
        dict set status [$inst getName] [$inst getPlacementStatus]
    }

    set moved {}
    set edited {}
    set count 0
    foreach record [lrange $records 1 end] {
        lassign $record line kind fields
        set where "$path:$line"
        if {[catch {
            switch $kind {
                insert {
                    lappend moved [apply_insert $where $block $db {*}$fields]
                    lappend edited [list added [lindex $fields 0]] [list driver [file dirname [lindex $fields 2]]]
                }
                remove {
                    # Note the loads before the buffer goes, since they change driver
                    set out_net [$block findNet [lindex $fields 3]]
                    if {$out_net ne "NULL"} {
                        foreach iterm [$out_net getITerms] {
                            if {[$iterm isInputSignal]} {
                                lappend edited [list driver [[$iterm getInst] getName]]
                            }
                        }
                    }
                    apply_remove $where $block $status {*}$fields
                    lappend edited [list removed [lindex $fields 0]]
                }
                resize {
                    lappend moved [apply_resize $where $block $db $status $gates {*}$fields]
                    lappend edited [list resized [lindex $fields 0]]
                }
                move {
                    apply_move $where $block {*}$fields
                    lappend edited [list driver [file dirname [lindex $fields 0]]]
                }
            }
        } message]} {
            apply_reject $rejected $path [list $record] $message
            error $message
        }
        incr count
    }
    puts "qskew::apply: applied $count records"

    # Note a driver that moves took every load from, which stays in place without one
    # A CTS dummy load drives nothing, so it leaves the driver outside the clock tree. A driver
    # left so can leave its own driver without loads, so each one found sends its input net back.
    set nets {}
    foreach record [lrange $records 1 end] {
        lassign $record line kind fields
        if {$kind eq "move"} {
            lappend nets [lindex $fields 1]
        }
    }
    set unloaded {}
    while {[llength $nets]} {
        set nets [lassign $nets name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set driver NULL
        set loads 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal]} {
                if {[[$inst getMaster] isBlock] || ([qskew::drives_anything $inst] && [$inst getName] ni $unloaded)} {
                    incr loads
                }
            } elseif {[$iterm isOutputSignal]} {
                set driver $inst
            }
        }
        if {$loads || $driver eq "NULL" || [$driver getName] in $unloaded} {
            continue
        }
        lappend unloaded [$driver getName]
        lappend edited [list unloaded [$driver getName]]

        # Follow a buffer or inverter up, never a gate's enable into the logic
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [[$iterm getNet] getName]
            }
        }
        if {[llength $inputs] == 1} {
            lappend nets {*}$inputs
        }
    }

    # Legalize with every unchanged cell held in place
    set requested {}
    foreach name $moved {
        lassign [[$block findInst $name] getLocation] x y
        dict set requested $name [list [dbu_to_um $block $x] [dbu_to_um $block $y]]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getName] in $moved} {
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # Keep the legalizer's report, which names the cells it could not place
    set failed [catch {tee -variable placement_log [list detailed_placement -max_displacement $max_displacement]} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        set message "qskew::apply: legalization failed: $message"
        apply_reject $rejected $path [apply_placed_records $records $placement_log] $message
        error $message
    }

    # The legalizer may exceed its displacement limit rather than fail, so hold it to the limit here
    # Every cell over the limit is named, so that a later round offers none of them again.
    set far {}
    foreach name $moved {
        set inst [$block findInst $name]
        lassign [dict get $requested $name] x y
        lassign [$inst getLocation] placed_x placed_y
        set distance [expr {abs([dbu_to_um $block $placed_x] - $x) + abs([dbu_to_um $block $placed_y] - $y)}]
        if {$distance > $max_displacement} {
            lappend far $name [format %.2f $distance]
        }
    }
    if {[llength $far]} {
        set first_message ""
        foreach {name distance} $far {
            set message "qskew::apply: legalization failed: $name had to move $distance um from where its record placed it, more than $max_displacement um"
            apply_reject $rejected $path [apply_placed_records $records $name] $message
            if {$first_message eq ""} {
                set first_message $message
            }
        }
        error "$first_message[expr {[llength $far] > 2 ? " ([expr {[llength $far] / 2 - 1}] more over the limit)" : ""}]"
    }
    if {[catch {tee -variable check_log {check_placement -verbose}} message]} {
        set message "qskew::apply: check_placement failed: $message"
        apply_reject $rejected $path [apply_placed_records $records $check_log] $message
        error $message
    }

    write_db $out.tmp
    file rename -force $out.tmp $out
    puts "qskew::apply: wrote $out, checksum [checksum $block]"

    # List the instances that the records added, removed, resized or gave a new clock driver
    if {[dict exists $options -edited]} {
        set channel [open [dict get $options -edited] w]
        foreach entry [lsort -unique $edited] {
            puts $channel [join $entry " "]
        }
        close $channel
    }
}

# 1 where an instance's output reaches another pin or a port
proc qskew::drives_anything {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            return 1
        }
    }
    return 0
}

# Insert and resize records whose instance the legalizer's text names, or every one where it names none
proc qskew::apply_placed_records {records text} {
    set words [dict create]
    foreach word [regexp -all -inline {\S+} $text] {
        dict set words $word 1
    }
    set placed {}
    set named {}
    foreach record [lrange $records 1 end] {
        lassign $record line kind fields
        if {$kind ni {insert resize}} {
            continue
        }
        lappend placed $record
        if {[dict exists $words [lindex $fields 0]]} {
            lappend named $record
        }
    }
    return [expr {[llength $named] ? $named : $placed}]
}

# Write an exclude record for each rejected change record
# The reason drops the path of the list, which the route pass hands over as a copy.
proc qskew::apply_reject {file path records message} {
    if {$file eq ""} {
        return
    }
    set reason [regsub -all {\s+} [string map [list "$path:" "line "] $message] " "]
    set channel [open $file a]
    foreach record $records {
        lassign $record line kind fields
        set name [lindex $fields 0]
        puts $channel "exclude $name [expr {[string match "line *" $reason] ? $reason : "line $line: $reason"}]"
    }
    close $channel
}

proc qskew::apply_master {path line db cell} {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "$path:$line: cell $cell is not in the database's libraries"
    }
    return $master
}

# Refuse a new cell outside the clock buffer list that the export offered from
proc qskew::apply_listed {path line buffers cell} {
    if {![llength $buffers]} {
        error "$path:$line: the record places cell $cell, but no clock buffer list was given (-buffers, QSKEW_BUFFERS)"
    }
    if {$cell ni $buffers} {
        error "$path:$line: cell $cell is not in the clock buffer list ([join $buffers { }])"
    }
}

# Input and output signal terminals of a one-input, one-output cell
proc qskew::apply_buffer_terms {where master} {
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT {
                lappend inputs [$mterm getName]
            }
            OUTPUT {
                lappend outputs [$mterm getName]
            }
        }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        error "$where: [$master getName] is not a buffer (it has [llength $inputs] inputs and [llength $outputs] outputs)"
    }
    return [list [lindex $inputs 0] [lindex $outputs 0]]
}

# Signal terminals of a clock gate with their directions, which a gate resize must keep
proc qskew::apply_gate_terms {where master} {
    set terms {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend terms [$mterm getName]:[$mterm getIoType]
        }
    }
    return [lsort $terms]
}

proc qskew::apply_net {where block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "$where: net $name does not exist"
    }
    return $net
}

proc qskew::apply_load {where block pin net_name} {
    set iterm [find_iterm $block $pin]
    if {$iterm eq "NULL"} {
        error "$where: pin $pin does not exist"
    }
    if {[$iterm getIoType] ne "INPUT"} {
        error "$where: pin $pin is not an input"
    }
    set net [$iterm getNet]
    set actual [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
        error "$where: pin $pin is on $actual, not on net $net_name"
    }
    return $iterm
}

proc qskew::apply_insert {where block db name cell load from_name new_name x y} {
    if {[$block findInst $name] ne "NULL"} {
        error "$where: instance $name already exists"
    }
    if {[$block findNet $new_name] ne "NULL"} {
        error "$where: net $new_name already exists"
    }
    check_name $name instance
    check_name $new_name net
    set master [$db findMaster $cell]
    lassign [apply_buffer_terms $where $master] input output
    set from [apply_net $where $block $from_name]
    if {[$from isDoNotTouch]} {
        error "$where: net $from_name is dont_touch"
    }
    set iterm [apply_load $where $block $load $from_name]

    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [um_to_dbu $block $x] [um_to_dbu $block $y]
    $inst setPlacementStatus PLACED
    set new [odb::dbNet_create $block $new_name]
    $new setSigType [$from getSigType]
    $iterm disconnect
    [$inst findITerm $input] connect $from
    [$inst findITerm $output] connect $new
    $iterm connect $new
    return $name
}

proc qskew::apply_remove {where block status name cell in_name out_name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$where: instance $name does not exist"
    }
    if {[[$inst getMaster] getName] ne $cell} {
        error "$where: instance $name is a [[$inst getMaster] getName], not a $cell"
    }
    if {[$inst isDoNotTouch]} {
        error "$where: instance $name is dont_touch"
    }
    if {[dict exists $status $name] && [dict get $status $name] in {FIRM LOCKED COVER}} {
        error "$where: instance $name is fixed in place"
    }
    lassign [apply_buffer_terms $where [$inst getMaster]] input output
    set in [apply_net $where $block $in_name]
    set out [apply_net $where $block $out_name]
    set input_iterm [$inst findITerm $input]
    set output_iterm [$inst findITerm $output]
    if {[$input_iterm getNet] eq "NULL" || [[$input_iterm getNet] getName] ne $in_name} {
        error "$where: input of $name is not on net $in_name"
    }
    if {[$output_iterm getNet] eq "NULL" || [[$output_iterm getNet] getName] ne $out_name} {
        error "$where: output of $name does not drive net $out_name"
    }
    if {[$out isDoNotTouch] || [$in isDoNotTouch]} {
        error "$where: net $in_name or $out_name is dont_touch"
    }
    if {[llength [$out getBTerms]]} {
        error "$where: net $out_name reaches a port, so its buffer stays"
    }

    set loads {}
    foreach iterm [$out getITerms] {
        if {$iterm ne $output_iterm} {
            lappend loads $iterm
        }
    }
    $input_iterm disconnect
    $output_iterm disconnect
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}

proc qskew::apply_resize {where block db status gates name from_cell to_cell} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$where: instance $name does not exist"
    }
    if {[[$inst getMaster] getName] ne $from_cell} {
        error "$where: instance $name is a [[$inst getMaster] getName], not a $from_cell"
    }
    if {[$inst isDoNotTouch]} {
        error "$where: instance $name is dont_touch"
    }
    if {[dict exists $status $name] && [dict get $status $name] in {FIRM LOCKED COVER}} {
        error "$where: instance $name is fixed in place"
    }
    set terms apply_buffer_terms
    if {$from_cell in $gates} {
        set terms apply_gate_terms
    }
    set from_terms [$terms $where [$inst getMaster]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            error "$where: $name has a pin on net [$net getName], which is dont_touch"
        }
    }
    set to [$db findMaster $to_cell]
    if {[$terms $where $to] ne $from_terms} {
        error "$where: $to_cell does not have the terminals of $from_cell"
    }
    if {![$inst swapMaster $to]} {
        error "$where: $name cannot be changed from $from_cell to $to_cell"
    }
    return $name
}

proc qskew::apply_move {where block pin from_name to_name} {
    set iterm [apply_load $where $block $pin $from_name]
    set to [apply_net $where $block $to_name]
    if {[$to isDoNotTouch] || [[$iterm getNet] isDoNotTouch]} {
        error "$where: net $from_name or $to_name is dont_touch"
    }
    $iterm disconnect
    $iterm connect $to
}
