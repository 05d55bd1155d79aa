include = "signoff/sct_top.limits.toml"
name = "sct_top_eco"
design = "designs/sct_top.json"

# The flow platform's SRAM views give the output pins' capacitance limit in farads where the file's unit is pF.
# The kit's own copies differ only there, so they are named.
[vars]
sram_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
update = "build/kit_update"

[files]
synth = "build/sct_top/synth/sct_top.v"
def = "build/sct_top_eco/results/6_final.def"
gds = "build/sct_top_eco/results/6_final.gds"

# the kit update's extraction rules, Metal1 to Metal5 capacitance raised by 10%
# on top of the kit's spread for each corner
[[corner]]
name = "slow_1p08V_125C"
rcx = "$update/rcx_patterns.max.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "$update/rcx_patterns.nom.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "$update/rcx_patterns.min.rules"

# the signed-off layout that the update starts from
[frozen]
start = "build/sct_top/results/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "the kit update is taken by ECO on the signed-off database, keeping outline, pins and function"

[[mode]]
name = "func"
sdc = ["constraints/sct_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sct_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sct_top.capture.sdc"]

# mode capture runs all three clocks at the tester's period, as shift does,
# and gives every pin, scan_en among them, a quarter of it
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "*"
modes = ["capture"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# kit memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$sram_lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$sram_lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$sram_lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$sram_lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$sram_lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$sram_lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# hardened partition, four instances
[[macro]]
name = "sct_partition"
lef = "build/sct_partition_eco/results/sct_partition.lef"
gds = "build/sct_partition_eco/results/6_final.gds"
lib = { slow = "build/sct_partition_eco/results/sct_partition_slow.lib", typical = "build/sct_partition_eco/results/sct_partition_typ.lib", fast = "build/sct_partition_eco/results/sct_partition_fast.lib" }
report = "build/signoff/sct_partition_eco/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, and test_mode only passes the raw resets in scan"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n", "hresetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchroniser in every domain that it clears"

# scan enable
[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "scan_en is low throughout functional operation and moves only in test, between shift and capture; mode capture times it at the tester's 40 ns period from its pin to every scan flop and clock gate, against the clock of each one's own domain"

# sample-link FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.write_gray", "u_link_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, of which one bit changes per word"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.overflow_toggle"]
reason = "the overflow toggles once per lost chip, and the core side turns each edge into a pulse"

[[crossing]]
scheme = "qualified"
from = ["u_link_fifo.g_word*.word"]
reason = "a FIFO word is read only after the synchronised write pointer has passed it, and is written again only after the synchronised read pointer has freed it"

# register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.bridge_req", "u_ahb_slave.u_bridge.bridge_ack"]
reason = "four-phase request and acknowledge of the register bridge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bridge_word", "u_ahb_slave.u_bridge.bridge_rdata"]
reason = "the request word is held from launch until the acknowledge has dropped, and the read word is held while the acknowledge is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.u_bridge.irq_level"]
reason = "the interrupt is a level, synchronised into the fabric domain"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the bus takes word accesses only, so the byte offset is never read, and it serves sequential and non-sequential transfers alike"

# joint-detector pin order and black box, rebuilt from the ECO top: the ECO keeps every pin in place
[[rebuilt]]
committed = "views/sct_top_jd_pins.txt"
built = "build/handoff/sct_top_eco/sct_top_jd_pins.txt"

[[rebuilt]]
committed = "views/sct_top_bb.v"
built = "build/handoff/sct_top_eco/sct_top_bb.v"

