#!/usr/bin/env tclsh
# Engine case runner

if {[llength $argv] != 3} {
    puts stderr "usage: run_case.tcl QSKEW CASE_DIR WORK_DIR"
    exit 2
}
lassign $argv qskew case_dir work_dir
set case_dir [file normalize $case_dir]
set work_dir [file normalize $work_dir]
set tolerance 0.01
set failures 0
set check_count 0

proc fields {line} {
    return [regexp -all -inline {\S+} $line]
}

proc is_number {text} {
    return [string is double -strict $text]
}

proc fail_now {message} {
    puts "FAIL: $message"
    exit 1
}

proc report {description ok {detail ""}} {
    global failures check_count
    incr check_count
    if {$ok} {
        puts "  ok    $description"
    } else {
        incr failures
        if {$detail ne ""} {
            puts "  FAIL  $description ($detail)"
        } else {
            puts "  FAIL  $description"
        }
    }
}

proc compare {value operator expected} {
    global tolerance
    switch -- $operator {
        == {return [expr {abs($value - $expected) <= $tolerance}]}
        >= {return [expr {$value >= $expected - $tolerance}]}
        <= {return [expr {$value <= $expected + $tolerance}]}
        >  {return [expr {$value > $expected}]}
        <  {return [expr {$value < $expected}]}
    }
    error "unknown operator $operator"
}

proc read_lines {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return [split $text "\n"]
}

proc file_bytes {path} {
    set channel [open $path rb]
    set bytes [read $channel]
    close $channel
    return $bytes
}

proc records {path} {
    set result {}
    foreach line [read_lines $path] {
        set words [fields $line]
        if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
            continue
        }
        lappend result $words
    }
    return $result
}

# Read the expectations
set expect_path [file join $case_dir expect.txt]
if {![file exists $expect_path]} {
    fail_now "no expectation file $expect_path"
}
set snapshot_path [file join $case_dir snapshot.txt]
set reference_path [file join $case_dir reference.txt]
set options {}
set checks {}
set arity {
    exit 1 no-output 0 outputs 0 stderr-matches -1 change -2 no-change 1
    changes 1 shift 4 predict 5 predict-consistent 0 bounds-kept 0
    unfixed -4 not-unfixed 1 unfixed-count 1 chain-total 5 chain-lines 5
    chain-mentions 4 no-chain 3 repeat-identical 1
}
set line_number 0
foreach line [read_lines $expect_path] {
    incr line_number
    set words [fields $line]
    if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
        continue
    }
    set keyword [lindex $words 0]
    set arguments [lrange $words 1 end]
    switch -- $keyword {
        snapshot {set snapshot_path [file normalize [file join $case_dir [lindex $arguments 0]]]; continue}
        reference {set reference_path [file normalize [file join $case_dir [lindex $arguments 0]]]; continue}
        option {lappend options {*}$arguments; continue}
        exclude {lappend options --exclude [file normalize [file join $case_dir [lindex $arguments 0]]]; continue}
    }
    if {![dict exists $arity $keyword]} {
        report "expect.txt:$line_number $line" 0 "unknown expectation"
        continue
    }
    set count [dict get $arity $keyword]
    set given [llength $arguments]
    if {($count >= 0 && $given != $count) || ($count < 0 && $given < -$count)} {
        report "expect.txt:$line_number $line" 0 "wrong number of fields"
        continue
    }
    set operator_positions {shift 2 predict 3 chain-total 3 chain-lines 3}
    if {$keyword eq "unfixed" && $given != 4} {
        if {$given != 7 || [lindex $arguments 4] ne "slack"} {
            report "expect.txt:$line_number $line" 0 "unparsable slack clause"
            continue
        }
        dict set operator_positions unfixed 5
    }
    if {[dict exists $operator_positions $keyword]} {
        set position [dict get $operator_positions $keyword]
        set operator [lindex $arguments $position]
        set value [lindex $arguments [expr {$position + 1}]]
        if {$operator ni {== >= <= > <} || ![is_number $value]} {
            report "expect.txt:$line_number $line" 0 "bad comparison"
            continue
        }
    }
    if {$keyword eq "stderr-matches" && [catch {regexp -- [string trim [string range $line [string first stderr-matches $line]+14 end]] ""}]} {
        report "expect.txt:$line_number $line" 0 "bad regular expression"
        continue
    }
    lappend checks [list $line_number $keyword $arguments [string trim $line]]
}
if {[llength $checks] == 0} {
    fail_now "$expect_path holds no checks"
}

