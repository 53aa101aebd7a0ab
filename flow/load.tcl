set_thread_count $::env(THREADS)

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_liberty $::env(MACRO_LIB)

source $::env(RULES)
source [file join [file dirname [info script]] checks.tcl]

# scan twin of a plain flip-flop, same drive and threshold voltage, or empty
proc scan_twin {master} {
    if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] {SDFH\1} twin]} {
        return ""
    }
    set found [[ord::get_db] findMaster $twin]
    if {$found eq "NULL"} {
        return ""
    }
    return $found
}
