# Tap move merge cases

source [file join [file dirname [file normalize [info script]]] .. .. tcl qskew qskew.tcl]

set work [file normalize [lindex $argv 0]]
if {$work eq ""} {
    puts stderr "usage: tclsh tap_merge_check.tcl WORK_DIR"
    exit 2
}
file delete -force $work
file mkdir $work

set passed 0
set failed 0
proc pass {name detail} {
    global passed
    puts "pass  $name ($detail)"
    incr passed
}
proc failure {name detail} {
    global failed
    puts "FAIL  $name: $detail"
    incr failed
}

# Scenes of every case, the typical one last as the tree pass orders them
set scenes {
    {tap_slow func slow slow}
    {tap_fast func fast fast}
    {tap_typical func typical typical}
}

set structure {
    {net 1 clk port clk - -}
    {net 2 clknet_0_clk buffer clkbuf_0_clk 1 -}
    {net 3 clknet_1_0_leaf buffer clkbuf_1_0_leaf 2 -}
    {net 4 clknet_1_1_leaf buffer clkbuf_1_1_leaf 2 -}
    {net 5 clknet_1_2_leaf buffer clkbuf_1_2_leaf 2 -}
    {net 6 clknet_1_3_leaf buffer clkbuf_1_3_leaf 2 -}
    {sink 1 u_ram_a/clk sram 3 core 0}
    {sink 2 u_ram_b/clk sram 3 core 0}
    {sink 3 u_gate_c/CLK gate 5 core 0}
    {sink 4 u_reg_d/CLK register 6 core 1}
    {movable 1 -}
    {movable 2 -}
    {movable 3 -}
}

# Edits as {ID SINK STEPS KIND AREA ARGUMENTS {SHIFT...} {{NET SHIFT...}...}}, one shift a scene
set edits {
    {1 1 1 insert 0.2916 insert:qskew1_buf_1_1:BUFx4_ASAP7_75t_R:u_ram_a/clk:clknet_1_0_leaf:qskew1_net_1_1:10.0000:12.0000
        {21.400 10.800 15.200} {{3 -0.800 -0.400 -0.600}}}
    {2 1 0 move 0 move:u_ram_a/clk:clknet_1_0_leaf:clknet_1_1_leaf
        {0.500 2.100 1.250} {{3 -0.300 -0.100 -0.200} {4 0.400 0.200 0.300}}}
    {3 1 0 move 0 move:u_ram_a/clk:clknet_1_0_leaf:clknet_1_2_leaf
        {-0.500 -3.000 -1.100} {{3 -0.200 -0.100 -0.150}}}
    {4 2 0 move 0 move:u_ram_b/clk:clknet_1_0_leaf:clknet_1_1_leaf
        {2.000 -2.000 1.000} {{4 0.500 0.300 0.400}}}
    {5 2 0 move 0 move:u_ram_b/clk:clknet_1_0_leaf:clknet_1_2_leaf
        {2.000 3.000 0.499} {{5 0.600 0.300 0.450}}}
    {6 2 0 move 0 move:u_ram_b/clk:clknet_1_0_leaf:clknet_1_3_leaf
        {-0.499 -2.000 -1.000} {{6 0.200 0.100 0.150}}}
    {7 2 0 move 0 move:u_ram_b/clk:clknet_1_0_leaf:clknet_0_clk
        {0.000 0.000 0.000} {}}
    {8 3 -1 remove -0.0729 remove:clkbuf_1_2_leaf:BUFx2_ASAP7_75t_R:clknet_0_clk:clknet_1_2_leaf
        {-12.000 -6.000 -9.000} {}}
    {9 3 -1 resize 0.0146 resize:clkbuf_1_2_leaf:BUFx2_ASAP7_75t_R:BUFx3_ASAP7_75t_R
        {-1.500 -0.700 -1.100} {}}
    {10 3 0 move 0 move:u_gate_c/CLK:clknet_1_2_leaf:clknet_1_3_leaf
        {4.000 2.000 3.000} {{6 0.700 0.300 0.500}}}
    {11 3 0 resize 0.0437 resize:clkbuf_1_2_leaf:BUFx2_ASAP7_75t_R:BUFx5_ASAP7_75t_R
        {1.200 0.600 0.900} {{2 -0.100 -0.050 -0.080}}}
    {12 3 0 resize 0.0292 resize:clkbuf_1_2_leaf:BUFx2_ASAP7_75t_R:BUFx4_ASAP7_75t_R
        {-3.000 -1.800 -2.400} {{2 0.100 0.050 0.080}}}
    {13 3 0 resize 0.0583 resize:clkbuf_1_2_leaf:BUFx2_ASAP7_75t_R:BUFx6f_ASAP7_75t_R
        {0.800 -0.600 0.100} {}}
    {14 3 0 resize 0.0729 resize:clkbuf_1_2_leaf:BUFx2_ASAP7_75t_R:BUFx8_ASAP7_75t_R
        {3.000 0.499 2.000} {}}
    {15 1 1 insert 0.4374 insert:qskew1_buf_1_15:BUFx8_ASAP7_75t_R:u_ram_a/clk:clknet_1_0_leaf:qskew1_net_1_15:10.0000:12.0000
        {21.900 11.300 15.900} {{3 -0.700 -0.350 -0.500}}}
    {16 1 1 insert 0.2916 insert:qskew1_buf_1_16:BUFx4_ASAP7_75t_R:u_ram_a/clk:clknet_1_0_leaf:qskew1_net_1_16:10.5000:12.0000
        {22.000 11.500 15.500} {{3 -0.800 -0.400 -0.600}}}
}