# Run the engine
proc run_engine {run_dir} {
    global qskew snapshot_path reference_path options
    file delete -force $run_dir
    file mkdir $run_dir
    set command [list timeout 120 $qskew solve \
        --snapshot $snapshot_path --reference $reference_path \
        --changes [file join $run_dir changes.txt] \
        --predict [file join $run_dir predict.txt] \
        --report [file join $run_dir report.txt] {*}$options]
    set stderr_path [file join $run_dir stderr.txt]
    set status 0
    if {[catch {exec {*}$command > [file join $run_dir stdout.txt] 2> $stderr_path} message options_dict]} {
        set code [lindex [dict get $options_dict -errorcode] 0]
        switch -- $code {
            CHILDSTATUS {set status [lindex [dict get $options_dict -errorcode] 2]}
            CHILDKILLED {set status "killed by [lindex [dict get $options_dict -errorcode] 2]"}
            default {set status "not run: $message"}
        }
    }
    return $status
}

if {![file executable $qskew]} {
    fail_now "engine $qskew is not built"
}
puts "case [file tail $case_dir]"
puts "  run   qskew solve --snapshot [file tail [file dirname $snapshot_path]]/[file tail $snapshot_path] --reference [file tail [file dirname $reference_path]]/[file tail $reference_path] $options"
set status [run_engine $work_dir]
if {$status eq "124"} {
    set status "timed out"
}
set stderr_text ""
if {[file exists [file join $work_dir stderr.txt]]} {
    set channel [open [file join $work_dir stderr.txt] r]
    set stderr_text [read $channel]
    close $channel
}
puts "  exit  $status"
foreach line [split [string trimright $stderr_text] "\n"] {
    if {$line ne ""} {puts "  stderr: $line"}
}

# Read the snapshot and reference for start slacks and bounds
set limits {}
set pass ""
set block ""
set checksum ""
set sink_pin {}
set sink_clock {}
set scene_corner {}
set mean_sink {}
set endpoints {}
set arcs {}
set floors {}
foreach words [records $snapshot_path] {
    switch -- [lindex $words 0] {
        qskew-snapshot {lassign [lrange $words 1 end] version block checksum pass}
        limits {dict set limits [lindex $words 1] [lindex $words 2]}
        scene {dict set scene_corner [lindex $words 1] [lindex $words 3]}
        sink {
            dict set sink_pin [lindex $words 1] [lindex $words 2]
            dict set sink_clock [lindex $words 1] [lindex $words 5]
        }
        mean {dict set mean_sink [lindex $words 1],[lindex $words 2] [lindex $words 3]}
        endpoint {dict set endpoints [lindex $words 1] [lrange $words 2 end]}
        arc {lappend arcs [lrange $words 1 end]}
    }
}
if {[file exists $reference_path]} {
    foreach words [records $reference_path] {
        if {[lindex $words 0] eq "floor"} {
            lassign [lrange $words 1 end] pin scene setup hold
            dict set floors $pin,$scene [list $setup $hold]
        }
    }
}

# Find the mean register that a port budget follows in a scene
proc mean_pin {inner scene} {
    global sink_clock sink_pin scene_corner mean_sink
    if {![dict exists $sink_clock $inner] || ![dict exists $scene_corner $scene]} {
        return ""
    }
    set key [dict get $sink_clock $inner],[dict get $scene_corner $scene]
    if {![dict exists $mean_sink $key]} {
        return ""
    }
    return [dict get $sink_pin [dict get $mean_sink $key]]
}

# Group arcs by endpoint pin, scene and check
set start_arcs {}
foreach arc $arcs {
    lassign $arc scene check launch endpoint slack
    if {![dict exists $endpoints $endpoint]} {
        continue
    }
    lassign [dict get $endpoints $endpoint] pin kind capture target
    set launch_pin ""
    set capture_pin ""
    set outer ""
    set follow_pin ""
    if {$launch ne "port" && [dict exists $sink_pin $launch]} {
        set launch_pin [dict get $sink_pin $launch]
    }
    if {$capture ne "-" && [dict exists $sink_pin $capture]} {
        set capture_pin [dict get $sink_pin $capture]
    }
    if {$launch eq "port" && $capture ne "-"} {
        set outer launch
        set follow_pin [mean_pin $capture $scene]
    } elseif {$capture eq "-" && $launch ne "port"} {
        set outer capture
        set follow_pin [mean_pin $launch $scene]
    }
    dict lappend start_arcs [list $pin $scene $check] [list $slack $launch_pin $capture_pin $outer $follow_pin]
}

# Move an arc by its launch and capture shifts
proc moved_slack {check slack launch_shift capture_shift} {
    if {$check eq "setup"} {
        return [expr {$slack + $capture_shift - $launch_shift}]
    }
    return [expr {$slack - $capture_shift + $launch_shift}]
}

