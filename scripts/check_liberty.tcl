set corner $::env(VIEW_CORNER)
set ::corners [list $corner]
source scripts/corners.tcl
read_liberty $::env(LIBERTY_FILE)
set work $::env(WORK_DIR)
file mkdir $work
set failures 0

proc judge {ok text} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
    if {!$ok} {
        incr ::failures
    }
}

# PORTS WITHOUT ARCS
# Functional mode holds scan_en low by case analysis. The upper write data
# and strobes have no register behind them, because the register file's
# writable fields sit in byte 0.
set no_arc_reasons {
    {^scan_en$}                              {held low by case analysis in func mode}
    {^cfg_wdata\[([89]|[12][0-9]|3[01])\]$}  {no register behind it}
    {^cfg_wstrb\[[1-3]\]$}                   {no register behind it}
}

proc no_arc_reason {name} {
    foreach {pattern reason} $::no_arc_reasons {
        if {[regexp $pattern $name]} {
            return $reason
        }
    }
    return ""
}

# TOP NETLIST
# One register a bit on every data port, on the port's own clock. A
# launch register feeds its inverted output back to its data input, so the
# top needs no ports besides the two clocks.
set cell [get_lib_cells */dslash_tile]
judge [expr {[llength $cell] == 1}] "[file tail $::env(LIBERTY_FILE)] holds [llength $cell] cell dslash_tile"
set clocks {clk cfg_clk}
set buses {}
set bits {}
foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {$name in $clocks || $direction ni {input output}} {
        continue
    }
    lappend bits [list $name $direction]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
        dict lappend buses $base $index
    } else {
        dict set buses $name {}
    }
}

set register DFFHQNx1_ASAP7_75t_L
set text "module views_top (clk, cfg_clk);\n  input clk;\n  input cfg_clk;\n"
dict for {base indices} $buses {
    if {[llength $indices]} {
        append text "  wire \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;\n"
    } else {
        append text "  wire $base;\n"
    }
}
append text "  dslash_tile u_tile (\n    .clk(clk),\n    .cfg_clk(cfg_clk)"
foreach base [dict keys $buses] {
    append text ",\n    .$base\($base\)"
}
append text "\n  );\n"
foreach bit $bits {
    lassign $bit name direction
    set clock [expr {[string match cfg_* $name] ? "cfg_clk" : "clk"}]
    set instance [string map {\[ _ \] {}} $name]
    if {$direction eq "input"} {
        append text "  $register launch_$instance (.CLK($clock), .D($name), .QN($name));\n"
    } else {
        append text "  $register capture_$instance (.CLK($clock), .D($name), .QN());\n"
    }
}
append text "endmodule\n"
set file [open $work/views_top.v w]
puts -nonewline $file $text
close $file
read_verilog $work/views_top.v
judge [link_design views_top] "top with dslash_tile and [llength $bits] port registers links"

# CONSTRAINTS
# Clocks stay ideal, so the timer takes the model's own clock tree delays
# off its arcs. The port registers then see the block as a top whose tree
# is balanced to the block's registers would.
create_clock -name clk -period 1000 -waveform {0 500} [get_ports clk]
create_clock -name cfg_clk -period 2000 -waveform {0 1000} [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_pins u_tile/scan_en]

# ARCS AND SLACK
# An input is timed by its own setup and hold arcs, an output by its
# clock-to-output arc into a capture register. The block's clock on that
# arc must be the port's own. A scan output takes the clock of its chain's
# last flop, and one chain ends in the cfg_clk flops.
proc worst {pin side} {
    set input [expr {[get_property $pin direction] eq "input"}]
    set found {}
    foreach path [find_timing_paths [expr {$input ? "-to" : "-through"}] $pin -path_delay $side -group_path_count 1] {
        set clock [get_name [get_property $path [expr {$input ? "endpoint_clock" : "startpoint_clock"}]]]
        set slack [get_property $path slack]
        if {$found eq "" || $slack < [lindex $found 0]} {
            set found [list $slack $clock]
        }
    }
    return $found
}

set missing {}
set excused {}
set stale {}
set crossed {}
set timed {input 0 output 0}
set worst {max {} min {}}
foreach bit $bits {
    lassign $bit name direction
    set pin [get_pins u_tile/$name]
    set setup [worst $pin max]
    set hold [worst $pin min]
    set reason [no_arc_reason $name]
    if {$setup eq "" || $hold eq ""} {
        if {$reason eq ""} {
            lappend missing $name
        } else {
            dict lappend excused $reason $name
        }
        continue
    }
    if {$reason ne ""} {
        lappend stale $name
    }
    dict incr timed $direction
    set own [expr {[string match cfg_* $name] ? "cfg_clk" : "clk"}]
    if {[string match scan_out* $name]} {
        set own $clocks
    }
    foreach side {max min} found [list $setup $hold] {
        lassign $found slack clock
        if {$clock ni $own} {
            lappend crossed $name
        }
        if {[dict get $worst $side] eq "" || $slack < [lindex [dict get $worst $side] 0]} {
            dict set worst $side [list $slack $name]
        }
    }
}

judge [expr {[llength $missing] == 0}] "data ports without an arc: [llength $missing] [join [lrange $missing 0 7]]"
dict for {reason names} $excused {
    puts [format "list %d ports without an arc, %s: %s" [llength $names] $reason \
        "[join [lrange $names 0 3]][expr {[llength $names] > 4 ? " ..." : ""}]"]
}
judge [expr {[llength $stale] == 0}] "ports listed without an arc that have one: [llength $stale] [join [lrange $stale 0 7]]"
judge [expr {[llength $crossed] == 0}] [format "%d inputs with setup and hold, %d outputs with clock-to-output arcs, %d on the other clock %s" \
    [dict get $timed input] [dict get $timed output] [llength [lsort -unique $crossed]] [join [lrange [lsort -unique $crossed] 0 7]]]
foreach side {max min} check {setup hold} {
    set found [dict get $worst $side]
    judge [expr {$found ne "" && [lindex $found 0] >= 0}] \
        [format "%s %s at the port registers: worst %.1f ps at %s" $corner $check {*}[expr {$found eq "" ? {0 none} : $found}]]
}

puts "$failures failed"
if {$failures} {
    exit 1
}
