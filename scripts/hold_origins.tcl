# Hold buffers of a layout by origin, and the fast-corner figures of a
# sample of the paths they serve.
#
#   DEF_FILE     placed, clocked or routed DEF
#   SPEF_FILE    its extraction; without it wires are estimated from placement
#   REPORT_FILE  where the tables go
#   SAMPLE       buffered scan hops timed for each kind of hop (default 12)
#
# With LEVEL set, the script fails when the hold buffers on scan hops are
# more than the level's scan_hold_buffers (flow/levels).
#
# A hold buffer is a cell whose name starts with "hold", as timing repair
# names them, or "eco1_hold" for those of the ECO level. Each one is
# counted once, by the pins that its chain of hold buffers ends on:
#   scan hop, one leaf       scan inputs only, launch and capture flop on one
#                            clock net (the same tree leaf)
#   scan hop, one gate       scan inputs only, on different leaves below one
#                            clock gate, or both on the ungated tree
#   scan hop, across gates   scan inputs only, below different clock gates
#                            or one gated and one not
#   scan hop, from a port    scan inputs only, driven from a scan_in buffer
#   clk/cfg_clk crossing     launch and capture on different clocks
#   functional, UNIT         data, enable and SRAM pins, by the capture's unit
#   output port              a gate whose worst min path ends at an output
#                            port (the chains' ends at scan_out)
#   mixed                    scan and functional pins behind one buffer
# The script fails on a buffer that fits none of these.
set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
    fakeram7_256x256.lef fakeram_256x128.lef} {
    read_lef $platform/lef/$lef
}
read_def $::env(DEF_FILE)
source scripts/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set wires "extracted ($::env(SPEF_FILE))"
} else {
    source flow/parasitics.tcl
    estimate_parasitics -placement
    set wires "estimated from placement"
}
set sample [expr {[info exists ::env(SAMPLE)] ? $::env(SAMPLE) : 12}]
set block [ord::get_db_block]

proc is_hold {inst} {
    regexp {^(eco1_)?hold} [$inst getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# The pins that a chain of hold buffers ends on, and the pin that starts it.
proc sinks_of {inst} {
    set found {}
    set pending [list [output_net $inst]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_hold [$iterm getInst]]} {
                lappend pending [output_net [$iterm getInst]]
            } else {
                lappend found $iterm
            }
        }
        foreach term [$net getBTerms] {
            lappend found $term
        }
    }
    return $found
}

proc source_of {inst} {
    while {1} {
        set net [input_net $inst]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            foreach term [$net getBTerms] {
                return $term
            }
            return ""
        }
        if {![is_hold [$driver getInst]]} {
            return $driver
        }
        set inst [$driver getInst]
    }
}

# Clock of a sequential cell: the net on its clock pin, the clock gate
# above it (or "" for the ungated tree) and the clock port.
proc clock_pin {inst} {
    foreach name {CLK clk} {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL" && $pin ne ""} {
            return $pin
        }
    }
    return ""
}

proc clock_of {inst} {
    set pin [clock_pin $inst]
    if {$pin eq ""} {
        return ""
    }
    set leaf [$pin getNet]
    set gate ""
    set net $leaf
    while {1} {
        foreach term [$net getBTerms] {
            return [list $leaf $gate [$term getName]]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gate eq ""} {
                set gate [$cell getName]
            }
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
            set net [input_net $cell]
        } else {
            return ""
        }
    }
}

proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^u_array\.g_lane} $name]} {
        return lanes
    }
    if {[regexp {^u_([a-z]+)} $name -> unit]} {
        return $unit
    }
    return other
}

# The timer's pin for a database name, whose brackets may or may not be
# escaped.
proc pin_object {name} {
    get_pins [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
}

proc is_port {object} {
    string match *BTerm* [$object getTypeName]
}

proc sequential {inst} {
    regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]
}

