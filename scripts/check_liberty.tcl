set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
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
# Functional mode holds scan_en low by case analysis, while the shift view
# keeps its arcs. The upper write data and strobes have no register behind
# them, because the register file's writable fields sit in byte 0, and on
# a level with SLICES.PERIODIC at bit 8 as well.
source flow/level.tcl
if {[info exists periodic_bit]} {
    set no_arc_reasons {
        {^cfg_wdata\[(9|1[0-9]|2[0-9]|3[01])\]$}  {no register behind it}
        {^cfg_wstrb\[[23]\]$}                    {no register behind it}
    }
} else {
    set no_arc_reasons {
        {^cfg_wdata\[([89]|[12][0-9]|3[01])\]$}  {no register behind it}
        {^cfg_wstrb\[[1-3]\]$}                   {no register behind it}
    }
}
if {$mode eq "func"} {
    set no_arc_reasons [concat {{^scan_en$} {held low by case analysis in func mode}} $no_arc_reasons]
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

# SCAN CHAINS
# The chain with the lockup latch ends in the cfg_clk flops, so its scan
# output launches on cfg_clk. Every other chain ends on clk.
set chain_clocks {}
set file [open $::env(CHAINS_FILE)]
set lines [split [read $file] \n]
close $file
foreach line $lines {
    if {[regexp {^chain ([0-9]+) length } $line -> index]} {
        dict set chain_clocks "scan_out\[$index\]" clk
    }
}
foreach line $lines {
    if {[regexp {^chain ([0-9]+) lockup } $line -> index]} {
        dict set chain_clocks "scan_out\[$index\]" cfg_clk
    }
}
set scan_outputs [lmap bit $bits {expr {[string match scan_out* [lindex $bit 0]] ? [lindex $bit 0] : [continue]}}]
set config_ends [dict keys [dict filter $chain_clocks value cfg_clk]]
judge [expr {[lsort [dict keys $chain_clocks]] eq [lsort $scan_outputs] && [llength $config_ends] == 1}] \
    "[file tail $::env(CHAINS_FILE)] lists [dict size $chain_clocks] chains for [llength $scan_outputs] scan outputs, ending on cfg_clk: [join $config_ends]"

# CONSTRAINTS
# Clocks and uncertainty come from the mode's constraints. Clocks stay
# ideal, so the timer takes the model's own clock tree delays off its arcs.
# The port registers then see the block as a top whose tree is balanced to
# the block's registers would.
set file [open constraints/$mode.sdc]
foreach line [split [read $file] \n] {
    if {[regexp {^(create_clock|set_clock_uncertainty) } $line]} {
        eval $line
    }
}
close $file
set periods [lmap clock [all_clocks] {format "%s %g ps" [get_name $clock] [get_property $clock period]}]
judge [expr {[llength $periods] == 2}] "clocks of $mode mode: [join $periods {, }]"
if {$mode eq "func"} {
    set_case_analysis 0 [get_pins u_tile/scan_en]
}

# ARCS AND SLACK
# An input is timed by its own setup and hold arcs, an output by its
# clock-to-output arc into a capture register. The block's clock on that
# arc must be the port's own, and a scan output's is its chain's last
# flop's. In shift mode both clocks run at one period from one source, so
# scan_en may reach the flops of either.
proc worst {pin side} {
    set input [expr {[get_property $pin direction] eq "input"}]
    set found {}
    foreach path [find_timing_paths [expr {$input ? "-to" : "-through"}] $pin -path_delay $side -group_path_count 1] {
        set clock [get_name [get_property $path [expr {$input ? "endpoint_clock" : "startpoint_clock"}]]]
        set slack [get_property $path slack]
        set arrival ""
        foreach point [get_property $path points] {
            if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
                set arrival [get_property $point arrival]
            }
        }
        if {$found eq "" || $slack < [lindex $found 0]} {
            set found [list $slack $clock $arrival]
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
set scan {}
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
        set own [expr {[dict exists $chain_clocks $name] ? [dict get $chain_clocks $name] : ""}]
    } elseif {$name eq "scan_en" && $mode eq "shift"} {
        set own $clocks
    }
    foreach side {max min} found [list $setup $hold] {
        lassign $found slack clock
        if {$clock ni $own} {
            lappend crossed $name
        } elseif {[regexp {^scan_(in|out|en)} $name -> kind]} {
            dict lappend scan $kind,$side [list $slack $name]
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

# SCAN PORTS
# Each scan port counts once it has both arcs on its own clock.
proc scan_ports {kind side} {
    lsort -unique [lmap item [expr {[dict exists $::scan $kind,$side] ? [dict get $::scan $kind,$side] : {}}] {lindex $item 1}]
}

foreach kind {in out} check {"setup and hold on clk" "clock-to-output arcs on their chain's last clock"} {
    set all [lmap bit $bits {expr {[string match scan_${kind}* [lindex $bit 0]] ? [lindex $bit 0] : [continue]}}]
    set lacking [lmap name $all {expr {$name in [scan_ports $kind max] && $name in [scan_ports $kind min] ? [continue] : $name}}]
    judge [expr {[llength $all] > 0 && [llength $lacking] == 0}] \
        "scan_$kind ports without $check: [llength $lacking] of [llength $all] [join [lrange $lacking 0 7]]"
}
if {$mode eq "shift"} {
    set enable [expr {"scan_en" in [scan_ports en max] && "scan_en" in [scan_ports en min]}]
    judge $enable "scan_en without setup and hold in shift mode: [expr {!$enable}]"
}

# SCAN FIGURES
# Slack at the port registers, and the scan ports' arcs counted from the
# block's clock pins. For the arcs the top's clocks are propagated along
# its bare wires without uncertainty: a setup arc is then the period less
# arrival and slack, a hold arc the arrival less the slack, and a
# clock-to-output arc the arrival itself.
foreach side {max min} check {setup hold} {
    if {[dict exists $scan in,$side]} {
        lassign [lindex [lsort -real -index 0 [dict get $scan in,$side]] 0] slack name
        puts [format "list %s scan_in %s: worst slack %.1f ps at %s" $corner $check $slack $name]
    }
}

set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set period [get_property [get_clocks clk] period]
set arcs {}
foreach name [concat [scan_ports in max] [scan_ports out max]] {
    set pin [get_pins u_tile/$name]
    lassign [worst $pin max] slack - arrival
    if {[string match scan_in* $name]} {
        dict lappend arcs setup [list [expr {$period - $arrival - $slack}] $name]
        lassign [worst $pin min] slack - arrival
        dict lappend arcs hold [list [expr {$arrival - $slack}] $name]
    } else {
        dict lappend arcs latest [list $arrival $name]
        lassign [worst $pin min] slack - arrival
        dict lappend arcs earliest [list $arrival $name]
    }
}
if {[dict size $arcs] == 4} {
    puts [format "list %s scan_in setup arc up to %.1f ps at %s, hold arc up to %.1f ps at %s" $corner \
        {*}[lindex [lsort -real -decreasing -index 0 [dict get $arcs setup]] 0] \
        {*}[lindex [lsort -real -decreasing -index 0 [dict get $arcs hold]] 0]]
    puts [format "list %s scan_out clock-to-output from %.1f ps at %s to %.1f ps at %s" $corner \
        {*}[lindex [lsort -real -index 0 [dict get $arcs earliest]] 0] \
        {*}[lindex [lsort -real -decreasing -index 0 [dict get $arcs latest]] 0]]
}

puts "$failures failed"
if {$failures} {
    exit 1
}