# the chip joins the block on TopMetal2 at the west and east ends of every
# TopMetal2 line (the 68 straps of each net and the ring's north and south
# sides), and no layer above TopMetal2 feeds the straps anywhere else
# feed points generated from build/sct_top_eco/results/6_final.def by scripts/ir_sources.py, do not edit
[power]
sources.VDD = [
  ["TopMetal2", 11.24, 11.24], ["TopMetal2", 3352.6, 11.24],
  ["TopMetal2", 9.24, 70.24], ["TopMetal2", 3354.6, 70.24],
  ["TopMetal2", 9.24, 110.24], ["TopMetal2", 3354.6, 110.24],
  ["TopMetal2", 9.24, 150.24], ["TopMetal2", 3354.6, 150.24],
  ["TopMetal2", 9.24, 190.24], ["TopMetal2", 3354.6, 190.24],
  ["TopMetal2", 9.24, 230.24], ["TopMetal2", 3354.6, 230.24],
  ["TopMetal2", 9.24, 270.24], ["TopMetal2", 3354.6, 270.24],
  ["TopMetal2", 9.24, 310.24], ["TopMetal2", 3354.6, 310.24],
  ["TopMetal2", 9.24, 350.24], ["TopMetal2", 3354.6, 350.24],
  ["TopMetal2", 9.24, 390.24], ["TopMetal2", 3354.6, 390.24],
  ["TopMetal2", 9.24, 430.24], ["TopMetal2", 3354.6, 430.24],
  ["TopMetal2", 9.24, 470.24], ["TopMetal2", 3354.6, 470.24],
  ["TopMetal2", 9.24, 510.24], ["TopMetal2", 3354.6, 510.24],
  ["TopMetal2", 9.24, 550.24], ["TopMetal2", 3354.6, 550.24],
  ["TopMetal2", 9.24, 590.24], ["TopMetal2", 3354.6, 590.24],
  ["TopMetal2", 9.24, 630.24], ["TopMetal2", 3354.6, 630.24],
  ["TopMetal2", 9.24, 670.24], ["TopMetal2", 3354.6, 670.24],
  ["TopMetal2", 9.24, 710.24], ["TopMetal2", 3354.6, 710.24],
  ["TopMetal2", 9.24, 750.24], ["TopMetal2", 3354.6, 750.24],
  ["TopMetal2", 9.24, 790.24], ["TopMetal2", 3354.6, 790.24],
  ["TopMetal2", 9.24, 830.24], ["TopMetal2", 3354.6, 830.24],
  ["TopMetal2", 9.24, 870.24], ["TopMetal2", 3354.6, 870.24],
  ["TopMetal2", 9.24, 910.24], ["TopMetal2", 3354.6, 910.24],
  ["TopMetal2", 9.24, 950.24], ["TopMetal2", 3354.6, 950.24],
  ["TopMetal2", 9.24, 990.24], ["TopMetal2", 3354.6, 990.24],
  ["TopMetal2", 9.24, 1030.24], ["TopMetal2", 3354.6, 1030.24],
  ["TopMetal2", 9.24, 1070.24], ["TopMetal2", 3354.6, 1070.24],
  ["TopMetal2", 9.24, 1110.24], ["TopMetal2", 3354.6, 1110.24],
  ["TopMetal2", 9.24, 1150.24], ["TopMetal2", 3354.6, 1150.24],
  ["TopMetal2", 9.24, 1190.24], ["TopMetal2", 3354.6, 1190.24],
  ["TopMetal2", 9.24, 1230.24], ["TopMetal2", 3354.6, 1230.24],
  ["TopMetal2", 9.24, 1270.24], ["TopMetal2", 3354.6, 1270.24],
  ["TopMetal2", 9.24, 1310.24], ["TopMetal2", 3354.6, 1310.24],
  ["TopMetal2", 9.24, 1350.24], ["TopMetal2", 3354.6, 1350.24],
  ["TopMetal2", 9.24, 1390.24], ["TopMetal2", 3354.6, 1390.24],
  ["TopMetal2", 9.24, 1430.24], ["TopMetal2", 3354.6, 1430.24],
  ["TopMetal2", 9.24, 1470.24], ["TopMetal2", 3354.6, 1470.24],
  ["TopMetal2", 9.24, 1510.24], ["TopMetal2", 3354.6, 1510.24],
  ["TopMetal2", 9.24, 1550.24], ["TopMetal2", 3354.6, 1550.24],
  ["TopMetal2", 9.24, 1590.24], ["TopMetal2", 3354.6, 1590.24],
  ["TopMetal2", 9.24, 1630.24], ["TopMetal2", 3354.6, 1630.24],
  ["TopMetal2", 9.24, 1670.24], ["TopMetal2", 3354.6, 1670.24],
  ["TopMetal2", 9.24, 1710.24], ["TopMetal2", 3354.6, 1710.24],
  ["TopMetal2", 9.24, 1750.24], ["TopMetal2", 3354.6, 1750.24],
  ["TopMetal2", 9.24, 1790.24], ["TopMetal2", 3354.6, 1790.24],
  ["TopMetal2", 9.24, 1830.24], ["TopMetal2", 3354.6, 1830.24],
  ["TopMetal2", 9.24, 1870.24], ["TopMetal2", 3354.6, 1870.24],
  ["TopMetal2", 9.24, 1910.24], ["TopMetal2", 3354.6, 1910.24],
  ["TopMetal2", 9.24, 1950.24], ["TopMetal2", 3354.6, 1950.24],
  ["TopMetal2", 9.24, 1990.24], ["TopMetal2", 3354.6, 1990.24],
  ["TopMetal2", 9.24, 2030.24], ["TopMetal2", 3354.6, 2030.24],
  ["TopMetal2", 9.24, 2070.24], ["TopMetal2", 3354.6, 2070.24],
  ["TopMetal2", 9.24, 2110.24], ["TopMetal2", 3354.6, 2110.24],
  ["TopMetal2", 9.24, 2150.24], ["TopMetal2", 3354.6, 2150.24],
  ["TopMetal2", 9.24, 2190.24], ["TopMetal2", 3354.6, 2190.24],
  ["TopMetal2", 9.24, 2230.24], ["TopMetal2", 3354.6, 2230.24],
  ["TopMetal2", 9.24, 2270.24], ["TopMetal2", 3354.6, 2270.24],
  ["TopMetal2", 9.24, 2310.24], ["TopMetal2", 3354.6, 2310.24],
  ["TopMetal2", 9.24, 2350.24], ["TopMetal2", 3354.6, 2350.24],
  ["TopMetal2", 9.24, 2390.24], ["TopMetal2", 3354.6, 2390.24],
  ["TopMetal2", 9.24, 2430.24], ["TopMetal2", 3354.6, 2430.24],
  ["TopMetal2", 9.24, 2470.24], ["TopMetal2", 3354.6, 2470.24],
  ["TopMetal2", 9.24, 2510.24], ["TopMetal2", 3354.6, 2510.24],
  ["TopMetal2", 9.24, 2550.24], ["TopMetal2", 3354.6, 2550.24],
  ["TopMetal2", 9.24, 2590.24], ["TopMetal2", 3354.6, 2590.24],
  ["TopMetal2", 9.24, 2630.24], ["TopMetal2", 3354.6, 2630.24],
  ["TopMetal2", 9.24, 2670.24], ["TopMetal2", 3354.6, 2670.24],
  ["TopMetal2", 9.24, 2710.24], ["TopMetal2", 3354.6, 2710.24],
  ["TopMetal2", 9.24, 2750.24], ["TopMetal2", 3354.6, 2750.24],
  ["TopMetal2", 11.24, 2789.74], ["TopMetal2", 3352.6, 2789.74],
]
sources.VSS = [
  ["TopMetal2", 24.24, 24.24], ["TopMetal2", 3339.6, 24.24],
  ["TopMetal2", 9.24, 50.24], ["TopMetal2", 3354.6, 50.24],
  ["TopMetal2", 9.24, 90.24], ["TopMetal2", 3354.6, 90.24],
  ["TopMetal2", 9.24, 130.24], ["TopMetal2", 3354.6, 130.24],
  ["TopMetal2", 9.24, 170.24], ["TopMetal2", 3354.6, 170.24],
  ["TopMetal2", 9.24, 210.24], ["TopMetal2", 3354.6, 210.24],
  ["TopMetal2", 9.24, 250.24], ["TopMetal2", 3354.6, 250.24],
  ["TopMetal2", 9.24, 290.24], ["TopMetal2", 3354.6, 290.24],
  ["TopMetal2", 9.24, 330.24], ["TopMetal2", 3354.6, 330.24],
  ["TopMetal2", 9.24, 370.24], ["TopMetal2", 3354.6, 370.24],
  ["TopMetal2", 9.24, 410.24], ["TopMetal2", 3354.6, 410.24],
  ["TopMetal2", 9.24, 450.24], ["TopMetal2", 3354.6, 450.24],
  ["TopMetal2", 9.24, 490.24], ["TopMetal2", 3354.6, 490.24],
  ["TopMetal2", 9.24, 530.24], ["TopMetal2", 3354.6, 530.24],
  ["TopMetal2", 9.24, 570.24], ["TopMetal2", 3354.6, 570.24],
  ["TopMetal2", 9.24, 610.24], ["TopMetal2", 3354.6, 610.24],
  ["TopMetal2", 9.24, 650.24], ["TopMetal2", 3354.6, 650.24],
  ["TopMetal2", 9.24, 690.24], ["TopMetal2", 3354.6, 690.24],
  ["TopMetal2", 9.24, 730.24], ["TopMetal2", 3354.6, 730.24],
  ["TopMetal2", 9.24, 770.24], ["TopMetal2", 3354.6, 770.24],
  ["TopMetal2", 9.24, 810.24], ["TopMetal2", 3354.6, 810.24],
  ["TopMetal2", 9.24, 850.24], ["TopMetal2", 3354.6, 850.24],
  ["TopMetal2", 9.24, 890.24], ["TopMetal2", 3354.6, 890.24],
  ["TopMetal2", 9.24, 930.24], ["TopMetal2", 3354.6, 930.24],
  ["TopMetal2", 9.24, 970.24], ["TopMetal2", 3354.6, 970.24],
  ["TopMetal2", 9.24, 1010.24], ["TopMetal2", 3354.6, 1010.24],
  ["TopMetal2", 9.24, 1050.24], ["TopMetal2", 3354.6, 1050.24],
  ["TopMetal2", 9.24, 1090.24], ["TopMetal2", 3354.6, 1090.24],
  ["TopMetal2", 9.24, 1130.24], ["TopMetal2", 3354.6, 1130.24],
  ["TopMetal2", 9.24, 1170.24], ["TopMetal2", 3354.6, 1170.24],
  ["TopMetal2", 9.24, 1210.24], ["TopMetal2", 3354.6, 1210.24],
  ["TopMetal2", 9.24, 1250.24], ["TopMetal2", 3354.6, 1250.24],
  ["TopMetal2", 9.24, 1290.24], ["TopMetal2", 3354.6, 1290.24],
  ["TopMetal2", 9.24, 1330.24], ["TopMetal2", 3354.6, 1330.24],
  ["TopMetal2", 9.24, 1370.24], ["TopMetal2", 3354.6, 1370.24],
  ["TopMetal2", 9.24, 1410.24], ["TopMetal2", 3354.6, 1410.24],
  ["TopMetal2", 9.24, 1450.24], ["TopMetal2", 3354.6, 1450.24],
  ["TopMetal2", 9.24, 1490.24], ["TopMetal2", 3354.6, 1490.24],
  ["TopMetal2", 9.24, 1530.24], ["TopMetal2", 3354.6, 1530.24],
  ["TopMetal2", 9.24, 1570.24], ["TopMetal2", 3354.6, 1570.24],
  ["TopMetal2", 9.24, 1610.24], ["TopMetal2", 3354.6, 1610.24],
  ["TopMetal2", 9.24, 1650.24], ["TopMetal2", 3354.6, 1650.24],
  ["TopMetal2", 9.24, 1690.24], ["TopMetal2", 3354.6, 1690.24],
  ["TopMetal2", 9.24, 1730.24], ["TopMetal2", 3354.6, 1730.24],
  ["TopMetal2", 9.24, 1770.24], ["TopMetal2", 3354.6, 1770.24],
  ["TopMetal2", 9.24, 1810.24], ["TopMetal2", 3354.6, 1810.24],
  ["TopMetal2", 9.24, 1850.24], ["TopMetal2", 3354.6, 1850.24],
  ["TopMetal2", 9.24, 1890.24], ["TopMetal2", 3354.6, 1890.24],
  ["TopMetal2", 9.24, 1930.24], ["TopMetal2", 3354.6, 1930.24],
  ["TopMetal2", 9.24, 1970.24], ["TopMetal2", 3354.6, 1970.24],
  ["TopMetal2", 9.24, 2010.24], ["TopMetal2", 3354.6, 2010.24],
  ["TopMetal2", 9.24, 2050.24], ["TopMetal2", 3354.6, 2050.24],
  ["TopMetal2", 9.24, 2090.24], ["TopMetal2", 3354.6, 2090.24],
  ["TopMetal2", 9.24, 2130.24], ["TopMetal2", 3354.6, 2130.24],
  ["TopMetal2", 9.24, 2170.24], ["TopMetal2", 3354.6, 2170.24],
  ["TopMetal2", 9.24, 2210.24], ["TopMetal2", 3354.6, 2210.24],
  ["TopMetal2", 9.24, 2250.24], ["TopMetal2", 3354.6, 2250.24],
  ["TopMetal2", 9.24, 2290.24], ["TopMetal2", 3354.6, 2290.24],
  ["TopMetal2", 9.24, 2330.24], ["TopMetal2", 3354.6, 2330.24],
  ["TopMetal2", 9.24, 2370.24], ["TopMetal2", 3354.6, 2370.24],
  ["TopMetal2", 9.24, 2410.24], ["TopMetal2", 3354.6, 2410.24],
  ["TopMetal2", 9.24, 2450.24], ["TopMetal2", 3354.6, 2450.24],
  ["TopMetal2", 9.24, 2490.24], ["TopMetal2", 3354.6, 2490.24],
  ["TopMetal2", 9.24, 2530.24], ["TopMetal2", 3354.6, 2530.24],
  ["TopMetal2", 9.24, 2570.24], ["TopMetal2", 3354.6, 2570.24],
  ["TopMetal2", 9.24, 2610.24], ["TopMetal2", 3354.6, 2610.24],
  ["TopMetal2", 9.24, 2650.24], ["TopMetal2", 3354.6, 2650.24],
  ["TopMetal2", 9.24, 2690.24], ["TopMetal2", 3354.6, 2690.24],
  ["TopMetal2", 9.24, 2730.24], ["TopMetal2", 3354.6, 2730.24],
  ["TopMetal2", 24.24, 2776.74], ["TopMetal2", 3339.6, 2776.74],
]

# figures of the integration notes, generated from this database
[[rebuilt]]
committed = "views/sct_top_eco_figures.rst"
built = "build/handoff/sct_top_eco/sct_top_eco_figures.rst"
