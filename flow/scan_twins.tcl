# The scan twin of a flop master, or nothing for other cells.
proc scan_twin {master} {
    if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master -> kind]} {
        return sky130_fd_sc_hd__s$kind
    }
    return ""
}
