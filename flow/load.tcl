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

# strap centres between reserved tracks
# every via stack that lands on M5 or M8 passes M6 and M7, and the stack is checked over
# the whole crossing of its two straps. Both straps are therefore narrower than the gap
# between two reserved tracks and centred in it, so no supply shape lies on a reserved track.
proc free_gap_offset {layer origin} {
    set rule [dict get $::mfg_reserved_tracks $layer]
    set pitch [dict get $rule pitch]
    set tech [ord::get_db_tech]
    set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
    if {[dict get $rule direction] eq "horizontal"} {
        set first [lindex [$grid getGridY] 0]
    } else {
        set first [lindex [$grid getGridX] 0]
    }
    set units [[ord::get_db_block] getDefUnits]
    set period [expr {$::mfg_reserved_period * $pitch}]
    set center [expr {double($first) / $units + ($::mfg_reserved_phase + $::mfg_reserved_period / 2.0) * $pitch}]
    set offset [expr {fmod($center - $origin, $period)}]
    if {$offset < 0} {
        set offset [expr {$offset + $period}]
    }
    return [list $offset $period]
}
