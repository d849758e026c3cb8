# Apply one rejected-record case to the tiny block

source [file join [file dirname [file normalize [info script]]] .. .. tcl qskew qskew.tcl]

proc env_value {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

# Net and driver of a clock pin
proc pin_net {block pin} {
    set iterm [qskew::find_iterm $block $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "the tiny block has no clock pin $pin on a net"
    }
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [list $net [$other getInst]]
        }
    }
    error "net [$net getName] of $pin has no driver"
}

# Origin of the free stretch of row nearest a point that holds a master
# with a site to spare on each side, so that legalization need not move it
proc free_origin {block master x y} {
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set need [expr {[$master getWidth] + 2 * $site}]
        set taken {}
        foreach inst [$block getInsts] {
            set other [$inst getBBox]
            if {[$other yMax] > [$box yMin] && [$other yMin] < [$box yMax]} {
                lappend taken [list [$other xMin] [$other xMax]]
            }
        }
        foreach blockage [$block getBlockages] {
            set other [$blockage getBBox]
            if {[$other yMax] > [$box yMin] && [$other yMin] < [$box yMax]} {
                lappend taken [list [$other xMin] [$other xMax]]
            }
        }
        lappend taken [list [$box xMax] [$box xMax]]
        set left [$box xMin]
        foreach span [lsort -integer -index 0 $taken] {
            lassign $span low high
            if {$low - $left >= $need} {
                # Take the site in the gap nearest the point
                set first [expr {$left + $site}]
                set last [expr {$low - $site - [$master getWidth]}]
                set place [expr {min(max($x, $first), $last)}]
                set place [expr {[$box xMin] + (($place - [$box xMin] + $site - 1) / $site) * $site}]
                if {$place <= $last} {
                    set distance [expr {abs($place - $x) + abs([$box yMin] - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $place [$box yMin]]
                    }
                }
            }
            set left [expr {max($left, $high)}]
        }
    }
    if {$best eq ""} {
        error "no row of the tiny block has room for [$master getName]"
    }
    return [lrange $best 1 2]
}

proc um {block value} {
    return [format %.4f [expr {double($value) / [$block getDefUnits]}]]
}

if {[catch {
    set input [env_value QSKEW_ODB]
    set limit [env_value QSKEW_MAX_DISPLACEMENT]
    set buffers [env_value QSKEW_BUFFERS]
    read_db $input
    set block [ord::get_db_block]

    # Fields of the lists
    lassign [pin_net $block {lane\[0\].u_ram/clk}] ram_net ram_driver
    lassign [pin_net $block {lane\[1\].u_ram/clk}] other_net
    lassign [pin_net $block {half\[0\].u_gate_out/CLK}] out_net out_driver
    lassign [$ram_driver getLocation] driver_x driver_y
    lassign [free_origin $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $driver_x $driver_y] free_x free_y
    set fields [dict create \
        @CHECKSUM@ [qskew::checksum $block] \
        @RAM_NET@ [$ram_net getName] \
        @FREE_X@ [um $block $free_x] @FREE_Y@ [um $block $free_y] \
        @OUT_NET@ [$out_net getName] \
        @OUT_DRIVER@ [$out_driver getName]]
    set walls [dict create]
    foreach {lane key} {1 @WALL 0 @OTHER_WALL} {
        set macro [$block findInst "lane\\\[$lane\\\].u_ram"]
        if {$macro eq "NULL"} {
            error "the tiny block has no SRAM in lane $lane"
        }
        set box [$macro getBBox]
        dict set fields ${key}_X@ [um $block [expr {([$box xMin] + [$box xMax]) / 2}]]
        dict set fields ${key}_Y@ [um $block [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict set walls ${key}_X@ [list [$macro getName] [expr {min([$box getDX], [$box getDY]) / 2.0 / [$block getDefUnits]}]]
    }

    # Check what the cases rely on
    if {$other_net ne $ram_net} {
        error "the two SRAM clock pins are on different nets, [$ram_net getName] and [$other_net getName]"
    }
    if {$out_net eq $ram_net} {
        error "half\[0\].u_gate_out/CLK is on the SRAM leaf [$ram_net getName]"
    }
    if {[[$out_driver getMaster] getName] ne "BUFx8_ASAP7_75t_R"} {
        error "the egress leaf driver [$out_driver getName] is a [[$out_driver getMaster] getName], not a BUFx8_ASAP7_75t_R"
    }
    if {[[ord::get_db] findMaster BUFx24_ASAP7_75t_R] eq "NULL" || "BUFx24_ASAP7_75t_R" in $buffers} {
        error "BUFx24_ASAP7_75t_R must be in the libraries and outside the clock buffer list"
    }

    # Fill in the list, keeping its lines
    set channel [open [env_value QSKEW_CASE] r]
    set text [read $channel]
    close $channel

    # No free site may lie within the limit of a macro's centre, so its
    # smaller half side must exceed the limit
    dict for {key wall} $walls {
        lassign $wall name half
        if {[string first $key $text] >= 0 && $half <= $limit} {
            error "$name is [format %.3f $half] um from centre to edge, within the displacement limit of $limit um"
        }
    }
    set text [string map $fields $text]
    if {[string first @ $text] >= 0} {
        error "[env_value QSKEW_CASE] has a field that the database does not give: [lindex [regexp -inline {@[A-Z_]*@?} $text] 0]"
    }
    set changes [env_value QSKEW_CHANGES]
    set channel [open $changes w]
    puts -nonewline $channel $text
    close $channel
    set channel [open [env_value QSKEW_FIELDS] w]
    dict for {key value} $fields {
        puts $channel "$key $value"
    }
    close $channel
    puts "filled $changes from $input"
} message]} {
    puts stderr "apply_rejected: $message"
    exit 2
}

# Apply it. A refusal is the case's result, so the session exits with 0
# after printing it, and only a fault of the case itself exits with 2.
if {[catch {
    qskew::apply -changes $changes -out [env_value QSKEW_OUT] -input $input -max_displacement $limit \
        -buffers $buffers -rejected [env_value QSKEW_REJECTED]
} message]} {
    puts "apply refused: [regsub -all {\s+} $message { }]"
} else {
    puts "apply applied"
}
exit 0
