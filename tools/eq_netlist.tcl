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
write_verilog $::env(NETLIST_FILE)
