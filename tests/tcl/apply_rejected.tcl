# Apply with the rejected records written out
# Usage: QSKEW_ODB, QSKEW_CHANGES, QSKEW_OUT, QSKEW_BUFFERS and QSKEW_REJECTED set, then openroad -exit -no_init apply_rejected.tcl

source [file join [file dirname [file normalize [info script]]] .. .. tcl qskew qskew.tcl]
read_db $::env(QSKEW_ODB)
if {[catch {
    qskew::apply -changes $::env(QSKEW_CHANGES) -out $::env(QSKEW_OUT) -input $::env(QSKEW_ODB) \
        -buffers $::env(QSKEW_BUFFERS) -rejected $::env(QSKEW_REJECTED)
} message]} {
    puts stderr "apply_rejected: $message"
    exit 1
}
exit 0
