# Node sinks against the merge, the gate list and the database

source [file join [file dirname [file normalize [info script]]] .. .. tcl qskew qskew.tcl]

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    error "$name is not set"
}

set failed 0
proc verdict {name problems detail} {
    global failed
    if {[llength $problems]} {
        puts "FAIL  $name: [lindex $problems 0][expr {[llength $problems] > 1 ? " (and [expr {[llength $problems] - 1}] more)" : ""}]"
        foreach problem [lrange $problems 1 9] {
            puts "      $problem"
        }
        incr failed
    } else {
        puts "pass  $name ($detail)"
    }
}

proc finish {} {
    global failed
    puts "node_check failures $failed"
    exit [expr {$failed ? 1 : 0}]
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

set mode [setting QSKEW_NODE_CHECK]
if {$mode ni {merge gates export master}} {
    error "QSKEW_NODE_CHECK must be merge, gates, export or master, not '$mode'"
}

# Master of one instance, for the apply checks
if {$mode eq "master"} {
    read_db [setting QSKEW_ODB]
    set inst [[ord::get_db_block] findInst [setting QSKEW_INSTANCE]]
    if {$inst eq "NULL"} {
        error "no instance [setting QSKEW_INSTANCE] in [setting QSKEW_ODB]"
    }
    puts "master [$inst getName] [[$inst getMaster] getName]"
    exit 0
}

# Merge of node resizes from three hand-written scenes
if {$mode eq "merge"} {
    set work [file normalize [setting QSKEW_OUT]]
    file delete -force $work
    file mkdir $work
    set scenes {
        {node_slow func slow slow}
        {node_fast func fast fast}
        {node_typical func typical typical}
    }
    set structure {
        {net 1 clk port clk - -}
        {net 2 clknet_0 buffer clkbuf_0 1 -}
        {net 3 clknet_leaf_3 buffer clkbuf_leaf_3 2 -}
        {net 4 clknet_leaf_4 buffer clkbuf_leaf_4 2 -}
        {net 5 u_g/gclk gate u_g/cg 4 -}
        {net 6 clknet_leaf_6 buffer clkbuf_leaf_6 2 -}
        {sink 1 u_ram/clk sram 3 core 0}
        {sink 2 u_r/a_reg/CLK register 3 core 0}
        {sink 3 clkbuf_leaf_3/A node 2 core 0}
        {sink 4 u_g/cg/CLK gate 4 core 0}
        {sink 5 u_g/cg/CLK node 4 core 0}
        {sink 6 u_g/q_reg/CLK register 5 core 0}
        {sink 7 u_ram2/clk sram 6 core 0}
        {sink 8 u_r/b_reg/CLK register 6 core 0}
        {sink 9 clkbuf_leaf_6/A node 2 core 0}
        {movable 1 -}
        {movable 3 -}
        {movable 4 -}
        {movable 5 -}
        {movable 7 -}
        {movable 9 -}
    }

    # Edits as {ID SINK STEPS KIND AREA ARGUMENTS {SHIFT...} {{NET SHIFT...}...} {NET LOAD}}, one shift a
    # scene, "-" where a scene writes no delay record
    set edits {
        {1 1 1 insert 0.146 insert:qskew_buf_1:BUFx4_ASAP7_75t_R:u_ram/clk:clknet_leaf_3:qskew_net_1:10.0:12.0
            {20.0 10.0 15.0} {{3 -1.0 -0.5 -0.8}} {3 -20.0}}
        {2 3 0 resize -0.0146 resize:clkbuf_leaf_3:BUFx4_ASAP7_75t_R:BUFx2_ASAP7_75t_R
            {6.0 2.5 4.0} {{2 -0.3 -0.1 -0.2}} {2 -0.2}}
        {3 3 0 resize 0.0292 resize:clkbuf_leaf_3:BUFx4_ASAP7_75t_R:BUFx8_ASAP7_75t_R
            {-5.0 -2.0 -3.5} {{2 0.4 0.2 0.3}} {2 0.5}}
        {4 3 0 resize 0.0146 resize:clkbuf_leaf_3:BUFx4_ASAP7_75t_R:BUFx3_ASAP7_75t_R
            {3.0 - 2.0} {{2 -0.1 -0.05 -0.08}} {2 -0.1}}
        {5 5 0 resize 0.0292 resize:u_g/cg:ICGx1_ASAP7_75t_R:ICGx2_ASAP7_75t_R
            {-8.0 -3.5 -6.0} {{4 0.8 0.3 0.5}} {4 0.4}}
        {6 4 1 insert 0.0875 insert:qskew_buf_6:BUFx2_ASAP7_75t_R:u_g/cg/CLK:clknet_leaf_4:qskew_net_6:20.0:22.0
            {22.0 10.0 16.0} {{4 -0.5 -0.2 -0.3}} {4 -0.1}}
        {7 9 0 resize -0.0146 resize:clkbuf_leaf_6:BUFx4_ASAP7_75t_R:BUFx2_ASAP7_75t_R
            {5.0 2.0 -} {{2 -0.3 -0.1 -0.2}} {2 -0.2}}
        {8 7 1 insert 0.146 insert:qskew_buf_8:BUFx4_ASAP7_75t_R:u_ram2/clk:clknet_leaf_6:qskew_net_8:30.0:12.0
            {21.0 10.5 15.5} {{6 -1.0 -0.5 -0.8}} {6 -20.0}}
        {9 3 0 resize 0.0437 resize:clkbuf_leaf_3:BUFx4_ASAP7_75t_R:BUFx5_ASAP7_75t_R
            {2.0 -1.5 1.0} {{2 0.2 0.1 0.1}} {2 0.3}}
        {10 5 0 resize 0.0 resize:u_g/cg:ICGx1_ASAP7_75t_R:ICGx1_ASAP7_75t_L
            {- -1.5 -2.0} {{4 0.1 0.05 0.08}} {4 0.05}}
    }
    set limits {
        hold_guard 10.000 setup_guard 20.000 baseline_wns -60.000 area_budget 2.5 max_clock_slew 60.000
        max_clock_cap 50 port_skew 30.000 mean_shift 20.000 hold_step_allowance 25.000 hold_pad_area 0.0729
    }

    # One snapshot a scene, the typical one with the loads
    set paths {}
    foreach scene $scenes index {0 1 2} {
        lassign $scene scene_name scene_mode corner role
        set lines [list "qskew-snapshot 1 node_case [string repeat 3c 16] tree" "units ps um fF"]
        lappend lines "scene $scene_name $scene_mode $corner $role 1.05 0.95"
        foreach {key value} $limits {
            lappend lines "limits $key $value"
        }
        lappend lines "clock core 600"
        foreach record $structure {
            lappend lines [join $record]
        }
        foreach sink {1 2 4 6 7 8} {
            lappend lines "arrival $sink $scene_name [format %.3f [expr {100 + 10 * $sink + $index}]]"
        }
        if {$role eq "typical"} {
            foreach net {2 3 4 6} {
                lappend lines "load $net 20.0 30.0 0.4"
            }
        }
        foreach edit $edits {
            lassign $edit id sink steps kind area arguments shifts sides added
            lassign [expr {$role eq "typical" ? [list [expr {40.0 + $id}] [expr {20 + $id}]] : {- -}}] slew cap
            lappend lines "edit $id $sink $steps $kind $area $slew $cap $arguments"
            if {[lindex $shifts $index] ne "-"} {
                lappend lines "delay $id $scene_name [lindex $shifts $index]"
            }
            foreach side $sides {
                lappend lines "side $id [lindex $side 0] $scene_name [lindex $side [expr {$index + 1}]]"
            }
            if {$role eq "typical"} {
                lappend lines "added $id [join $added]"
            }
        }
        lappend lines "endpoint 1 u_ram/addr_in\[0\] sram_address 1 1"
        lappend lines "arc $scene_name setup 2 1 [format %.3f [expr {-15 - $index}]] u_r/a_reg/CLK u_ram/addr_in\[0\]"
        lappend lines "mean core $corner 2 [format %.3f [expr {120 + $index}]]"
        lappend lines "keepout core 0.0000 0.0000 60.0000 60.0000"
        set path [file join $work $scene_name.snap]
        write_text $path [join $lines \n]\n
        lappend paths $path
    }
    puts "wrote [llength $paths] scenes in $work"

    set merged [file join $work merged.snap]
    if {[catch {qskew::merge -out $merged {*}$paths} message]} {
        verdict merge.node.run [list "merge refused the scene files: $message"] ""
        finish
    }
    verdict merge.node.run {} "[llength $paths] scenes joined"

    # Edit, shift and load lines of the merged file, by edit
    set merged_edits {}
    set merged_lines {}
    set merged_movable {}
    set merged_sinks {}
    foreach record [qskew::read_records $merged] {
        lassign $record line kind fields
        switch $kind {
            edit {dict set merged_edits [lindex $fields 0] $fields}
            delay - side - added {dict lappend merged_lines [lindex $fields 0] "$kind [join $fields]"}
            movable {lappend merged_movable [lindex $fields 0]}
            sink {lappend merged_sinks "sink [join $fields]"}
        }
    }

    proc given {id} {
        global edits
        foreach edit $edits {
            if {[lindex $edit 0] == $id} {
                return $edit
            }
        }
        error "no edit $id in the cases"
    }

    # Delay, side and added lines that the scene files give an edit
    proc given_lines {id} {
        global scenes
        lassign [given $id] edit_id sink steps kind area arguments shifts sides added
        set lines {}
        foreach scene $scenes index {0 1 2} {
            if {[lindex $shifts $index] ne "-"} {
                lappend lines "delay $id [lindex $scene 0] [lindex $shifts $index]"
            }
            foreach side $sides {
                lappend lines "side $id [lindex $side 0] [lindex $scene 0] [lindex $side [expr {$index + 1}]]"
            }
        }
        lappend lines "added $id [join $added]"
        return [lsort $lines]
    }

    proc expect_kept {name id steps} {
        global merged_edits merged_lines
        if {![dict exists $merged_edits $id]} {
            verdict $name [list "edit $id was left out, expected at STEPS $steps"] ""
            return
        }
        lassign [dict get $merged_edits $id] edit_id sink merged_steps kind area slew cap arguments
        lassign [given $id] given_id given_sink given_steps given_kind given_area given_arguments
        set problems {}
        if {$merged_steps != $steps} {
            lappend problems "edit $id has STEPS $merged_steps, expected $steps"
        }
        if {[list $sink $kind $area $arguments] ne [list $given_sink $given_kind $given_area $given_arguments]} {
            lappend problems "edit $id fields '$sink $kind $area $arguments' changed"
        }
        set lines [expr {[dict exists $merged_lines $id] ? [lsort [dict get $merged_lines $id]] : {}}]
        if {$lines ne [given_lines $id]} {
            lappend problems "edit $id lines '[join $lines {, }]', expected '[join [given_lines $id] {, }]'"
        }
        verdict $name $problems "edit $id kept at STEPS $steps with [llength $lines] delay, side and added lines"
    }

    proc expect_dropped {name id why} {
        global merged_edits merged_lines
        set problems {}
        if {[dict exists $merged_edits $id]} {
            lappend problems "edit $id ($why) kept as '[dict get $merged_edits $id]'"
        }
        if {[dict exists $merged_lines $id]} {
            lappend problems "edit $id ($why) left [llength [dict get $merged_lines $id]] delay, side or added lines"
        }
        verdict $name $problems "edit $id left out: $why"
    }

    # Node resizes with one sign in every scene
    expect_kept merge.node.later 2 1
    expect_kept merge.node.earlier 3 -1
    expect_kept merge.node.gate_earlier 5 -1

    # Node resizes without a delay in some scene, and one with mixed signs
    expect_dropped merge.node.no_delay_fast 4 "no delay at node_fast"
    expect_dropped merge.node.no_delay_typical 7 "no delay at node_typical"
    expect_dropped merge.node.no_delay_slow 10 "no delay at node_slow"
    expect_dropped merge.node.mixed 9 "later at node_slow, earlier at node_fast"

    # Inserts of the pins pass through
    expect_kept merge.node.insert_sram 1 1
    expect_kept merge.node.insert_gate 6 1

    # A node whose only resize was left out is no longer movable
    set movable [lsort -integer $merged_movable]
    verdict merge.node.movable [expr {$movable eq {1 3 4 5 7} ? {} : [list "movable sinks '$movable', expected '1 3 4 5 7' (node 9 has no edit left)"]}] \
        "movable 1 3 4 5 7, node 9 with its one resize left out is not"

    # Node sinks pass through unchanged
    set given_sinks {}
    foreach record $structure {
        if {[lindex $record 0] eq "sink"} {
            lappend given_sinks [join $record]
        }
    }
    verdict merge.node.sinks [expr {$merged_sinks eq $given_sinks ? {} : [list "sink lines '[join $merged_sinks {, }]'"]}] \
        "[llength $merged_sinks] sink lines as written, nodes 3, 5 and 9 among them"

    # No step count of 0 is left
    set zero {}
    dict for {id fields} $merged_edits {
        if {[lindex $fields 2] == 0} {
            lappend zero $id
        }
    }
    verdict merge.node.no_zero_steps [expr {[llength $zero] ? [list "edits $zero keep a step count of 0"] : {}}] \
        "[dict size $merged_edits] edits, none with 0 steps"
    finish
}

# Clock-gate cells of the Liberty text, by its clock_gating_integrated_cell attribute
proc liberty_gates {files} {
    set cells {}
    foreach path $files {
        set channel [open $path rb]
        set text [read $channel]
        close $channel
        if {[string match *.gz $path]} {
            set text [zlib gunzip $text]
        }
        set cell ""
        foreach line [split $text \n] {
            if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
                set cell $name
            } elseif {$cell ne "" && [regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
                dict set cells $cell [file tail $path]
            }
        }
    }
    return $cells
}

foreach file [setting QSKEW_LIBERTY] {
    read_liberty $file
}
read_db [setting QSKEW_ODB]
set db [ord::get_db]
set block [ord::get_db_block]
set liberty_gate_cells [liberty_gates [setting QSKEW_LIBERTY]]

# Gate list: every clock-gate cell of the database is a dont-use cell, and the pass's list is empty
if {$mode eq "gates"} {
    set kit [setting QSKEW_KIT]
    set patterns [setting QSKEW_DONT_USE]
    set listed [expr {[info exists ::env(QSKEW_GATE_LIST)] ? [string trim $::env(QSKEW_GATE_LIST)] : ""}]
    set present {}
    set allowed {}
    dict for {name file} $liberty_gate_cells {
        if {[$db findMaster $name] eq "NULL"} {
            continue
        }
        lappend present $name
        set barred 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred} {
            lappend allowed $name
        }
    }
    verdict gates.$kit.liberty [expr {[llength $present] ? {} : [list "the Liberty marks no cell of the database as a clock gate"]}] \
        "[llength $present] clock-gate cells: [lrange [lsort $present] 0 5][expr {[llength $present] > 6 ? " ..." : ""}]"
    verdict gates.$kit.dont_use [lmap name $allowed {string cat "$name is a clock-gate cell outside the dont-use cells '$patterns'"}] \
        "every one matches a dont-use pattern of '$patterns'"
    verdict gates.$kit.list [expr {$listed eq "" ? {} : [list "the pass's gate list is '$listed', not empty"]}] \
        "the pass's gate list is empty"
    finish
}

