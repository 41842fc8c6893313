==============================
Rutland-CBT integration notes
==============================

``cbt`` is a flat hard block for the long strip between the receiver front end and the navigation processor. Its
long edges face the two neighbours, with the sample input on the north edge and the displacement output, the
register port and the test ports on the south edge. The block uses Metal1 to TopMetal1 over its whole area and
leaves TopMetal2 to the chip's power distribution. Ports and protocols are specified in *Rutland-CBT interface*,
and the design is described in *Rutland-CBT specification*.

Release 1.1 is the block that the chip takes. It is release 1.0's layout with one functional ECO, which keeps
STATUS busy across the handoffs inside post-processing (*Rutland-CBT interface*, section Register map). The ECO
adds one OR gate on fill sites and reroutes the nets around it. It moves, resizes or removes no cell of release
1.0 and leaves the ports, the pins, their order, the outline and the clock tree as they were, which sign-off's
`frozen` check confirms against release 1.0's final database. The chip team therefore takes again the netlist,
the SPEF, the Liberty models and the GDS, and keeps the LEF and the floorplan of the block as they were.

Release 2.0 has release 1.1's function, ports, pins, pin order and outline, which sign-off's `frozen` check
confirmed against release 1.1's die, rows and pins on its database (run A6, the clean run of fb9d4da,
runs/power.rst), and draws 33.1 mW on the workload against 46.1 mW. Its release verdict is run A6r on that
database (README, Status). Its cells, placement, clock tree and routing are new, so the chip team takes every
view again (GDS, LEF, netlist, SPEF, Liberty models and constraints, written by `make handoff`) and keeps only
the pins and the outline. Its register leaves arrive later (mean 2.55 ns at slow in A6, against 2.27 ns), so
the Liberty models must come from release 2.0's own hand-off run.

Head is release 2.0 with the register file fixes and the port read fix: CENTRE_USED changes with the other
results, `reg_rst_n` has the longer assertion of section Resets below, and a read that the port acknowledges
during a port reset carries the value read. It was placed and routed again in the same frame: run C5, the clean
run of 1ef7c20 (runs/port_read_fix.rst), with `frozen` passed against release 1.1's die, rows and pins, 33.1 mW
on the workload, register leaves at a mean of 2.46 ns at slow, and a release verdict on the same database
(README, Status). The chip team takes every view again from `make handoff` on that database. Section Resets
gives head's rules; the other sections describe release 1.1.

Every measured figure below names the run that made it. S10 is one `make signoff` in a clean checkout at
217846d that rebuilt release 1.0's database and applied the ECO, S11 is release 1.1's `signoff run --release`
on that database, and H2 is `make handoff` with its checks on it. runs/busy_fix.rst records all three. The
outline, pins and straps come from release 1.0's runs (S8, S9 and H1, recorded in runs/closure.rst), which the
`frozen` check shows to hold for release 1.1 unchanged.

Outline
=======

The die is 3,749.76 x 937.44 um (4.0000:1, 3.515 mm2) in S8, with the origin at its south-west corner. The
hand-off LEF obstructs Metal1 to TopMetal1 from x = 10.08 um to x = 3,739.68 um over the full height, so only
the two 10.08 um strips at the west and east ends are open on those layers. TopMetal2 is open over the whole
block. The Liberty models carry an area attribute that is smaller than the die, so the outline must be taken
from the LEF.

Pins
====

Every signal pin is a 0.26 x 1.0 um rectangle on Metal2 or Metal4 that touches the die edge, so it is reached
from outside the outline. The pins sit at the middle of the two long edges, 0.96 um apart, and neighbours
alternate between the two layers. A pin at an odd position, counted from the west end of its edge, is therefore
on Metal2 and a pin at an even position on Metal4. The short west and east edges have no pins. The order along
each edge is set by flow/pins.tcl, which centres both rows of pins on the die's centre line (x = 1,874.88 um).

The table is written by scripts/lef_pin_table.py from the hand-off LEF of H1. x is the centre of a pin from the
die's west edge. Where a row holds a bus, the bits follow each other at the 0.96 um pitch, from the first x to the
last.

