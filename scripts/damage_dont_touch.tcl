# Copy of an ECO's database in which one spare gate that the ECO did not
# take has lost dont_touch: the first gate of the first group with no
# taken cell.
read_db $::env(DB_FILE)
set taken_file [open $::env(TAKEN_SPARES)]
set taken_groups {}
foreach line [split [read $taken_file] \n] {
    if {[regexp {^spare_([0-9]+)_} $line -> group]} {
        lappend taken_groups $group
    }
}
close $taken_file
set victim ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
    if {[regexp {^spare_([0-9]+)_(nand|nor|inv|aoi|oai|xor|buf)} [$inst getName] -> group] && [lsearch -exact $taken_groups $group] < 0} {
        set victim $inst
        break
    }
}
if {$victim eq ""} {
    error "no untaken spare gate"
}
$victim setDoNotTouch 0
puts "damage: [$victim getName] lost dont_touch"
write_db $::env(DAMAGED_DB)