# Exported snapshot against the database
set snapshot [setting QSKEW_SNAPSHOT]
set gate_list [expr {[info exists ::env(QSKEW_GATE_LIST)] ? [string trim $::env(QSKEW_GATE_LIST)] : ""}]
set nets {}
set net_by_name {}
set sinks {}
set movable {}
set edits {}
set sides {}
set added {}
set named {}
foreach record [qskew::read_records $snapshot] {
    lassign $record line kind fields
    switch $kind {
        net {
            dict set nets [lindex $fields 0] $fields
            dict set net_by_name [lindex $fields 1] [lindex $fields 0]
        }
        sink {dict set sinks [lindex $fields 0] $fields}
        movable {dict set movable [lindex $fields 0] [lindex $fields 1]}
        edit {dict set edits [lindex $fields 0] $fields}
        side {dict lappend sides [lindex $fields 0] [lindex $fields 1]}
        added {dict lappend added [lindex $fields 0] [lindex $fields 1]}
        arrival {dict lappend named [lindex $fields 0] "arrival at line $line"}
        arc {dict lappend named [lindex $fields 2] "arc launch at line $line"}
        endpoint {dict lappend named [lindex $fields 3] "endpoint capture at line $line"}
        mean {dict lappend named [lindex $fields 2] "mean at line $line"}
    }
}