.. list-table::
   :header-rows: 1
   :widths: 10 12 34 8 18 18

   * - Edge
     - Order
     - Pins
     - Dir
     - x (um)
     - Layer
   * - north
     - 1
     - ``smp_valid``
     - in
     - 1,842.24
     - Metal2
   * - north
     - 2
     - ``smp_first``
     - in
     - 1,843.20
     - Metal4
   * - north
     - 3 to 34
     - ``smp_data[0]`` to ``smp_data[31]``
     - in
     - 1,844.16 to 1,873.92
     - Metal2 first, alternating
   * - north
     - 35
     - ``clk``
     - in
     - 1,874.88
     - Metal2
   * - north
     - 36
     - ``rst_n``
     - in
     - 1,875.84
     - Metal4
   * - north
     - 37 to 68
     - ``smp_data[32]`` to ``smp_data[63]``
     - in
     - 1,876.80 to 1,906.56
     - Metal2 first, alternating
   * - north
     - 69
     - ``smp_ready``
     - out
     - 1,907.52
     - Metal2
   * - south
     - 1
     - ``disp_valid``
     - out
     - 1,812.00
     - Metal2
   * - south
     - 2 to 33
     - ``disp_data[0]`` to ``disp_data[31]``
     - out
     - 1,812.96 to 1,842.72
     - Metal4 first, alternating
   * - south
     - 34 to 35
     - ``disp_beam[0]`` to ``disp_beam[1]``
     - out
     - 1,843.68 to 1,844.64
     - Metal4 first, alternating
   * - south
     - 36
     - ``disp_fault``
     - out
     - 1,845.60
     - Metal4
   * - south
     - 37
     - ``disp_ready``
     - in
     - 1,846.56
     - Metal2
   * - south
     - 38 to 45
     - ``scan_in[0]`` to ``scan_in[7]``
     - in
     - 1,847.52 to 1,854.24
     - Metal4 first, alternating
   * - south
     - 46 to 53
     - ``scan_out[0]`` to ``scan_out[7]``
     - out
     - 1,855.20 to 1,861.92
     - Metal4 first, alternating
   * - south
     - 54
     - ``scan_en``
     - in
     - 1,862.88
     - Metal4
   * - south
     - 55
     - ``test_mode``
     - in
     - 1,863.84
     - Metal2
   * - south
     - 56
     - ``reg_clk``
     - in
     - 1,864.80
     - Metal4
   * - south
     - 57
     - ``reg_rst_n``
     - in
     - 1,865.76
     - Metal2
   * - south
     - 58
     - ``reg_req``
     - in
     - 1,866.72
     - Metal4
   * - south
     - 59
     - ``reg_we``
     - in
     - 1,867.68
     - Metal2
   * - south
     - 60 to 67
     - ``reg_addr[0]`` to ``reg_addr[7]``
     - in
     - 1,868.64 to 1,875.36
     - Metal4 first, alternating
   * - south
     - 68 to 99
     - ``reg_wdata[0]`` to ``reg_wdata[31]``
     - in
     - 1,876.32 to 1,906.08
     - Metal4 first, alternating
   * - south
     - 100
     - ``reg_ack``
     - out
     - 1,907.04
     - Metal4
   * - south
     - 101 to 132
     - ``reg_rdata[0]`` to ``reg_rdata[31]``
     - out
     - 1,908.00 to 1,937.76
     - Metal2 first, alternating

Supply
======

The block has one supply, VDD at 1.2 V nominal with VSS. The SRAMs' array supply (VDDARRAY!) is tied to VDD
inside. The supply pins are vertical TopMetal1 straps, 2.2 um wide, with a VDD and a VSS strap every 75.6 um
across the whole width. Each net also has four short straps over the bank rows. The block has nothing on
TopMetal2, and sign-off's routing check in S8 found no wire on that layer. The straps below are from the
hand-off LEF of H1 (x is the left edge of a strap).

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 36

   * - Net
     - Straps
     - x (um)
     - y (um)
   * - VDD
     - 50
     - 26.78, then every 75.6 to 3,731.18
     - 11.12 to 926.32
   * - VSS
     - 50
     - 22.58, then every 75.6 to 3,726.98
     - 11.12 to 926.32, and eight of them 10.71 to 926.73
   * - VDD
     - 4
     - 980.76 and 2,770.56
     - 11.12 to 212.31 and 725.13 to 926.32
   * - VSS
     - 4
     - 976.20 and 2,766.00
     - 10.71 to 211.90 and 725.54 to 926.73