proc start_slack {key} {
    global start_arcs
    set worst ""
    foreach arc [dict get $start_arcs $key] {
        set slack [lindex $arc 0]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Read the outputs
set changes_path [file join $work_dir changes.txt]
set predict_path [file join $work_dir predict.txt]
set report_path [file join $work_dir report.txt]
set change_records {}
set change_header {}
set shifts {}
set predictions {}
set predict_header {}
set unfixed_blocks {}
if {[file exists $changes_path]} {
    set change_records [records $changes_path]
    if {[llength $change_records] > 0 && [lindex $change_records 0 0] eq "qskew-changes"} {
        set change_header [lindex $change_records 0]
        set change_records [lrange $change_records 1 end]
    }
}
if {[file exists $predict_path]} {
    foreach words [records $predict_path] {
        switch -- [lindex $words 0] {
            qskew-predict {set predict_header $words}
            shift {dict set shifts [lindex $words 1],[lindex $words 2] [lindex $words 3]}
            predict {dict set predictions [lindex $words 1],[lindex $words 2] [lrange $words 3 end]}
        }
    }
}
if {[file exists $report_path]} {
    set current ""
    foreach line [read_lines $report_path] {
        set words [fields $line]
        if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
            continue
        }
        if {[lindex $words 0] eq "unfixed"} {
            lappend unfixed_blocks [list $words {}]
            set current [expr {[llength $unfixed_blocks] - 1}]
        } elseif {$current ne ""} {
            set block_entry [lindex $unfixed_blocks $current]
            lset unfixed_blocks $current [list [lindex $block_entry 0] [concat [lindex $block_entry 1] [list [string trim $line]]]]
        }
    }
}

proc shift_of {pin scene} {
    global shifts
    if {$pin eq "" || ![dict exists $shifts $pin,$scene]} {
        return 0.0
    }
    return [dict get $shifts $pin,$scene]
}

# Take the final slack from the predict table, or else the start
proc final_slack {pin scene check} {
    global predictions start_arcs
    if {![dict exists $start_arcs [list $pin $scene $check]]} {
        return ""
    }
    if {[dict exists $predictions $pin,$scene]} {
        set value [lindex [dict get $predictions $pin,$scene] [expr {$check eq "setup" ? 2 : 3}]]
        return $value
    }
    return [start_slack [list $pin $scene $check]]
}

# Move every arc of an endpoint by the shift table and take the smallest
proc shifted_slack {key} {
    global start_arcs
    lassign $key pin scene check
    set final ""
    foreach arc [dict get $start_arcs $key] {
        lassign $arc slack launch_pin capture_pin outer follow_pin
        set capture_shift [shift_of $capture_pin $scene]
        set launch_shift [shift_of $launch_pin $scene]
        set moved [moved_slack $check $slack $launch_shift $capture_shift]

        # A port arc also takes its outer end with the mean register
        if {$follow_pin ne ""} {
            set follow_shift [shift_of $follow_pin $scene]
            if {$outer eq "launch"} {
                set following [moved_slack $check $slack $follow_shift $capture_shift]
            } else {
                set following [moved_slack $check $slack $launch_shift $follow_shift]
            }
            set moved [expr {min($moved, $following)}]
        }
        if {$final eq "" || $moved < $final} {set final $moved}
    }
    return $final
}

proc find_block {pin scene check} {
    global unfixed_blocks
    foreach block_entry $unfixed_blocks {
        set head [lindex $block_entry 0]
        if {[lindex $head 1] eq $pin && [lindex $head 2] eq $scene && [lindex $head 3] eq $check} {
            return $block_entry
        }
    }
    return ""
}

proc last_number {line} {
    set number ""
    foreach word [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+} $line] {
        set number $word
    }
    return $number
}

proc field_matches {expected actual} {
    if {$expected eq "*"} {
        return 1
    }
    if {[is_number $expected] && [is_number $actual]} {
        return [expr {abs($expected - $actual) <= 0.001}]
    }
    return [expr {$expected eq $actual}]
}

proc outputs_present {run_dir} {
    set present {}
    foreach name {changes.txt predict.txt report.txt} {
        if {[file exists [file join $run_dir $name]]} {
            lappend present $name
        }
    }
    return $present
}

# Name the output that each check reads
set needs [dict create change changes.txt no-change changes.txt changes changes.txt \
    shift predict.txt predict predict.txt predict-consistent predict.txt bounds-kept predict.txt \
    unfixed report.txt not-unfixed report.txt unfixed-count report.txt chain-total report.txt \
    chain-lines report.txt chain-mentions report.txt no-chain report.txt]