proc instance_of {pin} {
    return [string range $pin 0 [expr {[string last / $pin] - 1}]]
}

proc terminal_of {pin} {
    return [string range $pin [expr {[string last / $pin] + 1}] end]
}

proc cell_kind {name} {
    global liberty_gate_cells
    if {[dict exists $liberty_gate_cells $name]} {
        return gate
    }
    set cell [get_lib_cells -quiet */$name]
    if {[llength $cell] && [get_property [lindex $cell 0] is_buffer]} {
        return buffer
    }
    if {[llength $cell] && [get_property [lindex $cell 0] is_inverter]} {
        return inverter
    }
    return other
}

# Input pins on a net, which are its loads
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || ([$iterm getIoType] eq "INPUT")} {
            lappend loads [$iterm getName]
        }
    }
    return $loads
}

# Change records of an edit's ARGUMENTS
proc records_of {fields} {
    return [lmap record [split [lindex $fields 7] ";"] {split $record :}]
}

# Sinks by pin and by kind
set sink_pins {}
set nodes {}
set gate_sinks {}
dict for {id fields} $sinks {
    lassign $fields sink_id pin kind net clock port_register
    if {$kind eq "node"} {
        dict set nodes $id $fields
    } else {
        dict set sink_pins $pin $id
        if {$kind in {gate divider}} {
            dict set gate_sinks $id $fields
        }
    }
}
puts "[dict size $sinks] sinks, [dict size $nodes] nodes, [dict size $gate_sinks] gate and divider sinks, [dict size $edits] edits"