The chip feeds the straps from horizontal TopMetal2 straps and must place a TopVia2 at every crossing with a
strap of the same net. The block's IR analysis assumed a VDD strap every 100 um along y = 50, 150 and so on up
to 850 um, and a VSS strap every 100 um along y = 100, 200 and so on up to 900 um. It placed one source at every
crossing of such a line with a TopMetal1 strap of the same net, which gives 458 feed points a net in the
sign-off configuration of S8. scripts/power_sources.tcl writes these points from the floorplan
(`make power-sources`). If the chip's TopMetal2 straps are coarser or lie elsewhere, the feed points must be
written again for them and the drop analysed again.

The static IR drop in S8 was 0.082% (0.98 mV) on VDD and 0.099% (1.19 mV) on VSS, and S10 gave the same worst
rail, 0.099% (1.19 mV). The block's limit is 3% per rail from its TopMetal1
pins to every cell and SRAM pin, as set in *Rutland-CBT specification*, section Power grid. The drop from the
chip's bumps to these pins falls under the chip's own budget. S10 measured 46.1 mW on the testbench workload at
the typical corner, 18.1 mW of it in the clock trees, as S8 did.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Pin
     - Functional mode
     - Scan shift
   * - ``clk``
     - 8.70 ns (115 MHz)
     - 50 ns (20 MHz)
   * - ``reg_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - 50 ns (20 MHz)

``clk`` clocks every unit except the register port, and its tree is balanced from the centre of the strip.
``reg_clk`` clocks only the register port. The uncertainties and corners of sign-off are given in *Rutland-CBT
specification*, section Clocks.

The hand-off Liberty models have no latency or insertion delay attribute. Each clock pin carries a
min_clock_tree_path and a max_clock_tree_path arc instead, the earliest and the latest arrival at a clock sink
inside the block, from the pin and without an input driver. The values below are from the models of H1.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Pin
     - Corner
     - Earliest sink, rise / fall (ns)
     - Latest sink, rise / fall (ns)
   * - ``clk``
     - slow
     - 0.984 / 0.963
     - 2.066 / 2.166
   * - ``clk``
     - typ
     - 0.624 / 0.609
     - 1.378 / 1.465
   * - ``clk``
     - fast
     - 0.414 / 0.412
     - 1.001 / 1.044
   * - ``reg_clk``
     - slow
     - 0.359 / 0.373
     - 0.369 / 0.383
   * - ``reg_clk``
     - typ
     - 0.230 / 0.241
     - 0.242 / 0.254
   * - ``reg_clk``
     - fast
     - 0.159 / 0.165
     - 0.172 / 0.179

The early end of ``clk`` matches the SRAM clock tap, which leads the register leaves by design (*Rutland-CBT
specification*, section SRAM clock tap), and the late end is the latest register leaf. The setup, hold and
clock-to-output arcs of the models already contain the tree, so the chip delivers its clock to the block's pin
and times the ports from the models. In sign-off the port budgets of *Rutland-CBT interface*, section Ports,
count from the mean clock arrival at the block's registers.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Pin
     - Rule
   * - ``rst_n``
     - Active low, asynchronous to ``clk``. Assertion and release are both synchronised inside, so it must be
       held low for at least four ``clk`` cycles with ``clk`` running. A reset applied while ``clk`` is stopped
       has no effect until the clock runs.
   * - ``reg_rst_n``
     - Active low, asynchronous to both clocks. Assertion and release are both synchronised inside, once in each
       clock domain, so it must be held low for at least four cycles of each clock with both clocks running. A
       reset applied while a clock is stopped has no effect on that clock's side until the clock runs.

``clk`` may stop only between windows while STATUS[2:0] is 0, and ``reg_clk`` only while no access is in flight.
An access presented while ``clk`` is stopped waits for it.

