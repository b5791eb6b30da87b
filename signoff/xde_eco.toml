# Orrisroot-XDE, level xde, release 1.1: the R24 fix as an ECO on release 1.0's final database.
# The limits are the locked ones of xde; the design is the patched copy that make writes.
include = "signoff/xde.limits.toml"
name = "xde-eco"
design = "build/eco/src/design.json"
patience = 4

[files]
synth = "build/eco/synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

# Everything but the patched cones stays as release 1.0 placed and clocked it.
[frozen]
start = "build/xde/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# What the patch removes and adds, as the check names it (eco/eco.tcl writes the list to
# reports/eco_cells.txt): the 19 gates of the old next-state logic of above_known and
# above_from, which drive nothing once the new cones are in; the four registers that the patch
# adds, each on the clock leaf of its nearest register in the patched netlist; and ending_last,
# which leaves the above_from clock gate, since the patch gives that gate a new enable and
# ending_last does not share it (eco/cones.py).
except = [
    "_47892_", "_47893_", "_47894_", "_47895_", "_47896_", "_47897_", "_47899_", "_47900_",
    "_47901_", "_47902_", "_47903_", "_47904_", "_47906_", "_47907_", "_47908_", "_47909_",
    "_47910_", "_88858_", "_88861_",
    "u_sequencer.above_wait$_SDFFCE_PP0P_", "u_sequencer.wait_strip$_DFFE_PP_",
    "u_xdrop.band_strip$_DFFE_PP_", "u_xdrop.bottom_strip$_DFF_P_",
    "u_sequencer.ending_last$_DFF_P_"
]
reason = "the patch's cones replace these gates, add these four registers and take ending_last off the above_from clock gate"

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.sv"]

# Both modes read one SDC, which takes its mode from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/xde.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xde.sdc"]

# AXI4-Lite responses are OKAY (00) or SLVERR (10), so bit 0 is always 0, and registers are
# 32-bit words, so the two lowest address bits are not decoded (interface document, section
# Registers).
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "responses are OKAY or SLVERR only; bit 0 of BRESP and RRESP is 0 in both"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are whole 32-bit words, so the byte offset within a word is not decoded"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"

# Static IR feed: bump footprints (16 um pads, 50 um pitch per rail) on the M9 straps, as the
# integration notes assume. The source lists are written by flow/ir.tcl (make ir) for the
# 222.53 x 139.05 um die and pasted here; rerun make ir and paste again if the outline moves.
[power]
workload = "test=workload,cases_dir=cases"
macro_mw.fakeram_256x64 = 2.5
sources.VDD = [["M9", 217.160, 12.500], ["M9", 217.160, 62.500], ["M9", 217.160, 112.500], ["M9", 211.160, 12.500], ["M9", 211.160, 62.500], ["M9", 211.160, 112.500], ["M9", 205.160, 12.500], ["M9", 205.160, 62.500], ["M9", 205.160, 112.500], ["M9", 169.160, 12.500], ["M9", 169.160, 62.500], ["M9", 169.160, 112.500], ["M9", 163.160, 12.500], ["M9", 163.160, 62.500], ["M9", 163.160, 112.500], ["M9", 157.160, 12.500], ["M9", 157.160, 62.500], ["M9", 157.160, 112.500], ["M9", 115.160, 12.500], ["M9", 115.160, 62.500], ["M9", 115.160, 112.500], ["M9", 109.160, 12.500], ["M9", 109.160, 62.500], ["M9", 109.160, 112.500], ["M9", 67.160, 12.500], ["M9", 67.160, 62.500], ["M9", 67.160, 112.500], ["M9", 61.160, 12.500], ["M9", 61.160, 62.500], ["M9", 61.160, 112.500], ["M9", 55.160, 12.500], ["M9", 55.160, 62.500], ["M9", 55.160, 112.500], ["M9", 19.160, 12.500], ["M9", 19.160, 62.500], ["M9", 19.160, 112.500], ["M9", 13.160, 12.500], ["M9", 13.160, 62.500], ["M9", 13.160, 112.500], ["M9", 7.160, 12.500], ["M9", 7.160, 62.500], ["M9", 7.160, 112.500]]
sources.VSS = [["M9", 190.160, 37.500], ["M9", 190.160, 87.500], ["M9", 190.160, 137.500], ["M9", 184.160, 37.500], ["M9", 184.160, 87.500], ["M9", 184.160, 137.500], ["M9", 142.160, 37.500], ["M9", 142.160, 87.500], ["M9", 142.160, 137.500], ["M9", 136.160, 37.500], ["M9", 136.160, 87.500], ["M9", 136.160, 137.500], ["M9", 130.160, 37.500], ["M9", 130.160, 87.500], ["M9", 130.160, 137.500], ["M9", 94.160, 37.500], ["M9", 94.160, 87.500], ["M9", 94.160, 137.500], ["M9", 88.160, 37.500], ["M9", 88.160, 87.500], ["M9", 88.160, 137.500], ["M9", 82.160, 37.500], ["M9", 82.160, 87.500], ["M9", 82.160, 137.500], ["M9", 40.160, 37.500], ["M9", 40.160, 87.500], ["M9", 40.160, 137.500], ["M9", 34.160, 37.500], ["M9", 34.160, 87.500], ["M9", 34.160, 137.500]]

# Release 1.1's own targets. The R24 seed of the specification's example, run at 24 PEs, takes
# the cycles that the patched reference model gives.
[[goal]]
figure = "bench_r24_cycles"
min = 14413
max = 14413

# Cells added and removed by the ECO: at most twice the 196 cells of the changed registers'
# cones in the patched synthesis (192 gates, 62 of them buffers, and 4 new registers), as
# eco/cones.py reports them.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed"
max = 392