set counts {}
set hops {}
set functional {}
set macro_inputs {}
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr total
    set start [source_of $inst]
    set sinks [sinks_of $inst]
    if {$start eq "" || ![llength $sinks]} {
        error "hold buffer [$inst getName] has no source or no load"
    }
    set launch ""
    if {![is_port $start] && [sequential [$start getInst]]} {
        set launch [$start getInst]
    }
    set kinds {}
    foreach sink $sinks {
        if {[is_port $sink]} {
            dict set kinds "functional, output ports" 1
            continue
        }
        set capture [$sink getInst]
        set pin [[$sink getMTerm] getName]
        set scan [expr {($pin eq "SI" && [string match SDF* [[$capture getMaster] getName]])
            || ($pin eq "D" && [string match DLL* [[$capture getMaster] getName]])}]
        set launch_clock [expr {$launch ne "" ? [clock_of $launch] : ""}]
        set capture_clock [expr {[sequential $capture] || [[$capture getMaster] isBlock] ? [clock_of $capture] : ""}]
        if {$launch_clock ne "" && $capture_clock ne "" && [lindex $launch_clock 2] ne [lindex $capture_clock 2]} {
            set kind "clk/cfg_clk crossing"
        } elseif {$scan && $launch eq ""} {
            set kind "scan hop, from a port"
        } elseif {$scan} {
            if {$launch_clock eq "" || $capture_clock eq ""} {
                error "scan hop into [$capture getName] without a traced clock"
            }
            if {[lindex $launch_clock 0] eq [lindex $capture_clock 0]} {
                set kind "scan hop, one leaf"
            } elseif {[lindex $launch_clock 1] eq [lindex $capture_clock 1]} {
                set kind "scan hop, one gate"
            } else {
                set kind "scan hop, across gates"
            }
            dict lappend hops $kind [list [$launch getName] [$capture getName]/$pin]
        } elseif {[[$capture getMaster] isBlock]} {
            set kind "functional, SRAM inputs"
            dict set macro_inputs "[$capture getName]/$pin" 1
        } elseif {[sequential $capture]} {
            set kind "functional, [unit_of [$capture getName]]"
            dict set functional "[$capture getName]/$pin" 1
        } else {
            # A gate in front of a register: the unit of the register at
            # the end of its worst min path.
            set name "[$capture getName]/$pin"
            set ends [find_timing_paths -path_delay min -through [pin_object $name] -scenes ff]
            if {![llength $ends]} {
                error "no min path through $name"
            }
            set end [[[lindex $ends 0] path] pin]
            if {[llength [get_ports -quiet [get_full_name $end]]]} {
                set kind "output port"
            } elseif {[string match fakeram* [get_property [get_property $end instance] ref_name]]} {
                set kind "functional, SRAM inputs"
                dict set macro_inputs $name 1
            } else {
                set kind "functional, [unit_of [get_full_name $end]]"
                dict set functional $name 1
            }
        }
        dict set kinds $kind 1
    }
    if {[dict size $kinds] == 1} {
        dict incr counts [lindex [dict keys $kinds] 0]
    } elseif {[llength [lsearch -all -glob [dict keys $kinds] "scan*"]] == [dict size $kinds]} {
        dict incr counts "scan hop, several kinds"
    } else {
        dict incr counts "mixed"
    }
}

# FAST-CORNER FIGURES
# From the worst min path into the pin at FF: the launch and capture
# clock pins' arrivals (insertion delay), their skew, clock-to-output,
# the library hold time, the delay of the hold buffers and the slack.
proc hop_figures {pin} {
    set pins [pin_object $pin]
    foreach through {-to -through} {
        with_output_to_variable text [list report_checks -path_delay min $through $pins -scenes ff \
            -format full_clock_expanded -digits 1]
        if {[regexp {Startpoint:} $text]} {
            break
        }
    }
    set section launch
    set launch_clk ""
    set capture_clk ""
    set output ""
    set last_data ""
    set buffers 0
    set hold ""
    set slack ""
    set from_port [regexp {Startpoint: \S+ \(input port} $text]
    foreach line [split $text \n] {
        if {[regexp {data arrival time} $line]} {
            set section capture
            continue
        }
        if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time name cell]} {
            set clock_pin [regexp {/(CLK|clk)$} $name]
            if {$section eq "launch"} {
                if {$clock_pin && $output eq ""} {
                    set launch_clk $time
                } elseif {$launch_clk ne "" && $output eq ""} {
                    set output $time
                } elseif {$output ne ""} {
                    set last_data $time
                    if {[regexp {^hold} $name]} {
                        incr buffers
                    }
                }
            } elseif {$clock_pin} {
                set capture_clk $time
            }
        } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+library hold time} $line -> hold]} {
        } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack]} {
        }
    }
    if {$launch_clk eq "" || $capture_clk eq "" || $output eq "" || $hold eq "" || $slack eq ""} {
        error "no complete min path into $pin:\n$text"
    }
    list $launch_clk $capture_clk [expr {$capture_clk - $launch_clk}] [expr {$output - $launch_clk}] $hold \
        [expr {$last_data - $output}] $buffers $slack $from_port
}