# Run the checks
foreach entry $checks {
    lassign $entry line_number keyword arguments text
    set label "$text"
    if {[dict exists $needs $keyword] && ![file exists [file join $work_dir [dict get $needs $keyword]]]} {
        report $label 0 "no [dict get $needs $keyword] was written"
        continue
    }
    set code [catch {
        switch -- $keyword {
            exit {
                report $label [expr {$status eq [lindex $arguments 0]}] "exit was $status"
            }
            no-output {
                set present [outputs_present $work_dir]
                report $label [expr {[llength $present] == 0}] "found $present"
            }
            outputs {
                set present [outputs_present $work_dir]
                set ok [expr {[llength $present] == 3}]
                set detail "found $present"
                if {$ok && $change_header ne [list qskew-changes 1 $block $checksum]} {
                    set ok 0
                    set detail "change list header is '$change_header'"
                }
                if {$ok && $predict_header ne [list qskew-predict 1 $block]} {
                    set ok 0
                    set detail "predict header is '$predict_header'"
                }
                report $label $ok $detail
            }
            stderr-matches {
                set pattern [string trim [string range $text [string length $keyword] end]]
                report $label [regexp -- $pattern $stderr_text]
            }
            change {
                set found 0
                foreach record $change_records {
                    if {[llength $record] != [llength $arguments]} {
                        continue
                    }
                    set same 1
                    foreach expected $arguments actual $record {
                        if {![field_matches $expected $actual]} {
                            set same 0
                            break
                        }
                    }
                    if {$same} {
                        set found 1
                        break
                    }
                }
                report $label $found "[llength $change_records] records, none matches"
            }
            no-change {
                set name [lindex $arguments 0]
                set hit ""
                foreach record $change_records {
                    if {[lsearch -exact $record $name] >= 0} {
                        set hit $record
                        break
                    }
                }
                report $label [expr {$hit eq ""}] "found '$hit'"
            }
            changes {
                report $label [expr {[llength $change_records] == [lindex $arguments 0]}] "found [llength $change_records]"
            }
            shift {
                lassign $arguments pin scene operator value
                set actual [shift_of $pin $scene]
                report $label [compare $actual $operator $value] "shift is $actual"
            }
            predict {
                lassign $arguments pin scene check operator value
                set actual [final_slack $pin $scene $check]
                if {$actual eq "" || ![is_number $actual]} {
                    report $label 0 "no $check slack for $pin in $scene"
                } else {
                    report $label [compare $actual $operator $value] "slack is $actual"
                }
            }
            predict-consistent {
                # Recompute every endpoint from the shift table and the arcs
                set problems {}
                foreach key [dict keys $start_arcs] {
                    lassign $key pin scene check
                    set start [start_slack $key]
                    set final [shifted_slack $key]
                    set index [expr {$check eq "setup" ? 0 : 1}]
                    if {[dict exists $predictions $pin,$scene]} {
                        set row [dict get $predictions $pin,$scene]
                        set start_written [lindex $row $index]
                        set final_written [lindex $row [expr {$index + 2}]]
                        if {![is_number $start_written] || abs($start_written - $start) > $tolerance} {
                            lappend problems "$pin $scene start $check $start_written, snapshot $start"
                        }
                        if {![is_number $final_written] || abs($final_written - $final) > $tolerance} {
                            lappend problems "$pin $scene $check $final_written, shifts give $final"
                        }
                    } elseif {abs($final - $start) > $tolerance} {
                        lappend problems "$pin $scene $check moves to $final with no predict record"
                    }
                }
                report $label [expr {[llength $problems] == 0}] [join $problems "; "]
            }
            bounds-kept {
                set problems {}
                foreach key {hold_guard setup_guard baseline_wns hold_step_allowance} {
                    if {![dict exists $limits $key]} {
                        lappend problems "snapshot has no $key"
                    }
                }
                if {[llength $problems] == 0} {
                    dict for {endpoint_id endpoint} $endpoints {
                        lassign $endpoint pin kind capture target
                        dict for {key arc_list} $start_arcs {
                            lassign $key arc_pin scene check
                            if {$arc_pin ne $pin} {continue}
                            set start [start_slack $key]
                            set final [final_slack $pin $scene $check]
                            if {$check eq "hold"} {
                                set allowance 0.0
                                if {$pass eq "tree" && ($kind eq "register" || [string match sram_* $kind])} {
                                    set allowance [dict get $limits hold_step_allowance]
                                }
                                set bound [expr {min([dict get $limits hold_guard], $start) - $allowance}]
                            } elseif {$target && $pass eq "route" && $start >= 0} {
                                set bound [expr {min([dict get $limits setup_guard], $start)}]
                            } elseif {$target} {
                                set bound [expr {min([dict get $limits baseline_wns], $start)}]
                            } else {
                                set bound [expr {min([dict get $limits setup_guard], $start)}]
                                if {[dict exists $floors $pin,$scene]} {
                                    set floor [lindex [dict get $floors $pin,$scene] 0]
                                    if {[is_number $floor]} {
                                        set bound [expr {min($bound, $floor)}]
                                    }
                                }
                            }
                            if {![is_number $final] || $final < $bound - $tolerance} {
                                lappend problems "$pin $scene $check $final below $bound"
                            }

                            # Hold the shifted arcs to the bound as well, so that a wrong prediction cannot hide a break
                            set shifted [shifted_slack $key]
                            if {$shifted < $bound - $tolerance} {
                                lappend problems "$pin $scene $check shifts give $shifted below $bound"
                            }
                        }
                    }
                }
                report $label [expr {[llength $problems] == 0}] [join $problems "; "]
            }
            unfixed {
                lassign $arguments pin scene check causes
                set block_entry [find_block $pin $scene $check]
                if {$block_entry eq ""} {
                    report $label 0 "not in the report"
                    continue
                }
                set head [lindex $block_entry 0]
                set cause [lindex $head 6]
                set ok [expr {[llength $head] == 7 && ($causes eq "*" || $cause in [split $causes |])}]
                set detail "report says '[join $head]'"
                if {$ok && [llength $arguments] > 4} {
                    lassign [lrange $arguments 5 end] operator value
                    set ok [expr {[is_number [lindex $head 4]] && [compare [lindex $head 4] $operator $value]}]
                }
                report $label $ok $detail
            }
            not-unfixed {
                set pin [lindex $arguments 0]
                set hits {}
                foreach block_entry $unfixed_blocks {
                    if {[lindex $block_entry 0 1] eq $pin} {
                        lappend hits [join [lindex $block_entry 0]]
                    }
                }
                report $label [expr {[file exists $report_path] && [llength $hits] == 0}] "report: [join $hits {; }]"
            }
            unfixed-count {
                set ok [expr {[file exists $report_path] && [llength $unfixed_blocks] == [lindex $arguments 0]}]
                report $label $ok "found [llength $unfixed_blocks]"
            }
            chain-total -
            chain-lines -
            chain-mentions -
            no-chain {
                lassign $arguments pin scene check
                set block_entry [find_block $pin $scene $check]
                if {$block_entry eq ""} {
                    report $label 0 "not in the report"
                    continue
                }
                set body [lindex $block_entry 1]
                switch -- $keyword {
                    no-chain {
                        report $label [expr {[llength $body] == 0}] "[llength $body] lines follow the head"
                    }
                    chain-total {
                        lassign [lrange $arguments 3 end] operator value
                        set total [last_number [lindex $body end]]
                        set ok [expr {[llength $body] > 0 && [is_number $total] && [compare $total $operator $value]}]
                        report $label $ok "last line is '[lindex $body end]'"
                    }
                    chain-lines {
                        lassign [lrange $arguments 3 end] operator value
                        set count [expr {max([llength $body] - 1, 0)}]
                        report $label [compare $count $operator $value] "$count cycle lines"
                    }
                    chain-mentions {
                        set word [lindex $arguments 3]
                        set cycle [lrange $body 0 end-1]
                        report $label [expr {[string first $word [join $cycle "\n"]] >= 0}] "cycle lines: [join $cycle { | }]"
                    }
                }
            }
            repeat-identical {
                set runs [lindex $arguments 0]
                set differences {}
                for {set run 2} {$run <= $runs} {incr run} {
                    set run_dir $work_dir.run$run
                    set run_status [run_engine $run_dir]
                    if {$run_status ne $status} {
                        lappend differences "run $run exit $run_status"
                    }
                    foreach name {changes.txt predict.txt report.txt} {
                        set first [file join $work_dir $name]
                        set other [file join $run_dir $name]
                        if {![file exists $first] || ![file exists $other]} {
                            lappend differences "run $run has no $name"
                            continue
                        }
                        if {[file_bytes $first] ne [file_bytes $other]} {
                            lappend differences "run $run $name differs"
                        }
                    }
                }
                report $label [expr {[llength $differences] == 0}] [join $differences "; "]
            }
        }
    } message]
    if {$code == 1} {
        report $label 0 "check could not run: $message"
    }
}

puts "[expr {$check_count - $failures}] of $check_count checks passed"
exit [expr {$failures == 0 ? 0 : 1}]
