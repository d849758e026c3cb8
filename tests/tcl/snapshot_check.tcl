# Snapshot reader check
# Usage: tclsh snapshot_check.tcl SNAPSHOT [tiny]

set fields {
    qskew-snapshot 4 units 3 scene 6 limits 2 clock 2 net 6 sink 6 movable 2
    arrival 3 edit 8 delay 3 side 4 load 4 added 3 endpoint 5 arc 7 mean 4 keepout 5
}
set limit_keys {
    hold_guard setup_guard baseline_wns area_budget max_clock_slew
    max_clock_cap port_skew mean_shift hold_step_allowance hold_pad_area
}
set time_pattern {^-?\d+(\.\d{1,3})?$}
set length_pattern {^-?\d+(\.\d{1,4})?$}
set failures 0

proc fail {message} {
    global failures
    puts "  FAIL $message"
    incr failures
}

proc expect_time {where value} {
    if {![regexp $::time_pattern $value]} {
        fail "$where: '$value' is not a time with at most three decimals"
    }
}

proc declared {where table key} {
    upvar #0 $table names
    if {![info exists names($key)]} {
        fail "$where: $table $key is used before it is declared"
        return 0
    }
    return 1
}

lassign $argv path expectation
set channel [open $path r]
set lines [split [read $channel] \n]
close $channel

# Read every record
set number 0
set count 0
array set scene {}
array set clock {}
array set net {}
array set sink {}
array set edit {}
array set endpoint {}
array set limit {}
array set kind_count {}
set delays {}
set loads {}
set added_nets {}
set cores 0
foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    set kind [lindex $words 0]
    set rest [lrange $words 1 end]
    set where "$path:$number"
    incr count
    if {![dict exists $fields $kind]} {
        fail "$where: unknown record '$kind'"
        continue
    }
    if {[llength $rest] != [dict get $fields $kind]} {
        fail "$where: $kind has [llength $rest] fields, the format gives [dict get $fields $kind]"
        continue
    }
    incr kind_count($kind)
    if {$count == 1 && $kind ne "qskew-snapshot"} {
        fail "$where: first record is $kind"
    }
    if {$count == 2 && $line ne "units ps um fF"} {
        fail "$where: second record is '$line'"
    }
    switch $kind {
        qskew-snapshot {
            lassign $rest version block checksum pass
            if {$version ne "1" || ![regexp {^[0-9a-f]{32}$} $checksum] || $pass ni {tree route}} {
                fail "$where: bad header '$line'"
            }
        }
        scene {
            lassign $rest name mode corner role late early
            set scene($name) [list $mode $corner $role]
            if {$role ni {slow typical fast}} {
                fail "$where: role $role"
            }
        }
        limits {
            lassign $rest key value
            set limit($key) $value
        }
        clock {
            lassign $rest name period
            expect_time $where $period
            set clock($name) $period
        }
        net {
            lassign $rest id name driver_kind driver parent flags
            if {$driver_kind ni {port buffer inverter gate mux divider other}} {
                fail "$where: driver kind $driver_kind"
            }
            if {$parent ne "-"} {
                declared $where net $parent
            }
            set net($id) [list $name $driver_kind]
        }
        sink {
            lassign $rest id pin sink_kind net_id clock_name port_register
            declared $where net $net_id
            if {$clock_name ne "-"} {
                declared $where clock $clock_name
            }
            if {$sink_kind ni {register sram gate divider node} || $port_register ni {0 1}} {
                fail "$where: bad sink '$line'"
            }
            set sink($id) [list $pin $sink_kind]
            set port_flag($id) $port_register
        }
        movable {
            lassign $rest id flags
            if {[declared $where sink $id]} {
                lappend movable [lindex $sink($id) 0]
            }
        }
        arrival {
            lassign $rest id scene_name time
            declared $where sink $id
            declared $where scene $scene_name
            expect_time $where $time
        }
        edit {
            lassign $rest id sink_id steps edit_kind area slew cap arguments
            declared $where sink $sink_id
            if {$edit_kind ni {insert remove resize move} || ![string is integer -strict $steps]} {
                fail "$where: bad edit '$line'"
                continue
            }
            expect_time $where $slew
            if {![string is double -strict $cap] || ![string is double -strict $area]} {
                fail "$where: area or load not a number"
            }
            foreach part [split $arguments \;] {
                set parts [split $part :]
                set expected [dict get {insert 8 remove 5 resize 4 move 4} [lindex $parts 0]]
                if {[llength $parts] != $expected} {
                    fail "$where: change record '$part' has [llength $parts] parts"
                }
            }
            set edit($id) [list $sink_id $steps $edit_kind]
        }
        delay {
            lassign $rest id scene_name time
            declared $where edit $id
            declared $where scene $scene_name
            expect_time $where $time
            dict set delays $id $scene_name 1
        }
        side {
            lassign $rest id net_id scene_name time
            declared $where edit $id
            declared $where net $net_id
            declared $where scene $scene_name
            expect_time $where $time
        }
        load {
            lassign $rest net_id cap slew slope
            declared $where net $net_id
            if {[dict exists $loads $net_id]} {
                fail "$where: second load record of net $net_id"
            }
            if {![string is double -strict $cap] || ![string is double -strict $slope]} {
                fail "$where: load or slope not a number"
            }
            expect_time $where $slew
            dict set loads $net_id $where
        }
        added {
            lassign $rest id net_id value
            declared $where edit $id
            declared $where net $net_id
            if {![string is double -strict $value]} {
                fail "$where: added load '$value' is not a number"
            }
            dict lappend added_nets $net_id $where
        }
        endpoint {
            lassign $rest id pin endpoint_kind capture target
            if {$capture ne "-"} {
                declared $where sink $capture
            }
            set endpoint($id) [list $pin $endpoint_kind]
        }
        arc {
            lassign $rest scene_name check launch endpoint_id slack start end
            declared $where scene $scene_name
            if {$launch ne "port"} {
                declared $where sink $launch
            }
            declared $where endpoint $endpoint_id
            expect_time $where $slack
            lappend arcs [list $scene_name $check $endpoint_id]
        }
        mean {
            lassign $rest clock_name corner sink_id time
            declared $where clock $clock_name
            declared $where sink $sink_id
            expect_time $where $time
        }
        keepout {
            lassign $rest keepout_kind x1 y1 x2 y2
            foreach value [list $x1 $y1 $x2 $y2] {
                if {![regexp $length_pattern $value]} {
                    fail "$where: coordinate '$value'"
                }
            }
            if {$keepout_kind eq "core"} {
                incr cores
            }
        }
    }
}
puts "  read $count records"