set limits {
    hold_guard 10.000 setup_guard 20.000 baseline_wns -60.000 area_budget 2.5 max_clock_slew 60.000
    max_clock_cap 50 port_skew 30.000 mean_shift 20.000 hold_step_allowance 25.000 hold_pad_area 0.0729
}

# Clock slew and load that the typical scene gives an edit
proc typical_slew_cap {id} {
    return [list [format %.3f [expr {40.0 + $id}]] [expr {20 + $id}]]
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Write one snapshot a scene, with the step count of some edits changed
proc write_case {name {changed_steps {}}} {
    global work scenes structure edits limits
    set folder [file join $work $name]
    file mkdir $folder
    set paths {}
    foreach scene $scenes index {0 1 2} {
        lassign $scene scene_name mode corner role
        set lines [list "qskew-snapshot 1 tap_case [string repeat 5a 16] tree" "units ps um fF"]
        lappend lines "scene $scene_name $mode $corner $role 1.05 0.95"
        foreach {key value} $limits {
            lappend lines "limits $key $value"
        }
        lappend lines "clock core 600"
        foreach record $structure {
            lappend lines [join $record]
        }
        foreach sink {1 2 3 4} {
            lappend lines "arrival $sink $scene_name [format %.3f [expr {100 + 10 * $sink + $index}]]"
        }
        foreach edit $edits {
            lassign $edit id sink steps kind area arguments shifts sides
            if {[dict exists $changed_steps $id]} {
                set steps [dict get $changed_steps $id]
            }
            lassign [expr {$role eq "typical" ? [typical_slew_cap $id] : {- -}}] slew cap
            lappend lines "edit $id $sink $steps $kind $area $slew $cap $arguments"
            lappend lines "delay $id $scene_name [lindex $shifts $index]"
            foreach side $sides {
                lappend lines "side $id [lindex $side 0] $scene_name [lindex $side [expr {$index + 1}]]"
            }
        }
        lappend lines "endpoint 1 u_ram_a/addr_in\[0\] sram_address 1 1"
        lappend lines "arc $scene_name setup 4 1 [format %.3f [expr {-15 - $index}]] u_reg_d/CLK u_ram_a/addr_in\[0\]"
        lappend lines "mean core $corner 4 [format %.3f [expr {140 + $index}]]"
        lappend lines "keepout core 0.0000 0.0000 60.0000 60.0000"
        set path [file join $folder $scene_name.snap]
        write_text $path [join $lines \n]\n
        lappend paths $path
    }
    return $paths
}

# Edit, delay and side records of one file, and its movable sinks
proc read_merged {path} {
    set edit {}
    set shift {}
    set movable {}
    foreach record [qskew::read_records $path] {
        lassign $record line kind fields
        switch $kind {
            edit {
                dict set edit [lindex $fields 0] $fields
            }
            delay - side {
                dict lappend shift [lindex $fields 0] "$kind [join $fields]"
            }
            movable {
                lappend movable [lindex $fields 0]
            }
        }
    }
    return [list $edit $shift $movable]
}

# Delay and side lines that the scene files give an edit
proc given_shifts {id} {
    global edits scenes
    set lines {}
    foreach edit $edits {
        lassign $edit edit_id sink steps kind area arguments shifts sides
        if {$edit_id != $id} {
            continue
        }
        foreach scene $scenes index {0 1 2} {
            lappend lines "delay $id [lindex $scene 0] [lindex $shifts $index]"
        }
        foreach scene $scenes index {0 1 2} {
            foreach side $sides {
                lappend lines "side $id [lindex $side 0] [lindex $scene 0] [lindex $side [expr {$index + 1}]]"
            }
        }
    }
    return [lsort $lines]
}

proc given_edit {id} {
    global edits
    foreach edit $edits {
        if {[lindex $edit 0] == $id} {
            return $edit
        }
    }
    error "no edit $id in the cases"
}

# An edit kept with the given step count, its other fields and its shifts as written
proc expect_kept {name id steps} {
    global merged_edits merged_shifts
    if {![dict exists $merged_edits $id]} {
        failure $name "edit $id was left out, expected at STEPS $steps"
        return
    }
    lassign [dict get $merged_edits $id] edit_id sink merged_steps kind area slew cap arguments
    lassign [given_edit $id] given_id given_sink given_steps given_kind given_area given_arguments
    set problems {}
    if {$merged_steps ne $steps} {
        lappend problems "steps $merged_steps, expected $steps"
    }
    if {[list $sink $kind $area $arguments] ne [list $given_sink $given_kind $given_area $given_arguments]} {
        lappend problems "fields '$sink $kind $area $arguments' changed from '$given_sink $given_kind $given_area $given_arguments'"
    }
    if {[list $slew $cap] ne [typical_slew_cap $id]} {
        lappend problems "slew and load '$slew $cap' are not the typical scene's"
    }
    set shifts [expr {[dict exists $merged_shifts $id] ? [lsort [dict get $merged_shifts $id]] : {}}]
    if {$shifts ne [given_shifts $id]} {
        lappend problems "delay and side lines '[join $shifts {, }]', expected '[join [given_shifts $id] {, }]'"
    }
    if {[llength $problems]} {
        failure $name "edit $id: [join $problems {; }]"
    } else {
        pass $name "edit $id kept at STEPS $steps with [llength $shifts] delay and side lines"
    }
}

# An edit left out together with its delay and side lines
proc expect_dropped {name id} {
    global merged_edits merged_shifts
    set problems {}
    if {[dict exists $merged_edits $id]} {
        lappend problems "kept as '[dict get $merged_edits $id]'"
    }
    if {[dict exists $merged_shifts $id]} {
        lappend problems "[llength [dict get $merged_shifts $id]] delay or side lines kept"
    }
    if {[llength $problems]} {
        failure $name "edit $id: [join $problems {; }]"
    } else {
        lassign [given_edit $id] given_id sink steps kind area arguments shifts
        pass $name "edit $id left out, own shifts $shifts"
    }
}

# Merge the good case
set paths [write_case good]
set merged [file join $work good.merged]
if {[catch {qskew::merge -out $merged {*}$paths} message]} {
    failure merge.tap.good "merge refused the scene files: $message"
    puts "tap move merge cases: $passed passed, $failed failed"
    exit 1
}
pass merge.tap.good "[llength $paths] scenes joined"
lassign [read_merged $merged] merged_edits merged_shifts merged_movable

# Directions of kept tap moves
expect_kept merge.tap.later 2 1
expect_kept merge.tap.earlier 3 -1
expect_kept merge.tap.gate_later 10 1

# Tap moves with no one direction
expect_dropped merge.tap.mixed 4
expect_dropped merge.tap.near_zero_typical 5
expect_dropped merge.tap.near_zero_first 6
expect_dropped merge.tap.zero 7

# Resizes written with a step count of 0 take their direction as tap moves do
expect_kept merge.resize.later 11 1
expect_kept merge.resize.earlier 12 -1
expect_dropped merge.resize.mixed 13
expect_dropped merge.resize.near_zero 14

# Of two edits within 1 ps in every scene, the smaller stays, or the lower identifier at equal area
expect_dropped merge.prune.larger 15
expect_dropped merge.prune.equal_area 16

# Other edits pass through unchanged
expect_kept merge.tap.insert_untouched 1 1
expect_kept merge.tap.remove_untouched 8 -1
expect_kept merge.tap.resize_untouched 9 -1

# No step count of 0 is left
set zero {}
dict for {id fields} $merged_edits {
    if {[lindex $fields 2] == 0} {
        lappend zero $id
    }
}
if {[llength $zero]} {
    failure merge.tap.no_zero_steps "edits [join $zero {, }] still have a step count of 0"
} else {
    pass merge.tap.no_zero_steps "[dict size $merged_edits] edits, none with 0 steps"
}

# A sink whose only edits were left out is not movable
set movable [lsort -integer $merged_movable]
if {$movable ne {1 3}} {
    failure merge.tap.movable "movable sinks are '$movable', expected '1 3' (sink 2 has no edit left)"
} else {
    pass merge.tap.movable "sinks 1 and 3 movable, sink 2 with every tap move left out is not"
}

# A step count of 0 on an insert or a remove is refused, naming the edit and its kind, and nothing is written
foreach {id kind} {1 insert 8 remove} {
    set name merge.tap.refused_$kind
    set case_paths [write_case zero_$kind [dict create $id 0]]
    set out [file join $work zero_$kind.merged]
    if {![catch {qskew::merge -out $out {*}$case_paths} message]} {
        failure $name "edit $id ($kind) with a step count of 0 was accepted"
    } elseif {![regexp "\\medit $id\\M" $message] || ![regexp "\\m$kind\\M" $message] || ![string match "*step count of 0*" $message]} {
        failure $name "refused with '$message', which does not name edit $id, its kind $kind and its step count of 0"
    } elseif {[file exists $out] || [file exists $out.tmp]} {
        failure $name "refused, but a merged file was written"
    } else {
        pass $name "refused: $message"
    }
}

puts "tap move merge cases: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
