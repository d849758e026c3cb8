# Result of a good apply
# Usage: QSKEW_INPUT, QSKEW_OUTPUT and QSKEW_CHANGES set, then openroad -exit -no_init apply_verify.tcl

source [file join [file dirname [file normalize [info script]]] .. .. tcl qskew qskew.tcl]

set failures 0
proc fail {message} {
    global failures
    puts "  FAIL $message"
    incr failures
}

set input_db [odb::read_db [odb::dbDatabase_create] $env(QSKEW_INPUT)]
set input [[$input_db getChip] getBlock]
read_db $env(QSKEW_OUTPUT)
set block [ord::get_db_block]

set records [qskew::read_records $env(QSKEW_CHANGES)]
set header [lindex $records 0 2]
set before [qskew::checksum $input]
set after [qskew::checksum $block]
if {$before ne [lindex $header 2]} {
    fail "input checksum $before is not the change list's [lindex $header 2]"
}
if {$after eq $before} {
    fail "checksum did not change"
}
puts "  checksum $before -> $after"

# Each record left the state it describes
set touched {}
foreach record [lrange $records 1 end] {
    lassign $record line kind fields
    switch $kind {
        remove {
            lassign $fields name cell in_name out_name
            lappend touched $name
            if {[$block findInst $name] ne "NULL" || [$block findNet $out_name] ne "NULL"} {
                fail "$name or $out_name is still there"
            }
            foreach iterm [[$input findNet $out_name] getITerms] {
                set pin [qskew::iterm_name $iterm]
                if {[[$iterm getInst] getName] eq $name} {
                    continue
                }
                set net [[qskew::find_iterm $block $pin] getNet]
                if {$net eq "NULL" || [$net getName] ne $in_name} {
                    fail "$pin is not on $in_name after removing $name"
                }
            }
            puts "  $name removed, its loads on $in_name"
            continue
        }
        resize {
            lassign $fields name from_cell to_cell
            lappend touched $name
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne $to_cell} {
                fail "$name is not a $to_cell"
            }
            puts "  $name is now a $to_cell"
            continue
        }
        move {
            lassign $fields pin from_name to_name
            set net [[qskew::find_iterm $block $pin] getNet]
            if {$net eq "NULL" || [$net getName] ne $to_name} {
                fail "$pin is not on $to_name"
            }
            puts "  $pin moved to $to_name"
            continue
        }
    }
    lassign $fields name cell load from new x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
        continue
    }
    if {[[$inst getMaster] getName] ne $cell || [$inst getPlacementStatus] ne "PLACED"} {
        fail "$name is a [[$inst getMaster] getName], [$inst getPlacementStatus]"
    }
    set iterm [qskew::find_iterm $block $load]
    set net [$iterm getNet]
    if {[$net getName] ne $new || [[$net getFirstOutput] getInst] ne $inst} {
        fail "$load is on [$net getName], not driven by $name"
    }
    set input_net [[$inst findITerm A] getNet]
    if {$input_net eq "NULL" || [$input_net getName] ne $from} {
        fail "$name is not fed from $from"
    }
    lassign [$inst getLocation] placed_x placed_y
    set moved [expr {abs([qskew::dbu_to_um $block $placed_x] - $x) + abs([qskew::dbu_to_um $block $placed_y] - $y)}]
    puts "  $load driven by $name ($cell) on $new, legalized [format %.3f $moved] um from its record"
}

# Every other instance keeps its place and its status
set changed 0
set kept 0
foreach inst [$input getInsts] {
    if {[$inst getName] in $touched} {
        continue
    }
    incr kept
    set other [$block findInst [$inst getName]]
    if {$other eq "NULL"} {
        fail "[$inst getName] is gone"
        continue
    }
    if {[$other getLocation] ne [$inst getLocation] || [$other getPlacementStatus] ne [$inst getPlacementStatus]} {
        incr changed
    }
}
if {$changed} {
    fail "$changed unchanged instances moved or changed status"
}
if {[catch {check_placement} message]} {
    fail "check_placement: $message"
}
if {$failures} {
    exit 1
}
puts "  $kept other instances kept their place and status"
