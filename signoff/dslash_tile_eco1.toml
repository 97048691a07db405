include = "signoff/dslash_tile_eco1.limits.toml"
design = "designs/dslash_tile_eco1.json"
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/dslash_tile_eco1/synth/dslash_tile.v"
def = "build/dslash_tile_eco1/final/dslash_tile.def"
gds = "build/dslash_tile_eco1/final/dslash_tile.gds"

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

# ECO 1
# The ECO is made on the four-lane level's final database (release 1.4's
# base revision, with spare cells), which make builds first.
[frozen]
start = "build/dslash_tile/final/dslash_tile.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_normalize.round_up_refused_q$_DFF_P_", "u_cfg.saturated_q$_SDFFE_PP0P_", "u_cfg.clear_saturated_seen_q$_DFF_P_",
  "u_cfg.clear_saturated_q$_SDFF_PP0_"]
reason = "the four flops of STATUS.SATURATED are new sinks on existing clock leaves, their neighbours' leaves; no spare cell is used; the other new cells (eco1_*) and the fill that they displaced (139 fill cells taken out, 17 changed, 141 new in their gaps, run 33) change no kept item, since no start cell moves and fill is not compared, so they are not listed"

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
names = ["cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wstrb[1]", "cfg_wstrb[2]", "cfg_wstrb[3]"]
reason = "the register file's only writable fields sit in byte 0 (SLICES, STATUS.FRAMING and STATUS.SATURATED, CLEAR), so the upper data bits and their strobes have no register behind them"
