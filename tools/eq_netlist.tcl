# The scan outputs leave the copy that is proved, as they leave the
# reference, because the stitched chains drive them only in shift mode.
read_db $::env(PLACED_DB)
foreach port [get_ports scan_out*] {
    set term [[ord::get_db_block] findBTerm [get_name $port]]
    set net [$term getNet]
    odb::dbBTerm_destroy $term
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
# A flop that an ECO took from the spare cells takes, in the proved copy
# alone, the name that synthesis gives its register (REGISTER_NAMES: spare
# and register name a line), so that the proof pairs them by name.
if {[info exists ::env(REGISTER_NAMES)]} {
    set names [open $::env(REGISTER_NAMES)]
    foreach line [split [read $names] \n] {
        if {$line eq ""} {
            continue
        }
        lassign [split $line " "] spare register
        set inst [[ord::get_db_block] findInst $spare]
        if {$inst eq "NULL" || ![$inst rename $register]} {
            error "no spare $spare to name $register"
        }
    }
    close $names
}
write_verilog $::env(NETLIST_FILE)
