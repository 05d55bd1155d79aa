include = "signoff/sct_top.limits.toml"
name = "sct_top_rev2"
design = "designs/sct_top_rev2.json"

# The flow platform's SRAM views give the output pins' capacitance limit in farads where the file's unit is pF.
# The kit's own copies differ only there, so they are named.
[vars]
sram_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
update = "build/kit_update"

[files]
synth = "build/sct_top_rev2/synth/sct_top.v"
def = "build/sct_top_rev2/results/6_final.def"
gds = "build/sct_top_rev2/results/6_final.gds"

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

# revision 2 is made from the layout after the kit update in the metal
# layers alone; its logic differs by the change
[frozen]
start = "build/sct_top_eco/results/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "revision 2 adds FREEZE and the new ID by rewiring spare cells, so every cell, fill cell and place, the outline, the ports and the pins stay as after the kit update, while the logic changes"

# a metal-only change adds, removes, resizes and moves no cell, and reroutes
# no more nets than its patch touches
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 70

[[mode]]
name = "func"
sdc = ["constraints/sct_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sct_top.shift.sdc"]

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
reason = "scan_en is low throughout functional operation and changes only while the tester holds the clocks; it is timed on the core clock and bounded into the link and fabric domains like a crossing"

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

# joint-detector pin order and black box, rebuilt from revision 2, which keeps every pin in place
[[rebuilt]]
committed = "views/sct_top_jd_pins.txt"
built = "build/handoff/sct_top_rev2/sct_top_jd_pins.txt"

[[rebuilt]]
committed = "views/sct_top_bb.v"
built = "build/handoff/sct_top_rev2/sct_top_bb.v"
