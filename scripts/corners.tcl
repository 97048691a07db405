# Corners from the one library list in flow/libraries.tcl. Each slow
# file gives way to its FF twin at the fast corner, and the SRAMs'
# typical view serves both. A session sets ::corners to load one alone.
if {![info exists ::corners]} {
    set ::corners {ss ff}
}
if {[llength $::corners] > 1} {
    define_corners {*}$::corners
}
rename read_liberty read_liberty_once
proc read_liberty {file} {
    foreach corner $::corners {
        set twin [string map [list _SS_ _[string toupper $corner]_] $file]
        if {[llength $::corners] > 1} {
            read_liberty_once -corner $corner $twin
        } else {
            read_liberty_once $twin
        }
    }
}
source flow/libraries.tcl
rename read_liberty {}
rename read_liberty_once read_liberty
