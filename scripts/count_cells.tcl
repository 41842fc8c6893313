# Cell count of the RTL at one lane count: LANES=8 yosys -c scripts/count_cells.tcl
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 8}]
set cells_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
file mkdir build/count

yosys read_liberty -lib $cells_lib
yosys read_liberty -lib $sram_lib
eval yosys read_slang -G LANES=$lanes --top cbt [lsort [glob rtl/*.sv]]
yosys synth -top cbt -flatten
yosys dfflibmap -liberty $cells_lib
yosys abc -liberty $cells_lib
yosys opt_clean
yosys tee -o build/count/cells_$lanes.txt stat -liberty $cells_lib