# Without QSKEW_NODES the export writes no node and resizes no shared driver or gate
set nodes_on [expr {![info exists ::env(QSKEW_NODES_OFF)] || $::env(QSKEW_NODES_OFF) ne "1"}]
if {!$nodes_on} {
    set problems [lmap id [dict keys $nodes] {string cat "node [lindex [dict get $nodes $id] 1] was written"}]
    if {[dict size $gate_sinks] == 0} {
        lappend problems "no gate or divider sink to check"
    }
    verdict export.no_nodes $problems "no node among [dict size $sinks] sinks, [dict size $gate_sinks] of them gates and dividers"
}

# Every gate and divider sink has its node, on the same pin and net
set problems {}
if {$nodes_on} {
dict for {id fields} $gate_sinks {
    lassign $fields sink_id pin kind net
    set found [dict filter $nodes script {node_id node} {expr {[lindex $node 1] eq $pin}}]
    if {[dict size $found] != 1} {
        lappend problems "$kind $pin has [dict size $found] nodes"
    } elseif {[lindex [dict values $found] 0 3] != $net} {
        lappend problems "the node of $kind $pin is on net [lindex [dict values $found] 0 3], the $kind on $net"
    }
}
set database_gates 0
foreach inst [$block getInsts] {
    if {[dict exists $liberty_gate_cells [[$inst getMaster] getName]]} {
        incr database_gates
    }
}
set gate_count [dict size [dict filter $gate_sinks script {id fields} {expr {[lindex $fields 2] eq "gate"}}]]
if {$gate_count != $database_gates} {
    lappend problems "$gate_count gate sinks for $database_gates clock-gate instances in the database"
}
if {[dict size $gate_sinks] == 0} {
    lappend problems "no gate or divider sink to check"
}
verdict export.gate_nodes $problems "[dict size $gate_sinks] gate and divider sinks ($database_gates clock-gate instances), each with one node on its pin and net"
}