set out [open $::env(REPORT_FILE) w]
puts $out "# hold buffers of $::env(DEF_FILE), wires $wires"
puts $out [format "%-34s %7s %7s" origin buffers share]
foreach kind [lsort [dict keys $counts]] {
    puts $out [format "%-34s %7d %6.1f%%" $kind [dict get $counts $kind] [expr {100.0 * [dict get $counts $kind] / max(1, $total)}]]
}
puts $out [format "%-34s %7d" "hold buffers" $total]
set scan_total 0
dict for {kind count} $counts {
    if {[string match scan* $kind]} {
        incr scan_total $count
    }
}
puts $out [format "%-34s %7d" "on scan hops" $scan_total]

puts $out "\n# FF, worst min path into each pin (ps): launch and capture clock arrival, skew (capture - launch),"
puts $out "# clock-to-output, library hold time, data delay after clock-to-output (logic and hold buffers),"
puts $out "# hold buffers on the path, slack"
set header [format "%-24s %-58s %7s %7s %6s %6s %5s %6s %3s %6s" kind pin launch capture skew clk-q hold data n slack]
puts $out $header
foreach kind [lsort [dict keys $hops]] {
    set list [lsort -unique [dict get $hops $kind]]
    set step [expr {max(1, [llength $list] / $sample)}]
    for {set index 0} {$index < [llength $list] && $index / $step < $sample} {incr index $step} {
        set pin [lindex $list $index 1]
        puts $out [format "%-24s %-58s %7.1f %7.1f %6.1f %6.1f %5.1f %6.1f %3d %6.1f" $kind $pin {*}[lrange [hop_figures $pin] 0 end-1]]
    }
}

# The dozen register pins, and five input-port and SRAM pins, with the
# most data delay. A pin of a gate stands for the worst min path
# through it.
# For a path from an input port, launch is the port's clock edge at the
# registers' mean and clock-to-output is the port's own delay.
set rows_of {}
foreach pin [dict keys $functional] {
    set row [concat [list $pin] [hop_figures $pin]]
    dict lappend rows_of [expr {[lindex $row end] ? "input port to register" : "register to register"}] [lrange $row 0 end-1]
}
foreach pin [dict keys $macro_inputs] {
    dict lappend rows_of "register to SRAM" [lrange [concat [list $pin] [hop_figures $pin]] 0 end-1]
}
foreach {label count} {"register to register" 12 "input port to register" 5 "register to SRAM" 5} {
    set rows [expr {[dict exists $rows_of $label] ? [dict get $rows_of $label] : {}}]
    set rows [lsort -real -decreasing -index 6 $rows]
    puts $out "\n# functional paths, $label, with the most data delay at FF"
    puts $out $header
    foreach row [lrange $rows 0 [expr {$count - 1}]] {
        puts $out [format "%-24s %-58s %7.1f %7.1f %6.1f %6.1f %5.1f %6.1f %3d %6.1f" functional {*}$row]
    }
}
# The worst hold end among all scan inputs at FF, buffered or not.
set scan_inputs {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend scan_inputs [string map {\\ {}} [$inst getName]]/SI
    }
}
set worst_end ""
foreach end [find_timing_paths -path_delay min -to [get_pins $scan_inputs] -scenes ff -group_path_count 1] {
    if {$worst_end eq "" || [$end slack] < [$worst_end slack]} {
        set worst_end $end
    }
}
if {$worst_end eq ""} {
    error "no min path into a scan input"
}
set worst_pin [get_full_name [[$worst_end path] pin]]
puts $out "\n# worst hold end among the scan inputs at FF"
puts $out $header
puts $out [format "%-24s %-58s %7.1f %7.1f %6.1f %6.1f %5.1f %6.1f %3d %6.1f" "scan input" $worst_pin \
    {*}[lrange [hop_figures $worst_pin] 0 end-1]]

if {[info exists ::env(LEVEL)]} {
    source flow/level.tcl
    set verdict [expr {$scan_total <= $scan_hold_buffers ? "ok  " : "FAIL"}]
    set line "$verdict hold buffers on scan hops: $scan_total, at most $scan_hold_buffers for $::env(LEVEL)"
    puts $out "\n$line"
    puts $line
}
close $out
puts "hold origins written to $::env(REPORT_FILE)"
if {[info exists verdict] && $verdict eq "FAIL"} {
    exit 1
}
