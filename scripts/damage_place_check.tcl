# The place stage's constraint check (flow/setup_check.tcl) on a damaged
# copy of the placed database, in memory. DAMAGE names the fault:
#   spare_untied   one spare flop's data input taken off its tie cell
#   clock_cut      one ordinary flop's clock pin taken off its net
# The check must stop with its error; the script then prints "check
# stopped" and exits 0, and exits 1 if the check passes. The tie nets are
# dont_touch, which a spare's pin must first be freed from.
source flow/level.tcl
source flow/libraries.tcl
read_db $build/place/dslash_tile.odb
read_sdc constraints/func.sdc
source flow/setup_check.tcl
set block [ord::get_db_block]

proc first_inst {pattern spare} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && [string match spare_* [$inst getName]] == $spare
            && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no flop matches $pattern"
}

switch $::env(DAMAGE) {
    spare_untied {
        set inst [first_inst spare_*_flop0 1]
        [[$inst findITerm D] getNet] setDoNotTouch 0
        [$inst findITerm D] disconnect
        puts "damage: [$inst getName]/D taken off its tie cell"
    }
    clock_cut {
        set inst [first_inst u_cfg.* 0]
        [$inst findITerm CLK] disconnect
        puts "damage: [$inst getName]/CLK taken off its clock"
    }
    default {
        error "unknown DAMAGE $::env(DAMAGE)"
    }
}

if {[catch {check_constraints} message]} {
    puts "check stopped: $message"
    exit 0
}
puts "FAIL the constraint check passed a damaged copy"
exit 1
