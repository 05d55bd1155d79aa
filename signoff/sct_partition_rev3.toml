include = "signoff/sct_partition.limits.toml"
name = "sct_partition_rev3"
design = "designs/sct_partition_rev3.json"

# The flow platform's SRAM views give the output pins' capacitance limit in farads where the file's unit is pF.
# The kit's own copies differ only there, so they are named.
[vars]
sram_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
update = "build/kit_update"

[files]
synth = "build/sct_partition_rev3/synth/sct_partition.v"
def = "build/sct_partition_rev3/results/6_final.def"
gds = "build/sct_partition_rev3/results/6_final.gds"

# the updated kit's extraction rules, Metal1 to Metal5 capacitance raised by 10%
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

# revision 3 cuts the workload power by 15% from revision 2's partition
# (23.28 mW after the kit update, release 1.2)
[[goal]]
figure = "power_mw"
max = 19.79

[[mode]]
name = "func"
sdc = ["constraints/sct_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sct_partition.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sct_partition.capture.sdc"]

# mode capture runs the tester's clock, as shift does
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Every port is registered next to its pin on both sides of the boundary. The top's side (clock to output, a short
# wire, a pin buffer and up to 0.7 ns of skew between the levels) takes about 1.5 ns, so each side is given 40% of
# the period, about twice that. In shift the top's own pins take a quarter of the period and its wires reach every
# partition within the rest, so the same share holds there.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# the partition's own memories, and the top's, which its bench builds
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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes the top's synchronised reset, so test_mode has no use inside, and the pin keeps one scan interface for both levels"

# the partition's own bench, which checks every bit of est_data
[[extra_bench]]
top = "sct_partition_tb"
files = ["tb/sct_partition_tb.sv"]
plusargs = ["+test=midamble", "+test=refined"]
