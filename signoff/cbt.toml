include = ["signoff/cbt.limits.toml", "signoff/cbt.power.toml"]
design = "design.json"
# The deck and the extraction take tens of minutes on a 3.5 mm2 strip of 52,000 cells.
patience = 4

# eco3 is the last of the Makefile's ECO_ROUNDS and the database that make handoff streams. -D variant=base
# -D stage=5_route reads the flow's own routed database.
[vars]
variant = "eco3"
stage = "6_final"

# Every run sets PDK_ROOT to the run-time kit copy made by scripts/setup_kit.sh,
# which has no 2048x64 view.
[files]
synth = "build/flow/results/ihp-sg13g2/cbt/base/1_2_yosys.v"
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

# The 4- and 12-lane blocks, each checked against its own search length and ping period
[[extra_bench]]
top = "cbt_tb"
files = ["tb/cbt_tb.sv"]
defines = ["CBT_LANES=4"]
plusargs = ["+test=workload"]

# The 12-lane last pass also forms lags +32 and +33, and the lag_window case puts every beam's largest
# correlation there. Sign-off's mutant check elaborates the design once at the default of 8 lanes, so the
# mutants still run against 8 lanes here and only coverage sees the 12-lane block.
[[extra_bench]]
top = "cbt_tb"
files = ["tb/cbt_tb.sv"]
defines = ["CBT_LANES=12"]
plusargs = ["+test=workload", "+test=lag_window"]

# The status_poll samples are written at build time and are over 1 MB, which a fault's copy of a project
# over 3 GB leaves out, so each fault's copy writes its own. The clean copy that the bench faults are judged
# against runs no build command, so busy_gap, whose catch is the status_poll case, names the samples under needs.
[[fault]]
patch = "tests/faults/extra_read_stage.patch"
build = "make cases"
fails = "bench"

# Release 1.0's status logic: the STATUS poll must fail at a handoff.
[[fault]]
name = "busy_gap"
patch = "tests/faults/busy_gap.patch"
build = "make cases"
needs = ["build/cases/status_poll/samples.hex"]
fails = "bench"

[[allow]]
what = "unread_input"
names = ["reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field is wider than 27 bits, so the top five write-data bits are ignored"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level", "u_regs.ack_level"]
reason = "request and acknowledge levels of the four-phase handshake, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.bundle_addr", "u_reg_port.bundle_we", "u_reg_port.bundle_wdata"]
reason = "the request bundle is held from before the request level rises until the acknowledge returns, and the core reads it only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_hold"]
to = ["u_reg_port.reg_rdata"]
reason = "the read data has no reset and loads only on an access, so it is held from before the acknowledge level rises until the next access, also through a reset of the core side that comes before the port's, and the port loads it only on the synchronised acknowledge"

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["reg_rst_n"]
to = ["u_handshake_reset.stage1", "u_port_reset.stage1"]
stages = 2
modes = ["func"]
reason = "reg_rst_n is synchronised on assertion and release once in each domain by three flops without reset, so each side of the handshake, which drives the write enables, clock gates and bundle load of registers that reg_rst_n does not reset, changes only at its own clock's edges"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
stages = 2
modes = ["func"]
reason = "rst_n is synchronised on assertion and release by two flops without reset; the second gives the early reset that stops register access, and a third flop delays it by one cycle for the core reset"

# The deck's extra rule sets run on one core each. On round 1's GDS (3.5 mm2, 52,000 cells) the front-end set
# and the latch-up set were still running after two hours, as at every earlier attempt, so the full run leaves
# them out, as a release of over 10,000 cells does; they run on their own (runs/route.rst).
[decks]
extra_rules = false

# Release 2.0 is placed and routed afresh inside release 1.1's die, rows and pins.
[frozen]
start = "signoff/cbt_1_1_frame.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 keeps release 1.1's ports, pins, pin order and outline"
