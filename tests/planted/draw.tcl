#!/usr/bin/env tclsh
# Planted-fault draw

set root [file normalize [file join [file dirname [info script]] .. ..]]
set table_path [file join $root tests cases planted_faults.tsv]
set columns {id seed group file line operator check original faulted}

# Source groups, in the order that draws cycle through them
set groups {
    engine {
        language cpp check unit
        files {src/engine/main.cpp src/engine/model.cpp src/engine/relax.cpp src/engine/search.cpp
               src/engine/snapshot.cpp src/engine/text.cpp src/engine/unfixed.cpp src/engine/writers.cpp}
        operators {relational arithmetic constant condition bitwise logical drop}
    }
    tcl {
        language tcl check tcl
        files {tcl/qskew/common.tcl tcl/qskew/export.tcl tcl/qskew/merge.tcl tcl/qskew/apply.tcl
               tcl/qskew/reference.tcl}
        operators {relational arithmetic constant condition logical drop}
    }
    rtl {
        language sv check bench
        files {rtl/pktbuf/*.sv}
        operators {relational arithmetic constant condition bitwise logical drop}
    }
    sdc {
        language tcl check early
        files {flow/pktbuf/pktbuf.sdc}
        operators {relational constant condition logical drop}
    }
}

proc usage {} {
    puts stderr "usage: tclsh tests/planted/draw.tcl -seed N -count K \[-group [join [dict keys $::groups] |]\] \[-table FILE\]"
    exit 2
}

# Parse the arguments
set seed ""
set count ""
set only ""
if {[llength $argv] % 2} {
    usage
}
foreach {option value} $argv {
    switch -- $option {
        -seed { set seed $value }
        -count { set count $value }
        -group { set only $value }
        -table { set table_path [file normalize $value] }
        default { usage }
    }
}
if {![string is integer -strict $seed] || $seed < 1 || ![string is integer -strict $count] || $count < 1} {
    usage
}
if {$only ne "" && ![dict exists $groups $only]} {
    usage
}

# Park-Miller generator, so a seed gives the same draw on every Tcl
set state [expr {$seed % 2147483647}]
if {$state == 0} {
    set state 1
}
proc pick {n} {
    global state
    set state [expr {($state * 48271) % 2147483647}]
    return [expr {int(($state - 1) / 2147483646.0 * $n)}]
}

# Small seeds give small first values, so let the generator run in
for {set i 0} {$i < 8} {incr i} {
    pick 1
}

# Blank out comments and the inside of string literals, keeping every column
proc mask_line {text language in_comment} {
    set out ""
    set quote ""
    set length [string length $text]
    set command_start 1
    for {set i 0} {$i < $length} {incr i} {
        set c [string index $text $i]
        set pair [string range $text $i [expr {$i + 1}]]
        if {$in_comment} {
            if {$pair eq "*/"} {
                append out "  "
                incr i
                set in_comment 0
            } else {
                append out " "
            }
            continue
        }
        if {$quote ne ""} {
            if {$c eq "\\"} {
                append out [string repeat " " [string length $pair]]
                incr i
            } elseif {$c eq $quote} {
                append out $c
                set quote ""
            } else {
                append out " "
            }
            continue
        }
        if {$language ne "tcl" && $pair eq "//"} {
            append out [string repeat " " [expr {$length - $i}]]
            break
        }
        if {$language ne "tcl" && $pair eq "/*"} {
            append out "  "
            incr i
            set in_comment 1
            continue
        }
        if {$language eq "tcl" && $c eq "#" && $command_start} {
            append out [string repeat " " [expr {$length - $i}]]
            break
        }
        if {$c eq "\"" || ($language eq "cpp" && $c eq "'")} {
            set quote $c
        }
        append out $c
        if {$c eq ";"} {
            set command_start 1
        } elseif {![string is space $c]} {
            set command_start 0
        }
    }
    return [list $out $in_comment]
}