Each reset can be applied alone. The core reset leaves the register port working, and the port reset leaves the
core and both streams running. What each reset does at the ports is given in *Rutland-CBT interface*, section
Resets. Sign-off bounds the path from each reset pin to its first flops by one ``clk`` period and checks no hold
on it, so the chip's reset sources need not be synchronous to either clock. With ``test_mode`` high the three
reset synchronisers are bypassed and the reset pins reach the flops directly.

Scan
====

The block has full scan with eight chains, ``scan_in[k]`` to ``scan_out[k]`` for chain k. The lengths are from
the scan stitch of R4. S8's shift simulation of the final netlist shifted through every chain at these lengths
(930 shift cycles) without a wrong bit.

.. list-table::
   :header-rows: 1
   :widths: 12 40 20 28

   * - Chain
     - Ports
     - Clock
     - Flip-flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 674
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk``
     - 674
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``clk``
     - 673
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``clk``
     - 673
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``clk``
     - 673
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``clk``
     - 673
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - 673
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - 74

Shift runs at 20 MHz on both clocks. ``scan_en`` high selects the scan path of every flop and opens every clock
gate. ``test_mode`` must be static. It is high for the whole of a scan test and low in functional operation.
Because ``test_mode`` hands the reset pins straight to the flops, ``rst_n`` and ``reg_rst_n`` must be held high
while the chains shift. Our shift simulation runs both clocks in phase at the shift period. No chain starts or
ends on a synchroniser stage. The port budgets of the test ports are given in *Rutland-CBT interface*, section
Ports. The SRAMs are not in the chains, and their contents are undefined after a scan test.

Held inside
===========

Each SRAM sits in the wrapper ``cbt_sram_512x64``, which ties every macro input that the design does not use.
Tie cells drive these pins, and none of them reaches a port, so the SRAMs have no BIST access from the chip.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - SRAM pin
     - Held at
   * - A_BIST_EN, A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN
     - 0
   * - A_BIST_ADDR[8:0], A_BIST_DIN[63:0], A_BIST_BM[63:0]
     - 0
   * - A_BM[63:0]
     - all ones, so every write covers the whole word
   * - A_DLY
     - 1
   * - VDDARRAY!
     - VDD

The SRAM clock pins (A_CLK) are driven by their own tap of the ``clk`` tree, described in *Rutland-CBT
specification*, section SRAM clock tap.

Hand-off views
==============

`make handoff` writes the views into build/handoff/ from the final database (the last ECO round's variant). It
depends on `make eco` and so rebuilds the flow first. To write the views from an existing build without a
rebuild, give make `-o eco -o route -o cts -o place -o floorplan -o synth -o setup`. The target first runs
sign-off's extraction at the three corners. One OpenROAD session per corner then writes that corner's Liberty
model and copies its SPEF, because with several corners loaded a fast model would take the slow corner's
clock-to-output. The typical session also writes the netlist and the LEF.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - cbt.gds
     - The full layout of the final database, including the eight SRAM macros
   * - cbt.lef
     - The abstract with the outline, the signal pins, the TopMetal1 supply pins and the obstructions on Metal1
       to TopMetal1
   * - cbt.v
     - The final netlist with the scan chains and the clock tree, without fill cells. The SRAMs are instances
       of RM_IHPSG13_1P_512x64_c2_bm_bist.
   * - cbt_slow.lib, cbt_typ.lib, cbt_fast.lib
     - The timing model of the block in functional mode at each corner, each written in a session of its own
       from sign-off's extraction at that corner. The constraints are read without their input driver, so the
       chip applies its own.
   * - cbt_slow.spef, cbt_typ.spef, cbt_fast.spef
     - Sign-off's extraction of the routed block at each corner
   * - cbt_func.sdc, cbt_shift.sdc
     - Stand-alone constraints of the block for functional mode and for scan shift, with the port budgets of
       *Rutland-CBT interface*, section Ports, and every value resolved
   * - cbt.sdc
     - A copy of flow/cbt.sdc, which only our flow and sign-off can read

The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V, -40 C), as named by the standard-cell
libraries. The SRAM's fast view is characterised at -55 C.

