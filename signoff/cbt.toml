include = "signoff/cbt.limits.toml"
design = "design.json"

# Every run sets PDK_ROOT to the run-time kit copy made by scripts/setup_kit.sh,
# which has no 2048x64 view.
[files]
synth = "build/flow/results/ihp-sg13g2/cbt/base/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/cbt/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/cbt/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/cbt.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cbt.sdc"]

# The kit's own Liberty: the flow platform's copy gives A_DOUT a capacitance limit of 6.4e-14 pF.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches eight chains after synthesis"

[[fault]]
patch = "tests/faults/extra_read_stage.patch"
fails = "bench"