proc balanced {text open close} {
    set depth 0
    foreach c [split $text ""] {
        if {$c eq $open} {
            incr depth
        } elseif {$c eq $close} {
            incr depth -1
            if {$depth < 0} {
                return 0
            }
        }
    }
    return [expr {$depth == 0}]
}

# Column ranges of the Tcl expressions on a line
proc expression_ranges {masked} {
    set ranges {}
    foreach {whole bracket} [regexp -all -inline -indices -- {\m(?:expr|if|elseif|while)\s+(\{)} $masked] {
        set start [lindex $bracket 0]
        set depth 0
        for {set i $start} {$i < [string length $masked]} {incr i} {
            set c [string index $masked $i]
            if {$c eq "\{"} {
                incr depth
            } elseif {$c eq "\}"} {
                incr depth -1
                if {$depth == 0} {
                    lappend ranges [list $start $i]
                    break
                }
            }
        }
    }
    return $ranges
}

# Sites of an operator that swaps one token for another
proc token_sites {masked pattern map {language ""}} {
    set sites {}
    set ranges [expr {$language eq "tcl" ? [expression_ranges $masked] : ""}]
    foreach {whole token} [regexp -all -inline -indices -- $pattern $masked] {
        lassign $token first last
        set text [string range $masked $first $last]
        if {![dict exists $map $text]} {
            continue
        }

        # Outside an expression a Tcl operator is a plain word
        if {$language eq "tcl"} {
            set inside 0
            foreach range $ranges {
                if {$first > [lindex $range 0] && $last < [lindex $range 1]} {
                    set inside 1
                }
            }
            if {!$inside} {
                continue
            }
        }
        lappend sites [list $first $last [dict get $map $text]]
    }
    return $sites
}

# Step a decimal literal by one unit of its last digit
proc step_decimal {text up} {
    if {![regexp {^([0-9]+)(?:\.([0-9]+))?([eE][-+]?[0-9]+)?([uUlLfF]*)$} $text -> whole fraction exponent suffix]} {
        return ""
    }
    if {[string length $whole] > 1 && [string index $whole 0] eq "0"} {
        return ""
    }
    set digits [string length $fraction]
    scan $whole$fraction %lld value
    if {$value == 0} {
        set up 1
    }
    set value [expr {$up ? $value + 1 : $value - 1}]
    if {$digits == 0} {
        return $value$exponent$suffix
    }
    set value [format %0*lld [expr {$digits + 1}] $value]
    return "[string range $value 0 end-$digits].[string range $value end-[expr {$digits - 1}] end]$exponent$suffix"
}

# Step a sized Verilog literal within its width
proc step_sized {size base digits up} {
    set digits [string map {_ ""} $digits]
    switch -- [string tolower $base] {
        b { set radix 2 }
        o { set radix 8 }
        d { set radix 10 }
        h { set radix 16 }
    }
    set value 0
    foreach digit [split [string tolower $digits] ""] {
        set figure [string first $digit 0123456789abcdef]
        if {$figure < 0 || $figure >= $radix} {
            return ""
        }
        set value [expr {$value * $radix + $figure}]
    }
    set top [expr {$size eq "" ? -1 : (1 << $size) - 1}]
    if {($up && $value == $top) || (!$up && $value == 0)} {
        set up [expr {!$up}]
    }
    set value [expr {$up ? $value + 1 : $value - 1}]
    switch -- $radix {
        2 { set text [string trimleft [format %llb $value] 0] }
        8 { set text [format %llo $value] }
        10 { set text [format %lld $value] }
        16 { set text [format %llx $value] }
    }
    if {$text eq ""} {
        set text 0
    }
    if {[string length $text] < [string length $digits]} {
        set text [string repeat 0 [expr {[string length $digits] - [string length $text]}]]$text
    }
    return $text
}

# Sites of one numeric constant each, both directions
proc constant_sites {masked language} {
    set sites {}
    if {$language eq "sv"} {
        foreach {whole size base digits} [regexp -all -inline -indices -- \
                {(?:^|[^A-Za-z0-9_$])([0-9]+)?'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)} $masked] {
            lassign $base base_first
            lassign $digits first last
            set size_text [expr {[lindex $size 0] < 0 ? "" : [string range $masked {*}$size]}]
            if {$size_text ne "" && $size_text > 62} {
                continue
            }
            foreach up {1 0} {
                set text [step_sized $size_text [string index $masked $base_first] [string range $masked $first $last] $up]
                if {$text ne ""} {
                    lappend sites [list $first $last $text]
                }
            }
        }
    }
    foreach range [regexp -all -inline -indices -- {[A-Za-z0-9_.]+} $masked] {
        lassign $range first last
        set token [string range $masked $first $last]
        if {![string is digit [string index $token 0]]} {
            continue
        }
        set before [string index $masked [expr {$first - 1}]]
        set after [string index $masked [expr {$last + 1}]]
        if {$language eq "sv" && ($before eq "'" || $after eq "'" || $before eq "$")} {
            continue
        }
        if {$language eq "tcl" && $before eq "$"} {
            continue
        }
        if {[regexp {^[0-9]+[eE]$} $token] && $after in {- +}} {
            continue
        }
        foreach up {1 0} {
            set text [step_decimal $token $up]
            if {$text ne ""} {
                lappend sites [list $first $last $text]
            }
        }
    }
    return [lsort -unique $sites]
}

# Sites of a condition to negate, from its opening bracket to its closing one
proc condition_sites {masked language} {
    if {$language eq "tcl"} {
        set pattern {\m(?:if|elseif|while)\s+(\{)}
        set open "\{"
        set close "\}"
    } else {
        set pattern {\m(?:if|while)\s*(\()}
        set open "("
        set close ")"
    }
    set sites {}
    foreach {whole bracket} [regexp -all -inline -indices -- $pattern $masked] {
        set start [lindex $bracket 0]
        set depth 0
        set length [string length $masked]
        for {set i $start} {$i < $length} {incr i} {
            set c [string index $masked $i]
            if {$c eq $open} {
                incr depth
            } elseif {$c eq $close} {
                incr depth -1
                if {$depth == 0} {
                    break
                }
            }
        }
        if {$depth != 0 || $i == $start + 1} {
            continue
        }
        lappend sites [list [expr {$start + 1}] [expr {$i - 1}] NEGATE]
    }
    return $sites
}

proc last_code_line {previous} {
    return [string trim [lindex $previous end]]
}

# Whether the whole line is one statement that can go
proc droppable {masked language previous next} {
    set text [string trim $masked]
    set before [last_code_line $previous]
    set after [string trim $next]
    switch -- $language {
        cpp {
            if {![regexp {;$} $text] || ![balanced $text ( )] || ![regexp {(?:[;\{\}:])$} $before]} {
                return 0
            }
            set lvalue {[A-Za-z_][A-Za-z0-9_.:\[\]>-]*}
            return [expr {[regexp "^${lvalue}\\s*(?:=|\\+=|-=|\\*=|/=|%=|\\|=|&=|\\^=|<<=|>>=)\\s" $text]
                || [regexp "^(?:\\+\\+|--)${lvalue};$" $text] || [regexp "^${lvalue}(?:\\+\\+|--);$" $text]
                || [regexp {^[A-Za-z_][A-Za-z0-9_.:>-]*(?:<[^ ]*>)?\(.*\);$} $text]}]
        }
        sv {
            if {![regexp {;$} $text] || ![balanced $text ( )] || ![regexp {(?:;|\mbegin|\mend|\mendcase)$} $before]} {
                return 0
            }
            set lvalue {[A-Za-z_][A-Za-z0-9_.:\[\]+-]*}
            if {[regexp {^assign\s} $text] || [regexp "^${lvalue}\\s*(?:<=|=)\\s" $text]} {
                return [expr {![regexp {^(?:logic|wire|reg|localparam|parameter|int|integer|genvar|bit)\M} $text]}]
            }
            return [expr {[regexp "^if\\s*\\(.*\\)\\s*${lvalue}\\s*(?:<=|=)\\s.*;$" $text]
                && ![regexp {^else\M} $after]}]
        }
        tcl {
            if {$text eq "" || [string index $text 0] in {\} \] #} || [string index $text end] in {\\ \{}
                || [string index $before end] eq "\\" || ![balanced $text \{ \}] || ![balanced $text \[ \]]} {
                return 0
            }
            if {![regexp {^[A-Za-z_$:][A-Za-z0-9_:$]*} $text word]} {
                return 0
            }
            return [expr {$word ni {proc if elseif else foreach for while switch namespace package return
                variable global upvar uplevel catch try}}]
        }
    }
    return 0
}

# Every fault that one operator can make of a line
proc operator_faults {operator text masked language previous next} {
    switch -- $operator {
        relational {
            set map {< <= <= < > >= >= > == != != ==}
            set pattern {\s(<=|>=|==|!=|<|>)(?=\s)}
            if {$language eq "sv"} {
                set pattern {\s(>=|==|!=|<|>)(?=\s)}
            } elseif {$language eq "tcl"} {
                set pattern {\s(<=|>=|==|!=|<|>|eq|ne)(?=\s)}
                lappend map eq ne ne eq
            }
            set sites [token_sites $masked $pattern $map $language]
        }
        arithmetic {
            set sites [token_sites $masked {\s(\+|-)(?=\s)} {+ - - +} $language]
            if {$language eq "cpp"} {
                # Leave out string concatenation, which has no minus
                set sites [lmap site $sites {
                    lassign $site first
                    if {[regexp {"\s*$} [string range $masked 0 $first-1]] || [regexp {^.\s*"} [string range $masked $first end]]} {
                        continue
                    }
                    set site
                }]
                lappend sites {*}[token_sites $masked {\s(\+=|-=)(?=\s)} {+= -= -= +=}]
                lappend sites {*}[token_sites $masked {(\+\+|--)} {++ -- -- ++}]
            }
        }
        constant {
            # An instance sets its parameters, so a default can be dead
            if {$language eq "sv" && [regexp {^\s*parameter\M} $masked]} {
                return {}
            }
            set sites [constant_sites $masked $language]
        }
        condition {
            set sites [condition_sites $masked $language]
        }
        bitwise {
            set sites [token_sites $masked {\s(&|\|)(?=\s)} {& | | &} $language]
            if {$language eq "cpp"} {
                lappend sites {*}[token_sites $masked {\s(&=|\|=)(?=\s)} {&= |= |= &=}]
            }
        }
        logical {
            set sites [token_sites $masked {\s(&&|\|\|)(?=\s)} {&& || || &&} $language]
        }
        drop {
            if {[droppable $masked $language $previous $next]} {
                return [list ""]
            }
            return {}
        }
    }
    set faults {}
    foreach site $sites {
        lassign $site first last replacement
        if {$replacement eq "NEGATE"} {
            set replacement "!([string range $text $first $last])"
        }
        lappend faults [string replace $text $first $last $replacement]
    }
    return [lsort -unique $faults]
}

# Every line of a group with the faults each operator makes of it
proc candidates {name} {
    global root groups
    set spec [dict get $groups $name]
    set language [dict get $spec language]
    set paths {}
    foreach pattern [dict get $spec files] {
        foreach path [lsort [glob -nocomplain -directory $root $pattern]] {
            lappend paths [string range $path [expr {[string length $root] + 1}] end]
        }
    }
    if {$paths eq ""} {
        error "group $name has no files"
    }
    set found {}
    foreach path $paths {
        set channel [open [file join $root $path]]
        set lines [split [read $channel] \n]
        close $channel
        set masks {}
        set in_comment 0
        foreach text $lines {
            lassign [mask_line $text $language $in_comment] masked in_comment
            lappend masks $masked
        }
        set previous {}
        for {set index 0} {$index < [llength $lines]} {incr index} {
            set text [lindex $lines $index]
            set masked [lindex $masks $index]
            set next ""
            foreach later [lrange $masks [expr {$index + 1}] end] {
                if {[string trim $later] ne ""} {
                    set next $later
                    break
                }
            }
            if {[string first \t $text] < 0 && [string trim $masked] ne ""} {
                set faults {}
                foreach operator [dict get $spec operators] {
                    set made [operator_faults $operator $text $masked $language $previous $next]
                    if {$made ne ""} {
                        lappend faults $operator $made
                    }
                }
                if {$faults ne ""} {
                    lappend found [list $path [expr {$index + 1}] $text $faults]
                }
            }
            if {[string trim $masked] ne ""} {
                lappend previous $masked
            }
        }
    }
    return $found
}

# Read the table as it stands
set rows {}
if {[file exists $table_path]} {
    set channel [open $table_path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set header_seen 0
    foreach line $lines {
        if {[string index $line 0] eq "#"} {
            continue
        }
        set fields [split $line \t]
        if {!$header_seen} {
            if {$fields ne $columns} {
                puts stderr "draw.tcl: $table_path: the column line is not '[join $columns \t]'"
                exit 1
            }
            set header_seen 1
            continue
        }
        if {[llength $fields] != [llength $columns]} {
            puts stderr "draw.tcl: $table_path: a row has [llength $fields] fields, not [llength $columns]: $line"
            exit 1
        }
        lappend rows $fields
    }
    if {!$header_seen} {
        puts stderr "draw.tcl: $table_path has no column line"
        exit 1
    }
} else {
    set channel [open $table_path w]
    puts $channel "# Planted faults, generated by tests/planted/draw.tcl and run by tests/planted/run.tcl"
    puts $channel "# Add rows with 'tclsh tests/planted/draw.tcl -seed N -count K', which only appends."
    puts $channel "# A row is deleted by hand, in a commit of its own that gives the reason, only when"
    puts $channel "# its line is gone or its fault does not build. A fault shown to be equivalent keeps"
    puts $channel "# its row and is listed in planted_equivalent.tsv, and another row is drawn."
    puts $channel [join $columns \t]
    close $channel
    puts "draw.tcl: started $table_path"
}

set taken {}
set next_id 1
foreach row $rows {
    dict set taken [list [lindex $row 3] [lindex $row 7]] 1
    if {[lindex $row 0] >= $next_id} {
        set next_id [expr {[lindex $row 0] + 1}]
    }
}

# Draw each row: a group in turn, an operator, a line it applies to, one fault
set cache {}
set group_names [dict keys $groups]
set drawn {}
for {set n 0} {$n < $count} {incr n} {
    if {$only ne ""} {
        set name $only
    } else {
        set name [lindex $group_names [expr {([llength $rows] + [llength $drawn]) % [llength $group_names]}]]
    }
    if {![dict exists $cache $name]} {
        dict set cache $name [candidates $name]
    }
    set pools {}
    foreach operator [dict get $groups $name operators] {
        set pool {}
        foreach candidate [dict get $cache $name] {
            lassign $candidate path number text faults
            if {[dict exists $faults $operator] && ![dict exists $taken [list $path $text]]} {
                lappend pool $candidate
            }
        }
        if {$pool ne ""} {
            dict set pools $operator $pool
        }
    }
    if {$pools eq ""} {
        puts stderr "draw.tcl: group $name has no line left to draw"
        exit 1
    }
    set operator [lindex [dict keys $pools] [pick [dict size $pools]]]
    set pool [dict get $pools $operator]
    lassign [lindex $pool [pick [llength $pool]]] path number text faults
    set choices [dict get $faults $operator]
    set faulted [lindex $choices [pick [llength $choices]]]
    set check [dict get $groups $name check]
    set row [list $next_id $seed $name $path $number $operator $check $text $faulted]
    dict set taken [list $path $text] 1
    lappend drawn $row
    incr next_id
    puts "draw.tcl: row [lindex $row 0], $name, $path:$number, $operator ($check)"
    puts "    - [string trim $text]"
    puts "    + [string trim $faulted]"
}

# Append the new rows
set channel [open $table_path a]
foreach row $drawn {
    puts $channel [join $row \t]
}
close $channel
puts "draw.tcl: added [llength $drawn] rows to $table_path"
