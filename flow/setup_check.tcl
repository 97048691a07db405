# CONSTRAINT CHECK
# The place stage fails on an unconstrained or unclocked endpoint, with
# one exception: a pin of a spare cell (named spare_G_*) whose input pins
# all sit on its own group's tie-low cell, since such a pin is constant,
# as sign-off takes it. Every line of the check's report must be a
# heading or a pin, so a line that can't be read fails too.
proc spare_tied {inst_name} {
    set block [ord::get_db_block]
    if {![regexp {^spare_([0-9]+)_[a-z0-9]+$} $inst_name -> group]} {
        return 0
    }
    set inst [$block findInst $inst_name]
    set tie [$block findInst "spare_${group}_tie"]
    if {$inst eq "NULL" || $tie eq "NULL" || ![string match TIELO* [[$tie getMaster] getName]]} {
        return 0
    }
    set tie_net [[$tie findITerm L] getNet]
    if {$tie_net eq "NULL"} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
            return 0
        }
    }
    return 1
}

proc check_constraints {} {
    with_output_to_variable text {check_setup -verbose}
    set accepted 0
    set refused {}
    set unread {}
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^Warning: There (is|are) [0-9]+ (unclocked register/latch pins?|unconstrained endpoints?)\.$} $line]} {
            continue
        }
        if {[regexp {^  (\S+)/([A-Za-z0-9_]+)$} $line -> inst_name pin]} {
            if {[spare_tied [string map {\\ {}} $inst_name]]} {
                incr accepted
            } else {
                lappend refused "$inst_name/$pin"
            }
            continue
        }
        lappend unread $line
    }
    puts "constraint check: $accepted pins of tied spare cells accepted, [llength $refused] other pins, [llength $unread] lines not read"
    if {[llength $refused] || [llength $unread]} {
        foreach item [lrange $refused 0 9] {
            puts "  unclocked or unconstrained: $item"
        }
        foreach item [lrange $unread 0 9] {
            puts "  not read: $item"
        }
        error "constraints leave endpoints unconstrained or unclocked"
    }
}
