#!/usr/bin/env tclsh
# Planted-fault runner

package require json

set root [file normalize [file join [file dirname [info script]] .. ..]]
set table_path [file join $root tests cases planted_faults.tsv]
set equivalent_path [file join $root tests cases planted_equivalent.tsv]
set odb [file join $root build pktbuf_small results asap7 pktbuf_small base 3_place.odb]
set tiny [file join $root build tiny]
set cores 4
set jobs 1
set keep 0
set only {}
set worker {}
set self [file normalize [info script]]
set columns {id seed group file line operator check original faulted}

proc usage {} {
    puts stderr "usage: tclsh tests/planted/run.tcl \[--table FILE\] \[--equivalent FILE\] \[--odb PLACED_ODB\]\
        \[--tiny TINY_WORK\] \[--cores N\] \[--jobs N\] \[--keep\] \[ID...\]"
    exit 2
}

proc say {text} {
    puts $text
    flush stdout
}

# Parse the arguments
for {set i 0} {$i < [llength $argv]} {incr i} {
    set argument [lindex $argv $i]
    set value [lindex $argv [expr {$i + 1}]]
    switch -- $argument {
        --table { set table_path [file normalize $value]; incr i }
        --equivalent { set equivalent_path [file normalize $value]; incr i }
        --odb { set odb [file normalize $value]; incr i }
        --tiny { set tiny [file normalize $value]; incr i }
        --cores { set cores $value; incr i }
        --jobs { set jobs $value; incr i }
        --keep { set keep 1 }
        --worker { set worker [lrange $argv [expr {$i + 1}] [expr {$i + 5}]]; incr i 5 }
        default {
            if {![string is integer -strict $argument]} {
                usage
            }
            lappend only $argument
        }
    }
}
if {![string is integer -strict $cores] || $cores < 1 || ![string is integer -strict $jobs] || $jobs < 1} {
    usage
}
if {$worker ne "" && [llength $worker] != 5} {
    usage
}

# Read a tab-separated file, skipping comments, with its column line checked
proc read_table {path expected} {
    set channel [open $path]
    fconfigure $channel -encoding utf-8
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set rows {}
    set header_seen 0
    foreach line $lines {
        if {[string index $line 0] eq "#" || ($header_seen && [string trim $line] eq "")} {
            continue
        }
        set fields [split $line \t]
        if {!$header_seen} {
            if {$fields ne $expected} {
                error "$path: the column line is not '[join $expected \t]'"
            }
            set header_seen 1
            continue
        }
        if {[llength $fields] != [llength $expected]} {
            error "$path: a row has [llength $fields] fields, not [llength $expected]: $line"
        }
        set row {}
        foreach name $expected value $fields {
            dict set row $name $value
        }
        lappend rows $row
    }
    if {!$header_seen} {
        error "$path has no column line"
    }
    return $rows
}