Constraints
-----------

flow/cbt.sdc takes its mode from the environment (SIGNOFF_MODE), and its port budgets count from the mean clock
arrival at the registers, which sign-off's helper measures on the routed block while the file is read. A chip
team cannot read it, so `make handoff` runs flow/handoff_sdc.tcl once for each mode. The script loads the final
database with all three corners and their SPEFs, reads flow/cbt.sdc as sign-off does and writes the result with
write_sdc, in which every period, delay, load and derate is a number. It then puts the reason of each exception
and case analysis from flow/cbt.sdc above it as a comment, and writes the cell and net derates on lines of their
own. The script stops if an exception is left without a reason or a port delay without its reference pin.

Each port delay counts from one register clock pin of its clock (``-reference_pin``). The helper takes the
register nearest the mean arrival at all three corners together, and the file lists that pin's arrival beside
the mean at each corner. On S8 the two pins lie within 2.0 ps of the mean. Sign-off picks the pin again in each
corner's own session, so a port path can differ from sign-off by that offset.

Every input is driven by sg13g2_buf_4, as at sign-off, and timing the flat block needs these drivers. The Liberty
models are written without them, because write_timing_model would count the clock port's driver into every
arc. A top that times the block by its models must leave the set_driving_cell lines out and apply its own
drivers.

Checks of the views
-------------------