# Completeness
foreach key $limit_keys {
    if {![info exists limit($key)]} {
        fail "limits key $key is missing"
    }
}
if {$cores != 1} {
    fail "$cores core keepouts"
}
foreach id [array names edit] {
    foreach name [array names scene] {
        if {![dict exists $delays $id $name]} {
            fail "edit $id has no delay in scene $name"
        }
    }
}
dict for {net_id places} $added_nets {
    if {![dict exists $loads $net_id]} {
        fail "[lindex $places 0]: added load on net $net_id, which has no load record"
    }
}

# Only a single scene may leave a tap move or a resize without its direction
set single [expr {[array size scene] == 1}]
foreach id [lsort -integer [array names edit]] {
    lassign $edit($id) sink_id steps edit_kind
    if {$steps == 0 && !($single && $edit_kind in {move resize})} {
        fail "edit $id is a $edit_kind with a step count of 0 in a snapshot of [array size scene] scenes"
    }
}
puts "  [dict size $loads] load records, [llength [concat {*}[dict values $added_nets]]] added records"

# Contents the tiny block must show
if {$expectation eq "tiny"} {
    set want [lsort {
        {lane\[0\].u_gate_bank/CLK} {lane\[1\].u_gate_bank/CLK} {lane\[0\].u_ram/clk} {lane\[1\].u_ram/clk}
        {half\[0\].u_gate_out/CLK} {half\[1\].u_gate_out/CLK}
    }]
    if {![info exists movable] || [lsort $movable] ne $want} {
        fail "movable sinks are '[expr {[info exists movable] ? [lsort $movable] : {}}]', expected '$want'"
    }
    foreach {kind_name minimum} {scene 5 net 20 sink 100 edit 6 load 1 added 6 endpoint 100 arc 50 mean 9} {
        if {![info exists kind_count($kind_name)] || $kind_count($kind_name) < $minimum} {
            fail "fewer than $minimum $kind_name records"
        }
    }
    set net_kinds [lsort -unique [lmap {id entry} [array get net] {lindex $entry 1}]]
    foreach wanted {port buffer gate mux divider} {
        if {$wanted ni $net_kinds} {
            fail "no net driven by a $wanted (found $net_kinds)"
        }
    }
    set sink_kinds [lsort -unique [lmap {id entry} [array get sink] {lindex $entry 1}]]
    foreach wanted {register sram gate divider} {
        if {$wanted ni $sink_kinds} {
            fail "no $wanted sink"
        }
    }
    foreach wanted {core stats egress_a egress_b} {
        if {![info exists clock($wanted)]} {
            fail "no clock $wanted"
        }
    }
    set port_registers {}
    foreach {id entry} [array get sink] {
        if {[lindex $entry 1] eq "node"} {
            continue
        }
        dict set port_registers [lindex $entry 0] [lindex $port_flag($id) 0]
    }
    foreach {pin flag} {
        {data_q\[0\]$_DFF_P_/CLK} 1 {half\[0\].data\[0\]$_DFF_P_/CLK} 1 {lane\[0\].hist2\[0\]$_DFF_P_/CLK} 0
    } {
        if {![dict exists $port_registers $pin] || [dict get $port_registers $pin] != $flag} {
            fail "sink $pin should have port register flag $flag"
        }
    }
    set edit_kinds [lsort -unique [lmap {id entry} [array get edit] {lindex $entry 2}]]
    foreach wanted {insert remove resize move} {
        if {$wanted ni $edit_kinds} {
            fail "no $wanted edit (found $edit_kinds)"
        }
    }
    foreach name [array names scene] {
        if {[lindex $scene($name) 2] ne "slow"} {
            continue
        }
        set sram_arcs 0
        foreach arc $arcs {
            lassign $arc scene_name check endpoint_id
            if {$scene_name eq $name && $check eq "setup" && [string match sram_* [lindex $endpoint($endpoint_id) 1]]} {
                incr sram_arcs
            }
        }
        if {!$sram_arcs} {
            fail "no setup arc into an SRAM input in scene $name"
        }
    }
}

if {$failures} {
    puts "  $failures problems in $path"
    exit 1
}
puts "  $path reads as the format gives"
