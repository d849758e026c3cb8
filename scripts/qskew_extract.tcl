# quinag-skew parasitic extraction

proc env_required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

set started [clock milliseconds]
set spef ""
if {[catch {
    set input [env_required QSKEW_ODB]
    set rules [env_required QSKEW_RCX_RULES]
    set spef [env_required QSKEW_SPEF]
    if {![file readable $rules]} {
        error "cannot read the extraction rules $rules"
    }
    file delete -force $spef $spef.tmp
    if {[info exists ::env(QSKEW_THREADS)] && $::env(QSKEW_THREADS) ne ""} {
        set_thread_count $::env(QSKEW_THREADS)
    }

    read_db $input
    if {![design_is_routed -verbose]} {
        error "$input has unrouted nets, so its parasitics would be short"
    }

    # Extract with one rule set
    # The platform's rules hold one process corner, which serves every timing corner.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules

    write_spef $spef.tmp
    file rename -force $spef.tmp $spef
    puts "qskew_extract: wrote $spef in [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
} message]} {
    if {$spef ne ""} {
        file delete -force $spef.tmp
    }
    puts stderr "qskew_extract: $message"
    exit 1
}
exit 0
