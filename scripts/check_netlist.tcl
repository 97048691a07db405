set ::corners ss
source scripts/corners.tcl
set netlist $::env(NETLIST_FILE)
set spef $::env(SPEF_FILE)
set failures 0

proc judge {ok text} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
    if {!$ok} {
        incr ::failures
    }
}

proc finish {} {
    puts "$::failures failed"
    if {$::failures} {
        exit 1
    }
    exit 0
}

# CELLS
# Every cell of the netlist must be a cell of the kit's Liberty, which
# also holds the SRAM macros. Nothing is linked as an empty box.
set file [open $netlist]
set text [read $file]
close $file
set types {}
foreach {line type} [regexp -all -line -inline {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(} $text] {
    if {$type ni {module input output inout wire assign}} {
        dict set types $type 1
    }
}
unset text
set unknown [lmap type [dict keys $types] {expr {[llength [get_lib_cells -quiet */$type]] ? [continue] : $type}}]
judge [expr {[dict size $types] > 0 && [llength $unknown] == 0}] \
    "[dict size $types] cell types in [file tail $netlist], unknown to the kit's Liberty: [llength $unknown] [join [lrange $unknown 0 7]]"
read_verilog $netlist
if {![link_design -no_black_boxes dslash_tile]} {
    judge 0 "[file tail $netlist] does not link"
    finish
}
set nets [get_nets *]
judge 1 "[file tail $netlist] links: [llength [get_cells *]] cells, [llength $nets] nets, [llength [get_ports *]] ports"

# CONSTRAINTS
# Each mode's constraints load on the routed netlist, define both clocks
# and give every port its delay.
foreach sdc $::env(SDC_FILES) {
    link_design dslash_tile
    if {[catch {read_sdc $sdc} message]} {
        judge 0 "[file tail $sdc] does not load: $message"
        continue
    }
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    with_output_to_variable gaps {check_setup -verbose -no_input_delay -no_output_delay}
    set gaps [regsub -all {\s+} [string trim $gaps] " "]
    judge [expr {$clocks eq {cfg_clk clk} && $gaps eq ""}] \
        "[file tail $sdc]: clocks $clocks, ports without a delay: [expr {$gaps eq "" ? "none" : [string range $gaps 0 199]}]"
}

# PARASITICS
# A net with a driver and no load has no wire, so the SPEF has no entry
# for it. Every other net of the netlist, unread input ports included,
# must have one.
link_design dslash_tile
set unloaded 0
foreach net $nets {
    if {[llength [get_ports -quiet -of_objects $net]]} {
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads]} {
        incr unloaded
    }
}
set spef_nets 0
set file [open $spef]
while {[gets $file line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        incr spef_nets
    }
}
close $file
set expected [expr {[llength $nets] - $unloaded}]
judge [expr {$spef_nets == $expected}] \
    "[file tail $spef]: $spef_nets nets, the netlist $expected ([llength $nets] less $unloaded without a load)"

if {[catch {read_spef $spef} message]} {
    judge 0 "[file tail $spef] does not load: $message"
    finish
}
# An output left open, such as a full adder's unused carry, is a driver
# without parasitics too.
set open_outputs 0
foreach pin [get_pins -quiet -filter "direction == output" */*] {
    if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
        incr open_outputs
    }
}
with_output_to_variable annotation {report_parasitic_annotation}
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
judge [expr {[info exists unannotated] && [info exists partial] && $unannotated == $unloaded + $open_outputs && $partial == 0}] \
    "drivers without parasitics [expr {[info exists unannotated] ? $unannotated : "?"}] (the $unloaded without a load and $open_outputs open outputs), in part [expr {[info exists partial] ? $partial : "?"}]"

finish
