# Release 2.0's final netlist against release 1.1's RTL (make release-1-1-proof)
# The RTL is the fold commit's rtl/, taken out of git into build/release_1_1, and synthesised in the variant
# release_1_1 for equiv. Clock gates are proved as enables, so only a register whose value differs fails.
include = ["signoff/cbt.limits.toml"]
name = "cbt-1-1-proof"
design = "signoff/cbt_1_1_design.json"
patience = 4

# eco3, the last of the Makefile's ECO_ROUNDS
[vars]
variant = "eco3"
stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/cbt/release_1_1/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/cbt/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/cbt/$variant/6_final.gds"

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