# Every node is the clock input of its driver on its net, drives a net of the tree and is named by nothing
set problems {}
set driven_net {}
dict for {id fields} $nodes {
    lassign $fields node_id pin kind net clock port_register
    set inst [$block findInst [instance_of $pin]]
    if {$inst eq "NULL"} {
        lappend problems "node $pin: no instance [instance_of $pin]"
        continue
    }
    set iterm [$inst findITerm [terminal_of $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        lappend problems "node $pin: no connected pin [terminal_of $pin]"
        continue
    }
    if {[[$iterm getNet] getName] ne [lindex [dict get $nets $net] 1]} {
        lappend problems "node $pin: net $net is [lindex [dict get $nets $net] 1], the pin is on [[$iterm getNet] getName]"
    }
    set below [dict filter $nets script {net_id net_fields} {
        expr {[lindex $net_fields 3] eq [instance_of $pin] && [lindex $net_fields 4] eq $net}
    }]
    if {[dict size $below] != 1} {
        lappend problems "node $pin: [dict size $below] nets of the tree driven by [instance_of $pin] below net $net"
    } else {
        dict set driven_net $id [lindex [dict keys $below] 0]
    }
    if {$port_register != 0} {
        lappend problems "node $pin is a port register"
    }
    if {[dict exists $named $id]} {
        lappend problems "node $pin is named by [join [dict get $named $id] {, }]"
    }
    if {[dict exists $movable $id] && [dict get $movable $id] ne "-"} {
        lappend problems "node $pin is movable with flags [dict get $movable $id]"
    }
}
verdict export.node_pins $problems "[dict size $nodes] nodes on their drivers' clock inputs, none named by an arrival, arc, endpoint or mean"

# Every edit of a node is one resize of its driver, with side and added loads on the net above alone
set problems {}
set node_edits {}
dict for {id fields} $edits {
    set sink [lindex $fields 1]
    if {![dict exists $nodes $sink]} {
        continue
    }
    lassign [dict get $nodes $sink] node_id pin kind net
    dict lappend node_edits $sink $id
    set records [records_of $fields]
    set inst [$block findInst [instance_of $pin]]
    if {[lindex $fields 3] ne "resize" || [llength $records] != 1 || [lindex $records 0 0] ne "resize"
        || [lindex $records 0 1] ne [instance_of $pin]} {
        lappend problems "edit $id of node $pin is '[lindex $fields 3] [lindex $fields 7]'"
    } elseif {$inst ne "NULL" && [lindex $records 0 2] ne [[$inst getMaster] getName]} {
        lappend problems "edit $id of node $pin resizes from [lindex $records 0 2], the cell is [[$inst getMaster] getName]"
    }
    foreach key {sides added} {
        if {[dict exists [set $key] $id]} {
            foreach other [lsort -unique [dict get [set $key] $id]] {
                if {$other != $net} {
                    lappend problems "edit $id of node $pin has $key on net $other, not only on $net"
                }
            }
        }
    }
}
verdict export.node_edits $problems "[llength [concat {*}[dict values $node_edits]]] edits of [dict size $node_edits] nodes, each one resize of its driver"

# With QSKEW_MAX_SINK_EDITS, no node has more edits than the cap
if {[info exists ::env(QSKEW_EDIT_CAP)] && $::env(QSKEW_EDIT_CAP) ne ""} {
    set problems {}
    dict for {id list} $node_edits {
        if {[llength $list] > $::env(QSKEW_EDIT_CAP)} {
            lappend problems "node [lindex [dict get $nodes $id] 1] has [llength $list] edits, over the cap of $::env(QSKEW_EDIT_CAP)"
        }
    }
    if {[dict size $node_edits] == 0} {
        lappend problems "no node has an edit, so the cap decides nothing"
    }
    verdict export.node_cap $problems "[dict size $node_edits] nodes with edits, none over $::env(QSKEW_EDIT_CAP)"
}

# Buffer nodes: shared leaf drivers with a movable SRAM or gate below, each offered a resize
set problems {}
set buffer_nodes {}
set qualifying {}
dict for {id fields} $nets {
    lassign $fields net_id name driver_kind driver parent
    if {$driver_kind ne "buffer"} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set loads [loads_of $net]
    set all_sinks [expr {[llength $loads] >= 2}]
    set movable_below 0
    foreach load $loads {
        if {![dict exists $sink_pins $load]} {
            set all_sinks 0
            break
        }
        set load_id [dict get $sink_pins $load]
        if {[lindex [dict get $sinks $load_id] 2] in {sram gate} && [dict exists $movable $load_id]} {
            set movable_below 1
        }
    }
    if {$all_sinks && $movable_below} {
        dict set qualifying $driver [llength $loads]
    }
}
dict for {id fields} $nodes {
    lassign $fields node_id pin
    set inst [$block findInst [instance_of $pin]]
    if {$inst eq "NULL" || [cell_kind [[$inst getMaster] getName]] ne "buffer"} {
        continue
    }
    dict set buffer_nodes [instance_of $pin] $id
    if {![dict exists $qualifying [instance_of $pin]]} {
        lappend problems "node $pin: [instance_of $pin] does not drive a shared leaf of sinks alone with a movable SRAM or gate"
    }
    if {![dict exists $node_edits $id]} {
        lappend problems "node $pin has no resize"
    }
}
if {[dict size $qualifying] == 0} {
    lappend problems "no shared leaf driver with a movable SRAM or gate below, so the block shows nothing"
} elseif {$nodes_on && [dict size $buffer_nodes] == 0} {
    lappend problems "no buffer node, though [join [dict keys $qualifying] {, }] drive shared leaves with a movable SRAM or gate"
}
verdict export.shared_drivers $problems \
    "buffer nodes [join [dict keys $buffer_nodes] {, }] of the shared leaf drivers [join [dict keys $qualifying] {, }]"

# A driver of several loads, or the cell of a gate or divider, is resized only as an edit of its node
set problems {}
set resizes 0
dict for {id fields} $edits {
    set sink [lindex $fields 1]
    foreach record [records_of $fields] {
        if {[lindex $record 0] ne "resize"} {
            continue
        }
        incr resizes
        set name [lindex $record 1]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend problems "edit $id resizes $name, which is not in the database"
            continue
        }
        set load_count 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                incr load_count [llength [loads_of [$iterm getNet]]]
            }
        }
        set cell [[$inst getMaster] getName]
        set own_pin [lindex [dict get $sinks $sink] 1]
        if {[dict exists $nodes $sink]} {
            continue
        }
        if {$load_count > 1} {
            lappend problems "edit $id of $own_pin resizes $name, which drives $load_count loads"
        }
        if {[cell_kind $cell] eq "gate" || $name eq [instance_of $own_pin]} {
            lappend problems "edit $id of $own_pin resizes its own cell or a clock gate ($name)"
        }
    }
}
verdict export.resize_owner $problems "$resizes resizes, each of a driver of one load or as an edit of a node"

