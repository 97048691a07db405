include = "signoff/dslash_tile_eco2.limits.toml"
design = "designs/dslash_tile_eco2.json"
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/dslash_tile_eco2/synth/dslash_tile.v"
def = "build/dslash_tile_eco2/final/dslash_tile.def"
gds = "build/dslash_tile_eco2/final/dslash_tile.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ECO 2
# The ECO is made in the metal masks alone on the ECO 1 level's final
# database, which make builds first.
[frozen]
start = "build/dslash_tile_eco1/final/dslash_tile.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
except = ["spare_54_flop0", "spare_55_flop0"]
reason = "the two spare flops that ECO 2 takes, SLICES.PERIODIC on cfg_clk and its stream copy on clk, are new sinks on the existing leaves clknet_leaf_3_cfg_clk and clknet_leaf_51_clk, beside the registers that they talk to; no clock cell is added, moved or resized"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, the chains are put in clock-leaf order after the clock tree, and the ECO stitches its new flops into them"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch in front of the cfg_clk flops at the end of one scan chain, so that shift crosses from clk to cfg_clk safely"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wstrb[2]", "cfg_wstrb[3]"]
reason = "the register file's only writable fields sit in byte 0 (SLICES, STATUS.FRAMING and STATUS.SATURATED, CLEAR) and at bit 8 (SLICES.PERIODIC), so the other data bits and strobes 2 and 3 have no register behind them"

# FAULTS
# Each fault edits a line of ECO 2's or ECO 1's RTL patch, and make applies
# the patches again to fresh copies for the bench.
[[fault]]
patch = "tests/faults/eco2_strobe_byte0.patch"
build = "make LEVEL=dslash_tile_eco2 eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_without_strobe.patch"
build = "make LEVEL=dslash_tile_eco2 eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_any_address.patch"
build = "make LEVEL=dslash_tile_eco2 eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_before_handshake.patch"
build = "make LEVEL=dslash_tile_eco2 eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_data_bit0.patch"
build = "make LEVEL=dslash_tile_eco2 eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_no_hold.patch"
build = "make LEVEL=dslash_tile_eco2 eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_no_cfg_reset.patch"
build = "make LEVEL=dslash_tile_eco2 eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_reads_zero.patch"
build = "make LEVEL=dslash_tile_eco2 eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_copy_every_cycle.patch"
build = "make LEVEL=dslash_tile_eco2 eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_copy_at_stream_end.patch"
build = "make LEVEL=dslash_tile_eco2 eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_last_slice_ungated.patch"
build = "make LEVEL=dslash_tile_eco2 eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_first_slice_ungated.patch"
build = "make LEVEL=dslash_tile_eco2 eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_gated_by_register.patch"
build = "make LEVEL=dslash_tile_eco2 eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_set_without_stall.patch"
build = "make LEVEL=dslash_tile_eco2 eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_set_overflow_only.patch"
build = "make LEVEL=dslash_tile_eco2 eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_set_refused_only.patch"
build = "make LEVEL=dslash_tile_eco2 eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_refused_without_ceiling.patch"
build = "make LEVEL=dslash_tile_eco2 eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_set_one_cycle_late.patch"
build = "make LEVEL=dslash_tile_eco2 eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_clear_wins.patch"
build = "make LEVEL=dslash_tile_eco2 eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_clear_twice.patch"
build = "make LEVEL=dslash_tile_eco2 eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_clear_any_address.patch"
build = "make LEVEL=dslash_tile_eco2 eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_clear_any_status_write.patch"
build = "make LEVEL=dslash_tile_eco2 eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_clear_without_strobe.patch"
build = "make LEVEL=dslash_tile_eco2 eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_clear_from_bit1.patch"
build = "make LEVEL=dslash_tile_eco2 eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_no_rst_reset.patch"
build = "make LEVEL=dslash_tile_eco2 eco2-sources"
fails = "bench"

# The STATUS read line is context in ECO 2's patch too, so this fault
# edits it in both patches to keep them applying exactly.
[[fault]]
patch = "tests/faults/eco1_reads_framing.patch"
build = "make LEVEL=dslash_tile_eco2 eco2-sources"
fails = "bench"