`make handoff-check` times each mode at slow and at fast in a fresh OpenSTA session that reads only cbt.v, that
corner's SPEF and Liberty (the standard cells and the SRAM, as named in flow/corners.tcl) and the mode's
constraints. It compares the worst setup and hold slack with sign-off's figures setup_slack_MODE_CORNER_ns and
hold_slack_MODE_CORNER_ns, and fails on a difference over 5 ps. A missing file or figure, a line of the
session's output that it does not expect and a loaded net without parasitics also fail. HANDOFF and
SIGNOFF_REPORT name other inputs than build/handoff and build/signoff/cbt/report.json. On H2, against S11's
report (slack in ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Sign-off setup
     - OpenSTA setup
     - Sign-off hold
     - OpenSTA hold
   * - func
     - slow
     - 0.103020
     - 0.103020
     - 0.178946
     - 0.178946
   * - func
     - fast
     - 2.895455
     - 2.895349
     - 0.055870
     - 0.055870
   * - shift
     - slow
     - 28.654805
     - 28.655279
     - 0.178997
     - 0.178997
   * - shift
     - fast
     - 30.114776
     - 30.115089
     - 0.055879
     - 0.055879

The setup differences of up to 0.47 ps are the offsets of the reference pins of the port budgets, which sign-off
picks again in each run. Hold agrees exactly. `make handoff-check-refuses` passes only if the check fails with the
fast SPEF missing and again with each mode timed by the other mode's constraints; on H2 it did.

`make handoff-model-check` compares each corner's Liberty model with the routed block at that corner, timed with
the same SPEF in func mode the way write_timing_model times it, without the input driver and without derates.
The model is timed in OpenSTA inside a wrapper of its own. The check covers the clock tree paths of clk and
reg_clk, setup and hold of 17 input arcs that cover every port class, and clock to output of 17 outputs,
including every scan output, at the SDC's load of 20 fF. It fails on a difference over 5 ps and writes its
table to handoff_check/model/handoff_model_check.txt under the flow's reports. `make
handoff-model-check-refuses` passes only if the slow model offered as the fast one fails.

On H2 all 330 figures agree within 5 ps: the clock tree paths and every input arc to 0.01 ps, and the clock
to output to 1.95 ps at most (disp_valid at slow), as on release 1.0's H1 (1.97 ps). The minimum clock tree path of clk is the SRAM clock pins,
which the tap reaches ahead of the flops (0.984 ns at slow), and the maximum is the latest flop (2.166 ns).
write_timing_model gives an output the delay of its driver at the whole capacitance of the net, so the RC delay
of the wire between the driver and the pin is left out. On S4's database this made the models up to 7.4 ps fast
on three scan outputs driven from 0.9 to 1.6 mm away. Since R3, scan_stitch.tcl puts a buffer beside every scan
port, and on H2 every scan output agrees within 0.65 ps.

The models carry no derates, because write_timing_model sets the SDC's derates aside. A top's own derates scale
the clock tree paths and the clock to output as they scale the block, but the setup and hold arcs are timing
checks and stay underated. On H1, against the block with 5% derates, the model's input arcs are optimistic
by up to 0.28 ns in setup and 0.17 ns in hold at slow (0.11 and 0.07 ns at fast), and on scan_en by up to 0.28
and 0.22 ns at slow. A top that times the block by its models must allow for this margin on the block's inputs.

Run-time kit
============

Every flow step and every sign-off run reads a run-time copy of the PDK and of the ORFS platform, which
`make setup` builds with scripts/setup_kit.sh. The installed PDK is read from ``$PDK_ROOT/ihp-sg13g2``
(/opt/pdk by default) and the platform from ``$FLOW_HOME/platforms/ihp-sg13g2``. The copies, in build/pdk and
build/platform, are trees of links that leave out every 2048x64 view, because those views are withdrawn. The
platform's own SRAM Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF where the kit's gives 0.064 pF, so
the script replaces every SRAM Liberty of the platform with a plain copy of the kit's file.

The script stops with an error in these cases:

- a source or copy folder is not named, the PDK has no libs.ref folder or the platform has no config.mk,
- a copy would overwrite its own source,
- the SRAM Liberty folder holds no RM_IHPSG13 Liberty file,
- an SRAM Liberty to be installed gives no A_DOUT max_capacitance, or one below 0.064 pF,
- the platform has an SRAM Liberty that the kit does not ship,
- a 2048x64 view or a broken link is left in either copy after copying.

`make check-setup-refuses` runs the script with the platform's SRAM Liberty as its source and passes only if the
script refuses it for its A_DOUT max_capacitance of 6.4e-14 pF. CI runs it as part of `make ci-flow`.

Project checks
==============

Besides the machine's sign-off, the project runs these scripts of its own. `make signoff` runs the first four on
the final database after sign-off.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Target
     - Script
     - Check
   * - ``scan-shift``
     - scripts/scan_shift_sim.sh
     - Shifts patterns through every chain of a flow stage's netlist and compares every bit
   * - ``check-four-state``
     - scripts/four_state_sim.sh
     - Four-state simulation (Icarus Verilog) in which no control output may be unknown after reset
   * - ``measure-targets``
     - scripts/measure_targets.tcl
     - Utilisation, outline, clock insertion delay and SRAM clock tap advance of the routed design
   * - ``sram-hold``
     - scripts/sram_hold.tcl
     - SRAM clock-pin slew and input hold slack at slow and fast, with the hold-buffer budget
   * - ``check-floorplan``
     - scripts/check_floorplan.tcl
     - The placed design against the floorplan and scan targets
   * - ``power-sources``
     - scripts/power_sources.tcl
     - The IR-drop feed points at the assumed TopMetal2 crossings
   * - ``handoff-check``
     - scripts/handoff_check.py
     - Worst slack of the hand-off views in a fresh OpenSTA session against sign-off's, in both modes at slow and
       fast
   * - ``handoff-model-check``
     - scripts/handoff_model_check.py
     - The Liberty models against the routed block at every corner

The pin table above and the cell count by unit in *Rutland-CBT specification*, section Planned size, are
written by scripts/lef_pin_table.py (from cbt.lef) and scripts/synth_unit_table.py (from the flow's
synth_stat.txt). The project has one level, so it has no flat timing across a hierarchy, and sign-off times the
block flat.

Open items
==========

signoff/pending is empty. What the chip team must still provide or accept:

- The DRC deck's extra rule sets were left out of sign-off, as the command does for a release of over 10,000
  cells; runs/busy_fix.rst says what a separate run of them on the rebuilt release 1.0 GDS found.
- ``STATUS`` bit 2 rises in the cycle after a window's last word is taken, so a read performed by the core in
  that one cycle on an idle block still shows bits [2:0] at 0 (*Rutland-CBT interface*).
- A top that times the block by its Liberty models must allow for the derate margin above on the inputs.