# Gate resizes only within the gate list, and never of a divider's cell
set problems {}
set gate_resizes {}
dict for {id fields} $edits {
    foreach record [records_of $fields] {
        if {[lindex $record 0] ne "resize"} {
            continue
        }
        lassign $record kind name from to
        set owner [dict filter $gate_sinks script {sink_id sink} {expr {[instance_of [lindex $sink 1]] eq $name}}]
        if {[dict size $owner] == 0} {
            continue
        }
        set owner_kind [lindex [dict values $owner] 0 2]
        if {$owner_kind eq "divider"} {
            lappend problems "edit $id resizes the divider's cell $name"
            continue
        }
        dict lappend gate_resizes $name "$from>$to"
        if {$to ni $gate_list} {
            lappend problems "edit $id resizes the gate $name to $to, which is not in the gate list '$gate_list'"
        }
        set from_pins [lsort [lmap pin [get_lib_pins -quiet */$from/*] {get_name $pin}]]
        set to_pins [lsort [lmap pin [get_lib_pins -quiet */$to/*] {get_name $pin}]]
        if {$from_pins ne $to_pins || ![dict exists $liberty_gate_cells $to]} {
            lappend problems "edit $id resizes the gate $name from $from to $to, which is no clock gate with pins '$from_pins'"
        }
    }
}
if {$gate_list ne "" && [dict size $gate_resizes] == 0} {
    lappend problems "the gate list '$gate_list' is given, but no gate is resized"
}
verdict export.gate_resizes $problems [expr {$gate_list eq ""
    ? "no gate resized with the gate list empty"
    : "[dict size $gate_resizes] gates resized within the gate list: [dict keys $gate_resizes]"}]
finish