# Copy the files that git knows of, and no build folder
proc copy_tree {dest} {
    global root
    file mkdir $dest
    set list [file join [file dirname $dest] files.list]
    set names {}
    foreach name [split [exec git -C $root ls-files -z --cached --others --exclude-standard] \0] {
        if {$name ne "" && ![string match build/* $name] && [file isfile [file join $root $name]]} {
            lappend names $name
        }
    }
    set channel [open $list w]
    fconfigure $channel -translation lf
    puts -nonewline $channel [join $names \0]
    close $channel
    exec tar -C $root --null -T $list -cf - | tar -C $dest -xf -
    return [llength $names]
}

# Run a command with its output in a log: ok, timeout, missing, or the exit code
proc run_logged {log limit directory args} {
    set start [clock seconds]
    set here [pwd]
    cd $directory
    set status [catch {exec timeout -k 10 $limit {*}$args >& $log} message options]
    cd $here
    set seconds [expr {[clock seconds] - $start}]
    if {!$status} {
        return [list ok $seconds]
    }
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
        set exit [lindex $code 2]
        if {$exit == 124 || $exit == 137} {
            return [list timeout $seconds]
        }
        return [list $exit $seconds]
    }
    if {[lindex $code 0] eq "NONE"} {
        return [list ok $seconds]
    }
    return [list missing $seconds $message]
}

proc log_lines {log pattern {count 1}} {
    if {![file exists $log]} {
        return ""
    }
    set channel [open $log]
    set found [lsearch -all -inline -regexp [split [read $channel] \n] $pattern]
    close $channel
    return [join [lrange [lmap line $found {string trim $line}] 0 [expr {$count - 1}]] "; "]
}

proc log_tail {log} {
    if {![file exists $log]} {
        return "no log"
    }
    set channel [open $log]
    set lines [lmap line [split [string trim [read $channel]] \n] {string trim $line}]
    close $channel
    return [join [lrange $lines end-2 end] "; "]
}

# Build the engine in the copy: ok, or a verdict and the reason
proc build_engine {copy dir limit} {
    global cores
    set build [file join $copy build engine]
    lassign [run_logged $dir/configure.log $limit $copy cmake -S $copy -B $build -DCMAKE_BUILD_TYPE=Release] status
    if {$status ne "ok"} {
        return [list cannot "cmake configure: $status, [log_tail $dir/configure.log]"]
    }
    lassign [run_logged $dir/build.log $limit $copy cmake --build $build -j $cores] status
    if {$status ne "ok"} {
        return [list nobuild "[log_lines $dir/build.log {error:}]"]
    }
    return ok
}

# Checks: each gives pass, fail, nobuild, timeout or cannot, with a reason

proc check_unit {copy dir limit file} {
    global cores
    set built [build_engine $copy $dir 900]
    if {$built ne "ok"} {
        return $built
    }
    set log $dir/ctest.log
    lassign [run_logged $log $limit [file join $copy build engine] \
        ctest -j $cores --no-tests=error --stop-on-failure --output-on-failure] status
    if {$status eq "timeout"} {
        return [list timeout "ctest ran past $limit s"]
    }
    set summary [log_lines $log {tests passed, [0-9]+ tests failed out of}]
    if {$status eq "ok"} {
        if {![regexp {100% tests passed, 0 tests failed out of ([0-9]+)} $summary -> total] || $total < 1} {
            return [list cannot "ctest passed without a summary: [log_tail $log]"]
        }
        return [list pass "$total tests passed"]
    }
    if {$status eq "missing"} {
        return [list cannot "ctest could not be started"]
    }
    set failed [log_lines $log {\*\*\*(Failed|Exception|Timeout)} 2]
    if {$failed eq ""} {
        return [list cannot "ctest exited with $status and no failed test: [log_tail $log]"]
    }
    return [list fail $failed]
}

proc check_tcl {copy dir limit file} {
    global tiny cores env
    if {![info exists env(FLOW_HOME)]} {
        return [list cannot "FLOW_HOME is not set"]
    }

    # Take the tiny block's layouts, which no Tcl-layer file shapes
    set from [file join $tiny results asap7 qskew_tiny base]
    set to [file join $dir tiny results asap7 qskew_tiny base]
    file mkdir $to
    foreach name {4_cts.odb 4_cts.sdc 6_final.odb 6_final.spef} {
        if {![file isfile [file join $from $name]]} {
            return [list cannot "no [file join $from $name]; make tcl-test builds the tiny block"]
        }
        file copy -force [file join $from $name] $to
    }

    # Likewise the clock mux block's tree database
    set from [file join [file dirname $tiny] mux_port results asap7 qskew_mux_port base 4_cts.odb]
    set to [file join $dir mux_port results asap7 qskew_mux_port base]
    if {![file isfile $from]} {
        return [list cannot "no $from; make tcl-test builds the clock mux block"]
    }
    file mkdir $to
    file copy -force $from $to

    set built [build_engine $copy $dir 900]
    if {$built ne "ok"} {
        return [list cannot "engine for the Tcl checks: [lindex $built 1]"]
    }

    set log $dir/tcl.log
    lassign [run_logged $log $limit $copy env QSKEW_ENGINE=[file join $copy build engine qskew] \
        NUM_CORES=$cores QSKEW_TINY_WORK=[file join $dir tiny] QSKEW_TEST_OUT=[file join $dir tiny qskew-tests] \
        QSKEW_MUX_PORT_WORK=[file join $dir mux_port] \
        [file join $copy tests tcl run.sh]] status
    if {$status eq "timeout"} {
        return [list timeout "the Tcl-layer checks ran past $limit s"]
    }
    if {[log_lines $log {^running the flow on the tiny block}] ne ""} {
        return [list cannot "the tiny block was rebuilt, so its layouts were not taken from $tiny"]
    }
    if {[log_lines $log {^running the flow on the clock mux block}] ne ""} {
        return [list cannot "the clock mux block was rebuilt, so its tree database was not taken from the build"]
    }
    if {![regexp {([0-9]+) passed, ([0-9]+) failed} [log_lines $log {^[0-9]+ passed, [0-9]+ failed$}] -> passed failed]} {
        return [list cannot "the Tcl-layer checks ended without a count ($status): [log_tail $log]"]
    }
    if {$status eq "ok" && $failed == 0 && $passed > 0} {
        return [list pass "$passed passed"]
    }
    if {$failed == 0} {
        return [list cannot "the Tcl-layer checks exited with $status and no failed check"]
    }
    return [list fail "$failed failed: [log_lines $log {^FAIL} 2]"]
}

# Read a signoff report: its verdict and the items that did not pass
proc signoff_report {out} {
    set path [file join $out report.json]
    if {![file exists $path]} {
        return ""
    }
    set channel [open $path]
    set report [json::json2dict [read $channel]]
    close $channel
    set bad {}
    dict for {name check} [dict get $report checks] {
        if {[dict get $check status] in {fail error}} {
            foreach item [dict get $check items] {
                if {[dict get $item status] in {fail error}} {
                    lappend bad [list $name [dict get $item status] [dict get $item name] [dict get $item text]]
                }
            }
        }
    }
    return [list [dict get $report verdict] $bad]
}

proc describe {bad} {
    return [join [lmap entry [lrange $bad 0 1] {
        lassign $entry check status item text
        string range "$check $status $item: [lindex [split $text \n] 0]" 0 200
    }] "; "]
}

proc check_bench {copy dir limit file} {
    global cores
    set read_by {}
    foreach config {pktbuf_small pktbuf} {
        set out [file join $dir bench.$config]
        set log $dir/bench.$config.log
        lassign [run_logged $log $limit $copy signoff run signoff/$config.toml --only bench -j $cores --out $out] status
        if {$status eq "timeout"} {
            return [list timeout "the $config bench ran past $limit s"]
        }
        if {$status ni {ok 1}} {
            return [list cannot "signoff on $config exited with $status: [log_tail $log]"]
        }
        set report [signoff_report $out]
        if {$report eq ""} {
            return [list cannot "signoff on $config left no report: [log_tail $log]"]
        }
        lassign $report verdict bad
        foreach entry $bad {
            if {[string match "*does not elaborate*" [lindex $entry 3]]} {
                return [list nobuild "$config: [describe [list $entry]]"]
            }
        }

        # The bench must have compiled the copy's file, not another
        set files [file join $out bench obj Vbench__verFiles.dat]
        if {![file exists $files]} {
            return [list cannot "the $config bench names no compiled files"]
        }
        set channel [open $files]
        set compiled [read $channel]
        close $channel
        if {[string first [file join $copy $file] $compiled] >= 0} {
            lappend read_by $config
        }
        if {$status eq 1 || $verdict eq "FAIL"} {
            if {$bad eq ""} {
                return [list cannot "signoff on $config failed with no failing item: [log_tail $log]"]
            }
            return [list fail "$config: [describe $bad]"]
        }
    }
    if {$read_by eq ""} {
        return [list cannot "no bench compiled [file join $copy $file]"]
    }
    return [list pass "bench passed on [join $read_by { and }]"]
}

proc check_early {copy dir limit file} {
    global odb cores
    if {![file isfile $odb]} {
        return [list cannot "no placed database $odb; make pktbuf-small-baseline builds it"]
    }
    set out [file join $dir early]
    set log $dir/early.log
    lassign [run_logged $log $limit $copy signoff run signoff/pktbuf_small.toml --early $odb -j $cores --out $out] status
    if {$status eq "timeout"} {
        return [list timeout "the early run ran past $limit s"]
    }
    if {$status ni {ok 1}} {
        return [list cannot "signoff exited with $status: [log_tail $log]"]
    }

    # The timer must have read the copy's constraints
    set scripts [glob -nocomplain [file join $out timing * * sta.tcl]]
    set read 0
    foreach script $scripts {
        set channel [open $script]
        if {[string first [file join $copy $file] [read $channel]] >= 0} {
            set read 1
        }
        close $channel
    }
    if {!$read} {
        return [list cannot "no timing script of the early run reads [file join $copy $file]"]
    }
    set report [signoff_report $out]
    if {$report eq ""} {
        return [list cannot "signoff left no report: [log_tail $log]"]
    }
    lassign $report verdict bad
    if {$status eq "ok" && $verdict eq "PARTIAL" && $bad eq ""} {
        return [list pass "sdc, constrained and exceptions passed"]
    }
    if {$bad eq ""} {
        return [list cannot "signoff gave $verdict with no failing item: [log_tail $log]"]
    }
    return [list fail [describe $bad]]
}

# Put the row's fault into the copy, finding its line by content
proc plant {copy row} {
    set path [file join $copy [dict get $row file]]
    if {![file isfile $path]} {
        return "no file [dict get $row file]"
    }
    set channel [open $path]
    fconfigure $channel -encoding utf-8 -translation lf
    set lines [split [read $channel] \n]
    close $channel
    set matches [lsearch -all -exact $lines [dict get $row original]]
    if {$matches eq ""} {
        return "line gone from [dict get $row file]"
    }

    # Of equal lines, take the one nearest the line drawn
    set drawn [expr {[dict get $row line] - 1}]
    set index [lindex [lsort -command [list apply {{drawn a b} {
        expr {abs($a - $drawn) - abs($b - $drawn)}
    }} $drawn] $matches] 0]
    lset lines $index [dict get $row faulted]
    set channel [open $path w]
    fconfigure $channel -encoding utf-8 -translation lf
    puts -nonewline $channel [join $lines \n]
    close $channel
    return [list planted [expr {$index + 1}]]
}

# Run one check in a process of its own and leave its result in DIR/result
if {$worker ne ""} {
    lassign $worker command copy dir limit file
    set result [$command $copy $dir $limit $file]
    set channel [open $dir/result.part w]
    puts $channel $result
    close $channel
    file rename -force $dir/result.part $dir/result
    exit 0
}

if {[catch {read_table $table_path $columns} rows]} {
    say "planted: $rows"
    exit 1
}
set equivalent {}
if {[file exists $equivalent_path]} {
    if {[catch {read_table $equivalent_path {id reason}} listed]} {
        say "planted: $listed"
        exit 1
    }
    foreach entry $listed {
        dict set equivalent [dict get $entry id] [dict get $entry reason]
    }
}
set ids [lmap row $rows {dict get $row id}]
foreach id [concat [dict keys $equivalent] $only] {
    if {$id ni $ids} {
        say "planted: row $id is not in $table_path"
        exit 1
    }
}
if {$only ne ""} {
    set chosen {}
    foreach row $rows {
        if {[dict get $row id] in $only} {
            lappend chosen $row
        }
    }
    set rows $chosen
}

# The whole table must keep three live rows: tool, design, constraints
if {$only eq ""} {
    set live {}
    foreach row $rows {
        if {![dict exists $equivalent [dict get $row id]]} {
            dict lappend live [dict get $row group] [dict get $row id]
        }
    }
    set short {}
    foreach {kind groups} {tool {engine tcl} design {rtl} constraints {sdc}} {
        set found 0
        foreach group $groups {
            if {[dict exists $live $group]} {
                set found 1
            }
        }
        if {!$found} {
            lappend short $kind
        }
    }
    set count [llength [concat {*}[dict values $live]]]
    if {$count < 3 || $short ne ""} {
        say "planted: the table has $count live rows and none in: [join $short {, }]; draw more"
        exit 1
    }
}

set work [exec mktemp -d [file join [expr {[info exists env(TMPDIR)] ? $env(TMPDIR) : "/tmp"}] planted.XXXXXX]]
say "planted: [llength $rows] rows from $table_path, work in $work"
set run_start [clock seconds]

# Job pool: each check runs as a worker process, at most --jobs at once
set running {}
set waiting {}
set finished {}

proc launch {key command copy dir limit file} {
    global self tiny odb cores running
    set arguments [list --tiny $tiny --odb $odb --cores $cores --worker $command $copy $dir $limit $file]
    set channel [open |[list [info nameofexecutable] $self {*}$arguments 2>@1] r]
    fconfigure $channel -blocking 0
    fileevent $channel readable [list worker_done $key $channel $dir]
    dict set running $key [list $channel [clock seconds]]
}

proc worker_done {key channel dir} {
    global running finished
    set log [open $dir/worker.log a]
    puts -nonewline $log [read $channel]
    close $log
    if {![eof $channel]} {
        return
    }
    fconfigure $channel -blocking 1
    set status [catch {close $channel}]
    set started [lindex [dict get $running $key] 1]
    dict unset running $key
    set result [list cannot "the worker exited without a result: [log_tail $dir/worker.log]"]
    if {[file exists $dir/result]} {
        set result_channel [open $dir/result]
        set result [string trim [read $result_channel]]
        close $result_channel
    } elseif {!$status} {
        set result [list cannot "the worker ended cleanly without a result"]
    }
    lappend finished [list $key $result [expr {[clock seconds] - $started}]]
}

# Run every queued check and return {key result seconds} for each
proc run_pool {queue} {
    global jobs running finished
    set finished {}
    while {[llength $queue] || [dict size $running]} {
        while {[llength $queue] && [dict size $running] < $jobs} {
            launch {*}[lindex $queue 0]
            set queue [lrange $queue 1 end]
        }
        set count [llength $finished]
        while {[llength $finished] == $count} {
            vwait finished
        }
        foreach entry [lrange $finished $count end] {
            report_finished $entry
        }
    }
    return $finished
}

# Clean copy first: each check must pass without a fault
set needed {}
foreach row $rows {
    if {![dict exists $equivalent [dict get $row id]] && [dict get $row check] ni $needed} {
        lappend needed [dict get $row check]
    }
}
set known {unit {900 check_unit src/engine/main.cpp} tcl {1800 check_tcl tcl/qskew/common.tcl}
    bench {900 check_bench rtl/pktbuf/pktbuf.sv} early {900 check_early flow/pktbuf/pktbuf.sdc}}
set baseline {}
set limits {}
set queue {}
foreach check $needed {
    if {![dict exists $known $check]} {
        dict set baseline $check [list cannot "no check is named $check"]
        continue
    }
    lassign [dict get $known $check] limit command sample
    set dir [file join $work baseline.$check]
    file mkdir $dir
    copy_tree [file join $dir tree]
    say "planted: $check without a fault, started"
    lappend queue [list $check $command [file join $dir tree] $dir $limit $sample]
}

proc report_finished {entry} {
    global phase
    lassign $entry key result seconds
    if {$phase eq "baseline"} {
        set shown [dict get {pass passes fail "FAILS without a fault" nobuild "DOES NOT BUILD without a fault"
            timeout "TIMES OUT without a fault" cannot "CANNOT RUN"} [lindex $result 0]]
        say "planted: $key without a fault $shown in $seconds s: [lindex $result 1]"
    } else {
        lassign [verdict_of $result] verdict reason
        say "planted: row $key $verdict in $seconds s: $reason"
    }
}

proc verdict_of {result} {
    lassign $result result reason
    switch -- $result {
        fail { set verdict CAUGHT }
        timeout { set verdict CAUGHT; set reason "hangs: $reason" }
        pass { set verdict MISSED }
        nobuild { set verdict "NO BUILD" }
        default { set verdict "CANNOT RUN" }
    }
    return [list $verdict $reason]
}

set phase baseline
foreach entry [run_pool $queue] {
    lassign $entry check result seconds
    dict set baseline $check $result
    # A row may take ten times its check's clean run, which ran beside the others
    dict set limits $check [expr {max(120, min([lindex [dict get $known $check] 0], 10 * $seconds))}]
}

# The manifest of frozen files is reported only where it passes without a fault
set frozen_clean 0
if {$needed ne ""} {
    set dir [file join $work baseline.frozen]
    copy_tree [file join $dir tree]
    if {[catch {exec bash [file join $dir tree scripts check_frozen.sh] >& $dir/frozen.log}]} {
        say "planted: the frozen-file manifest fails without a fault, so it is not reported for each row"
    } else {
        set frozen_clean 1
    }
}

# Each row in its own copy
set verdicts {}
set queue {}
foreach row $rows {
    set id [dict get $row id]
    set check [dict get $row check]
    set place "[dict get $row file]:[dict get $row line]"
    say "planted: row $id, [dict get $row group], $place, [dict get $row operator], checked by $check"
    if {[dict exists $equivalent $id]} {
        say "    EQUIVALENT: [dict get $equivalent $id]"
        dict set verdicts $id [list EQUIVALENT [dict get $equivalent $id]]
        continue
    }
    set base [dict get $baseline $check]
    if {[lindex $base 0] ne "pass"} {
        say "    CANNOT RUN: the $check check did not pass on a clean copy"
        dict set verdicts $id [list "CANNOT RUN" "the $check check did not pass on a clean copy"]
        continue
    }
    set dir [file join $work row.$id]
    file mkdir $dir
    set copy [file join $dir tree]
    copy_tree $copy
    set planted [plant $copy $row]
    if {[lindex $planted 0] ne "planted"} {
        say "    LINE GONE: $planted"
        dict set verdicts $id [list "LINE GONE" $planted]
        continue
    }
    say "    planted at line [lindex $planted 1]"

    # The manifest never counts as a catch
    if {$frozen_clean && [catch {exec bash [file join $copy scripts check_frozen.sh] >& $dir/frozen.log}]} {
        say "    the frozen-file manifest flags the change as well"
    }
    lappend queue [list $id [lindex [dict get $known $check] 1] $copy $dir [dict get $limits $check] [dict get $row file]]
}

set phase row
foreach entry [run_pool $queue] {
    lassign $entry id result seconds
    dict set verdicts $id [verdict_of $result]
}

# Summary
say ""
say "planted: results after [expr {[clock seconds] - $run_start}] s"
set caught 0
set other 0
foreach row $rows {
    set id [dict get $row id]
    lassign [dict get $verdicts $id] verdict reason
    say [format "  %-3s %-7s %-34s %-11s %s" $id [dict get $row group] \
        "[dict get $row file]:[dict get $row line]" [dict get $row operator] $verdict]
    if {$verdict eq "CAUGHT"} {
        incr caught
    } elseif {$verdict ne "EQUIVALENT"} {
        incr other
    }
}
foreach {check result} $baseline {
    if {[lindex $result 0] ne "pass"} {
        say "planted: the $check check did not pass on a clean copy, so its rows count as failed"
    }
}
if {$keep || $other} {
    say "planted: logs and copies kept in $work"
} else {
    file delete -force $work
}
say "planted: $caught passed, $other failed"
exit [expr {$other ? 1 : 0}]
