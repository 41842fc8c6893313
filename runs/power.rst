Release 2.0 power record
========================

Release 2.0 re-implements the block for lower power with release 1.1's function, pins and outline. The
target is sign-off's ``power_mw`` at most 41.4 mW on the locked workload at typical, in func mode at 8.70 ns,
and ``workload_energy_nj`` at most 90% of release 1.1's, with the ping and latency cycles unchanged. This record
keeps the baseline, the estimate's calibration and each attempt, each with its run and commit.

Baseline
--------

Release 1.1's figures come from sign-off run S10 (release 1.1's clean run at 217846d, 8 threads):
``power_mw`` 46.067, ``workload_energy_nj`` 40,128 over 871,087.5 ns, with 18.107 mW of clock, 12.112 of
registers, 8.886 of combinational logic, 6.963 of SRAMs and 0.014 of leakage. runs/power/signoff_s10.txt is
``make power-table-signoff`` on S10's per-instance table, by unit and class. The specification's Power section
condenses it.

The activity of the same workload (sign-off's annotation and the estimate's simulation agree) gives the
gating efficiency by unit: 52.9% of all register clock edges were gated off, but 0% in the banks, the read mux,
the sequencer and the port, and 12.9% in the lanes. The largest groups clocked in most cycles that load rarely
were the bank output registers (512 flops, under 0.001 Q toggles per edge in the banks not read), the lane
result registers (416 flops, 0.0007), the read-data hold and port registers (32 each), the three counters of
the register file (16 each), the pass base (14) and the tracked centre (12). The full list is at the end of
runs/power/estimate_s10_place.txt.

Estimate and its calibration
----------------------------

``make power-estimate`` (scripts/power_estimate.sh, at 4b82477) writes a stage's netlist, simulates the locked
workload on it in Verilator through tests/power/power_dump.sv, and reads the SAIF into OpenROAD at typical. It
ran twice on S10's final database:

.. list-table:: Calibration on S10's database, mW
   :header-rows: 1

   * - Class
     - Sign-off S10
     - Estimate, placement parasitics
     - Estimate, sign-off's SPEF
   * - Clock tree (cells and clock nets)
     - 18.064
     - 18.240
     - 18.296
   * - Clock gates
     - 0.040
     - 0.040
     - 0.040
   * - Registers (clock pins and data)
     - 12.142
     - 11.974 (8.958 and 3.016)
     - 11.984 (8.960 and 3.024)
   * - Combinational
     - 8.847
     - 9.486
     - 9.338
   * - SRAMs
     - 6.959
     - 6.939
     - 6.939
   * - Leakage
     - 0.014
     - 0.014
     - 0.014
   * - Total
     - 46.067
     - 46.693
     - 46.611

Every class is within 7%, so one factor serves: 46.067 / 46.693 = 0.9866, taken from the placement-parasitics
run because that is how the estimate is used before routing. The simulated workload lasts 871,087.5 ns, as in
sign-off, so the calibrated energy equals sign-off's 40,128 nJ. The estimate leaves out glitches and the few
toggles of the SRAM read data (the timer passes no activity along the SRAM's clock-to-output arc).

Folded design, no power change (F1)
-----------------------------------

F1 is ``make signoff NUM_CORES=4`` in a clean clone of 3c11806, the fold of release 1.1 into the base. At the
clock tree its estimate is 46.066 mW (46.692 raw, runs/power/estimate_fold_cts.txt), the same as release 1.1's
routed database to within 0.01 mW. After both ECO rounds, sign-off's power check gives 46.205 mW on its final
database (runs/power/signoff_f1.txt: clock tree 18.154, registers 12.151, combinational 8.886, SRAMs 6.959), so
the new placement alone moved power by +0.14 mW. F1's sign-off ended ``SIGNOFF FAIL cbt (not signed off): 29
passed; failed: frozen, faults, record``. Slack, electrical, clocks, power, rtl, equiv, DRC, LVS and IR passed.
frozen and faults stopped on the two configuration faults that 7bf418c mends, and record differs from release
1.1's recorded wire length (3.520e6 against 3.418e6 um) and excepted endpoints (10,210 against 10,206).

Attempts
--------

A1 (1c3020e) adds the 19 exact clock gates of the specification's Scan and clock gating section to the folded
RTL, with the stock clock tree. A2 (ba64d3a) adds the smaller clock tree of the Clock tree section and the
faster SRAM tap root. Both ran ``make cts NUM_CORES=4`` in clean clones, and A2 went on through routing.

.. list-table:: After the clock tree, func at slow with placement parasitics (``make report-place-timing PLACE_TIMING_STAGE=4_cts``)
   :header-rows: 1

   * - Run
     - Worst setup slack (ns)
     - Hold buffers added in the tree stage
     - Free leaves, mean and latest (ns)
     - Gated branches against the free mean (ns)
   * - Release 1.1 (S10's flow at 217846d)
     - +0.056
     - 155
     - 2.386, 2.639
     - -0.132 to +0.024
   * - A1
     - +0.049
     - 357
     - 2.722, 3.309
     - -0.170 to +0.170
   * - A2
     - -0.041 (scan_en to the operand gate's SCE, a path that sign-off holds at 0 in func)
     - 300
     - 2.765, 3.346
     - -0.366 to +0.097

The latest free leaves in both attempts are the bank request registers at the strip ends, now 14 free flops
per bank once the output registers sit behind their gate. Their late clock gives the SRAM inputs more hold, not
less.

The estimate could not judge A1 or A2. Verilator 5.046 stops with an internal error
(``V3Localize.cpp:210: AstVarRef not under function``, at the bench's clock process) when it builds either
netlist with tracing on, in SAIF, VCD and FST alike. It builds them without tracing, and with -O0, whose C++
then took over 25 minutes for its precompiled headers alone before it was stopped. Turning tracing off for the
bench's lines or scope did not help, and a small netlist with nested gates and the same clock process built
and ran. The attempts are therefore judged by sign-off's own power check on A2's routed database, and the
savings at the clock tree stand unmeasured.

A2 routed and signed off before the ECO rounds
-----------------------------------------------

A2 went on with ``make route`` and ``make finish`` at 4 threads (no overflow at global route, no DRC after
detailed routing), and ``make signoff-checks FINAL=base`` judged that routed database at f129483, whose flow files
equal ba64d3a's (runs/power/a2_signoff.txt). Sign-off's power check gives 32.997 mW, 28% below release 1.1, so
both power targets are met on this database. By class, against S10 (runs/power/signoff_s10.txt and
signoff_a2.txt):

.. list-table:: Sign-off's power on the workload at typical, mW
   :header-rows: 1

   * - Class
     - Release 1.1 (S10)
     - A2
   * - Clock tree (cells and clock nets)
     - 18.064
     - 8.312
   * - Clock gates
     - 0.040
     - 0.077
   * - Registers
     - 12.142
     - 9.063
   * - Combinational
     - 8.847
     - 8.573
   * - SRAMs
     - 6.959
     - 6.960
   * - Leakage
     - 0.014
     - 0.013
   * - Total
     - 46.067
     - 32.997

By unit, the registers of the banks fell from 3.13 to 1.36 mW, those of the lanes from 5.56 to 4.47 mW and those
of the register file and port from 0.55 to 0.39 mW. The read mux's combinational power rose from 0.36 to 0.62 mW,
where 118 pins carry slews of up to 4.03 ns that the ECO rounds have not yet repaired. The clock tree gave the
largest saving, 9.75 mW.

The verdict was ``SIGNOFF FAIL cbt (not signed off): 26 passed; failed: frozen, slack, clocks, electrical,
faults, record``:

- slack: setup -0.621 ns at slow in func (129 endpoints, a lane's ``enable_q`` to its accumulator), hold
  -0.008 ns at fast (2 endpoints, scan data into an operand register).
- electrical: 118 pins over the slew limit in the read mux and 28 over capacitance on the sequencer's read
  address at slow. These are what ``flow/eco.tcl`` repairs, and A2 had no ECO round.
- clocks: the clock slew at two writer clock pins is 190 ps at typical against 150 ps. It comes from an
  ``sg13g2_buf_4`` leaf driver, so the fix is in the tree step.
- frozen and faults stopped on our configuration: the frame DEF had no component, which sign-off read as an empty
  design, and the busy_gap patch did not call itself a deliberate test bug. 7bf418c fixes both.
- record compares with release 1.1's recorded figures, which release 2.0 changes on purpose.

DRC, LVS, IR drop, equiv, rtl, gatesim, crossings, coverage and mutants passed. The project's scripts passed
(scan shift, four-state, measure-targets) and ``make sram-hold`` reported A_ADDR hold of +0.942 ns at slow and
+0.342 ns at fast with no hold buffers. measure-targets gives an SRAM clock advance of 1.45 to 1.54 ns against the
mean register leaf, above the specification's 1.0 ns: the gates made the register tree deeper (mean leaf 2.56 ns,
against 2.27 in release 1.1) while the faster tap root brought A_CLK forward to 1.02 to 1.11 ns. The trial on
release 1.1's placement had predicted the opposite, because that netlist had none of the new gates. The next run
should take the tap's root and rows back to ``sg13g2_buf_8``.

A2's ECO rounds (``make eco``) started at 06:20 on the routed database. Round 1's repair, judged inside
flow/eco.tcl on sign-off's SPEF of the routed database, found 105 slew, 97 capacitance and 3 fanout violations,
inserted 140 buffers and resized 75 cells, and then reported setup +0.100 ns and hold +0.050 ns before
rerouting 592 nets. Its detailed routing was still in its antenna rounds when the runs were stopped for this
landing, so no sign-off has judged a repaired database.

The proof against release 1.1's RTL (``make release-1-1-proof FINAL=base``, runs/power/a2_proof_1_1.txt) found
exactly the 512 bank output registers (``dout_q``, 64 in each bank) with a different next state, in both ``equiv``
and ``rtl``. That is the designed difference: release 1.1 loaded them in every cycle, release 2.0 only when a
read is pending, and ``rd_data = dout_q & sel_q`` passes them only in the cycle after a load. Every other register
matched, with the clock gates proved as enables. In ``rtl`` 30 multiplier and phase registers rest on random
runs, as in release 1.1.

After 7bf418c, ``signoff run --only frozen,faults`` on the same database passed both
(runs/power/a2_frozen_faults.txt): ports, pins, pin order and outline show 0 changes against the frame DEF, and
both planted faults fail the bench. Its figures count every standard cell as added (51,781 added, 0 removed,
resized or moved), since the frame holds only the die, rows, pins and SRAMs.

A3: clean run of the tree fixes, stopped in its ECO rounds
----------------------------------------------------------

A3 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` in a clean clone of 3fc599d with an empty build folder,
started at 08:52 and meant as release 2.0's landing run. 3fc599d changes two things against A2 (design review
TR4 and TR5): the SRAM tap's root and rows are ``sg13g2_buf_8`` again, behind a delay line of three
``sg13g2_buf_8``, and a register that the tree builder left on a trunk net more than 100 um from its driver gets
its own ``sg13g2_buf_4`` (8 registers, among them ``u_writer/store_q``, A2's clock slew miss). Excerpts are in
runs/power/a3_excerpts.txt.

- Clock tree, placement parasitics: SRAM advance 0.938 ns on the mean register leaf (A2: 1.242 ns), 298 hold
  buffers from the tree step's repair.
- Global route, the flow's own timing: setup -0.016 ns, hold +0.044 ns, no slew or capacitance miss.
- Detailed route: 0 violations, 1 h 15 min at 8 threads.
- ECO round 1, on sign-off's SPEF of the routed database: setup -0.825 ns and hold -0.006 ns before repair;
  136 buffers and 83 resized cells for slew, capacitance and fanout, then 45 buffers and 30 resized cells for
  setup, with a reported setup of +0.099 ns and hold of +0.050 ns before 701 nets were routed again.
- Round 1's routed database, measured by ``make measure-targets`` with the flow's extraction: SRAM advance
  0.990 to 1.111 ns against the mean register leaf (A2: 1.448 to 1.535 ns), mean leaf 2.552 ns. So TR4's
  change brought the advance to the specification's 1.0 ns. Sign-off's hold check of the SRAM inputs has not
  run on A3.
- ECO round 2, on sign-off's SPEF of round 1's database: setup -1.539 ns at ``u_phase/y[2]`` (26 endpoints).
  Round 1's setup repair had strung its 45 new buffers (``u_phase/rebuffer7993`` to ``rebuffer8037``, each an
  ``sg13g2_buf_1`` with one load) in series on that path, about 5 ns of delay, although it reported +0.099 ns.
  Round 2's own repair then stopped on ``GRT-0703`` (no segment of the global route reaches a pin) inside
  repair_timing's buffering, at 11:43, and the run ended there. No sign-off check ran on A3's database.

e8301bb changes flow/eco.tcl: before the repair, every chain of three or more rebuffer cells in series is
removed, and setup repair runs with ``-skip_buffering``, so only sizing, pin swaps and cloning act on setup.
Tried alone on round 1's database, the chain step removed 47 cells. Round 2 was started again at 14:32 on round
1's database with that file (``make eco ECO_START=eco1 ECO_ROUNDS=eco2``, then ``make signoff-checks``): it
stopped at once with the same GRT-0703, now inside ``remove_buffers``, which runs after
``global_route -start_incremental``. So on round 1's database any netlist change under the incremental global
route meets GRT-0703, and the chain step must move ahead of the incremental route, with the merged nets' wires
destroyed; that is not done. The sign-off checks that followed had no round 2 database and were stopped. The
flow's own routed database (base/5_route) has no chain of three or more, so in a clean run the step finds
nothing, and ``-skip_buffering`` keeps round 1 from building one; that too is reasoning, not a run. A3 measured
no power: sign-off's power check did not run on it. runs/routed_a3_eco1.png is round 1's routed database
drawn by ``make layout-png PNG_RESULTS=.../eco1 PNG_STAGE=6_final PNG_NAME=a3_eco1`` at 5d00ab2.

Release 1.1 clean run (R1)
--------------------------

R1 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` in a clean clone of 7386818 whose parent folder's lock
holds only signoff/cbt.limits.toml, because that commit's tb/ is release 1.0's bench and the bench now locked is
release 1.1's. It ran from 02:02 to 06:10 beside the other runs and ended ``SIGNOFF PASS cbt: 31 passed; not
applicable: rebuilt, levels, record``, with ``lock``, ``frozen`` (1 cell added, 47 nets rerouted) and both planted
faults passed. The project's scripts passed: scan shift through 8 chains, the four-state simulation,
measure-targets and the SRAM hold report (runs/release_1_1/r1_signoff.txt). Its final database is byte for byte
S10's (the same MD5), its figures equal S10's (46.067 mW, setup +0.103 ns, hold +0.056 ns), and the frame DEF
written from it equals the committed signoff/cbt_1_1_frame.def. This settles release 1.1's open item of a clean
run at its own commit.

Chain splice, and round 1 judged on A3's routed database
--------------------------------------------------------

74f1d6b moves the chain step ahead of the repair under the incremental global route, and splices each chain out
by hand: the tail's loads move to the head's input net and the chain's cells and nets are deleted, so the
router routes the merged net afresh from covering guides. ``remove_buffers`` was tried first in both places. Run
after the incremental route's start it stopped on GRT-0703; run before it, it left the merged net's guides short
of its far loads (``u_phase/_3060_/A`` uncovered), and with the guides cleared the net stayed unrouted. Setup
repair also skips buffer removal since 74f1d6b, besides buffering.

Two trials of 74f1d6b's flow/eco.tcl ran in scratch folders at 4 threads. Their build folders went with the
machine that ran them, so the figures below are those read from their logs at the time.

- On A3's round 1 database (the one with the 47-cell chain): 1 chain spliced, setup -1.539 ns before the step
  and -0.221 ns after it, then +0.024 ns after repair (7 resized cells, 5 pin swaps, no buffer) and hold
  +0.050 ns. 52 nets were routed again with 0 violations and no antenna miss.
- Preview eco1b, one round on A3's routed database (base/5_route): before repair setup -0.825 ns and hold
  -0.006 ns; repair_design resized 83 cells and added 136 buffers; setup repair resized 30 cells and swapped 8
  pins with no buffer, and reported +0.099 ns; 655 nets were routed again. ``signoff run signoff/cbt.toml --only
  parasitics,slack,electrical,clocks`` on the result (stage 5_route) gave parasitics and electrical PASS (19 of
  19 items), and two misses:

  .. code-block:: text

     slack   setup -0.204 ns, func at slow, g_slot[1].g_beam[0].u_lane/enable_q -> acc_q[24], 9 endpoints, TNS -1.007
             hold +0.028 ns
     clocks  clock slew 153.01 ps against 150 at typical, g_slot[1].g_beam[0].u_lane/result_q[11] CLK (2 of 4787 pins)

The setup miss is what the second round, on sign-off's SPEF of the first, is there to repair; the preview had no
second round. The clock slew miss is outside every repair of the round, since repair_design leaves clock nets
alone. 72d66ce adds a clock pin slew step ahead of the repair: the typical corner and its SPEF are loaded, and
the driver of every register clock pin over 135 ps at typical goes up one size (``sg13g2_buf_4`` to
``sg13g2_buf_8`` for the tree's leaves), up to three passes. It was tried only for its commands, on the flow's
stock example through the clock tree with a forced 20 ps limit (8 leaf drivers resized, the slews read again),
not on this design before the clean run A5.

A4: clean run of 74f1d6b's ECO step, cut off
---------------------------------------------

A4 was ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` in a clean clone of c86f9ae, started at 16:14. Its
synthesis netlist and routed database (base/5_route.odb) were byte for byte A3's (the same MD5), so the flow
repeats exactly at 8 threads. Its first ECO round started at 18:04, and the run ended with the machine before any
sign-off check. Its round 1 ran eco1b's script on the same database, which has no clock slew step.

Estimate of the gated netlists
------------------------------

bd6bc2c gives the netlist clock gate model (tb/clock_gate_model.sv) its gated clock as a signal of its own.
Before, Verilator's gate optimisation traced every clock net behind a gate as ``CLK & enable_latched``, and
Verilator 5.046 then placed the trace activity flag of the bench's clock process outside any function, the
V3Localize internal error that kept the estimate from A1 and A2. The model's function is unchanged.

With that model (on c86f9ae), ``make power-estimate`` ran on A3's round 1 final database in 1,064 s: 33.088 mW
calibrated (33.538 raw). By class, raw: clock tree 8.347 mW, clock gates 0.077, registers 8.869, combinational
9.293, SRAMs 6.939, leakage 0.013. Sign-off's figure for A2's routed database, the nearest measured, is
32.997 mW. The same estimate on S10's database still gives 46.067 mW calibrated, so the calibration stands. The
netlist build with Verilator's gate optimisation off (``-fno-gate``) also works, more slowly. Tracing a part of
the design only (``--trace-depth``) still faults, which we have not mended. The estimate was not run at the clock
tree of any release 2.0 attempt.

A5: clean run of the clock slew step
------------------------------------

A5 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` in a clean clone of 72d66ce with an empty build folder,
started at 18:55. Against A4 it adds the ECO clock pin slew step and bd6bc2c's clock gate model.

At the clock tree, on a copy of A5's base/4_cts.odb in a second clone at 72d66ce:

- ``make power-estimate`` gives 32.952 mW calibrated (33.399 raw) and 28,704 nJ on the workload, with the bench
  passing at 19,526 ping and 17,616 result latency cycles (runs/power/estimate_a5_cts.txt). By class, raw: clock
  tree 8.346 mW, clock gates 0.077, register clock pins 5.542, register data 3.347, combinational 9.134, SRAMs
  6.939, leakage 0.013. Against the folded design's 46.066 mW at the same stage (F1) that is 28.5% lower. 70.4%
  of register clock edges are gated off (52.9% in release 1.1).
- ``make report-place-timing PLACE_TIMING_STAGE=4_cts`` gives a worst setup slack of -0.039 ns, on
  ``scan_en`` to ``u_read_mux/u_prev_gate``'s SCE, a path that sign-off holds at 0 in func. The worst GATE pin
  has +1.591 ns (``u_regs/u_config_gate``). Every gated branch arrives within -0.374 to +0.089 ns of the free
  leaves' mean of 2.753 ns (runs/power/a5_cts_gate_slack.txt). In the second clone the target first stopped
  because its reports folder did not exist yet; the Makefile target does not create it.

A5's routed database (base/5_route.odb, 0 violations after detailed routing at 20:34) is byte for byte A3's and
A4's. Its first ECO round then stopped at 20:38, three minutes in:

.. code-block:: text

   worst slack max -0.825
   worst slack min -0.006
   eco: clock slew pass 1, worst 150.1 ps at typical, 3 drivers over 135 ps
   eco: clock driver clkbuf_3_7_0_g_slot[1].g_beam[0].u_lane/result_clk sg13g2_buf_8 -> sg13g2_buf_16 for ...
   eco: clock slew pass 2, worst 130.5 ps at typical, 0 drivers over 135 ps
   eco: 3 clock drivers resized
   [ERROR EST-0104] inconsistent parasitics state

The step found the lane result trees' leaf drivers (``sg13g2_buf_8`` there, not ``sg13g2_buf_4``) and brought
the worst clock pin from 150.1 to 130.5 ps, but the cells it swapped with ``replace_cell``, outside the
resizer, left the parasitics estimate out of step with the netlist, and repair_design refused to start. The
command trial on the stock example had stopped before any repair, so it could not show this. A5's make ended
there with no sign-off check.

79034fd reads the estimate and the extraction again after the clock slew step. On A5's routed database the
first round then ran through repair_design in a scratch session (83 resized cells and 136 buffers, as in eco1b),
and A5 went on from its own routed database at 21:01 with that commit (``make signoff SIGNOFF_ARGS=--record
NUM_CORES=8 -o route -o cts -o place -o floorplan -o synth -o setup``, called A5b below). The routed database
is the one a clean run of 79034fd would build, since no file that the flow reads before the ECO rounds changed,
but A5b is not a clean run.

.. list-table:: A5b's ECO rounds, func at slow, on sign-off's SPEF of the round's start (flow/eco.tcl's own figures)
   :header-rows: 1

   * - Round
     - Setup, hold before (ns)
     - Clock slew step
     - repair_design
     - Setup repair
     - Nets routed again
   * - eco1
     - -0.825, -0.006
     - 3 leaf drivers of lane result trees ``sg13g2_buf_8`` to ``sg13g2_buf_16``, worst pin 150.1 to 130.5 ps
     - 83 resized, 136 buffers
     - 30 resized, 8 pin swaps, reported +0.099; hold +0.050 with 1 buffer
     - 660, two antenna rounds
   * - eco2
     - -0.394, +0.030
     - none over 135 ps (worst 116.8 ps)
     - 15 buffers on 24 nets
     - 6 resized, 4 pin swaps, reported +0.058 (``u_phase/y[25]``); hold +0.050 with 1 buffer
     - 50, one antenna round

Extra DRC rule sets
-------------------

The DRC deck's extra rule sets ran once, on A5b's round 1 GDS (eco1/6_final.gds), with ``signoff run
<scratch copy of signoff/cbt.toml with extra_rules = true> --only drc -j 5 -D variant=eco1`` beside A5b alone,
from 22:07. It was stopped at 22:58, when A5b's third round needed the cores, so it covers round 1's GDS, not the
final one. What finished:

.. list-table::
   :header-rows: 1

   * - Rule set
     - Result
   * - LU.a
     - 0 markers, 1,314 s
   * - LU.d
     - 0 markers, 1,606 s
   * - Metal extra rules (88)
     - 0 markers, 658 s
   * - Front-end extra rules (179)
     - still running after 42 minutes, no result
   * - LU.c, LU.c1
     - still running after 42 minutes, no result
   * - LU.d1
     - not started

Round 2's sign-off (runs/power/a5b_eco2_signoff.txt) ended ``SIGNOFF FAIL cbt (not signed off): 30 passed;
failed: slack; not applicable: rebuilt, levels, record``. Setup missed by 0.126 ns at one endpoint,
``u_phase/y[25]``, where round 2 had reported +0.058 ns; its largest stage is ``u_phase/_2672_``, a
``sg13g2_nand3_1`` driving 69.4 fF in 0.833 ns. Clocks (clock slew 116.7 ps), electrical, hold (+0.034 ns),
frozen, both planted faults, DRC, LVS and IR passed, and so did the project's scripts. 96fed0b adds a third
round. It started from round 2's database at 23:01, read the same -0.126 ns on sign-off's SPEF, resized one
cell, swapped pins on three, reported +0.072 ns and routed 9 nets again.

A5b's third round, signed off
-----------------------------

``make signoff-checks SIGNOFF_ARGS=--record NUM_CORES=8`` at 907fc30 on round 3's database
(runs/power/a5b_signoff.txt) ended ``SIGNOFF FAIL cbt (not signed off): 29 passed; failed: slack, faults; not
applicable: rebuilt, levels, record``:

- slack: setup -0.103 ns at the same endpoint, with ``u_phase/_2672_`` unchanged (69.6 fF, 0.835 ns). The
  round's repair had not resized that cell; its figure of +0.072 ns came from the sizes and pin swaps elsewhere
  on the path, timed with the changed nets' placement estimates. Hold is +0.036 ns at fast.
- faults: ``busy_gap`` gave "no item of bench went from pass to fail", while the fault's bench run failed the
  status_poll case with two idle STATUS reads inside a ping, as in round 2's sign-off, where the check passed.
  ``make release-1-1-proof`` and ``make handoff`` ran in the same build folder at the same time. We have not
  found the cause.

Everything else passed: clocks (clock slew 116.7 ps at typical), electrical (19 of 19), frozen (ports, pins,
pin order and outline unchanged; 52,050 cells added against the frame, 0 removed, resized or moved), power,
equiv, rtl, gatesim, crossings, coverage (97.7% lines, 95.7% branches), mutants (26 of 30, 16 of 20), DRC (0),
LVS, IR drop (0.088%, 1.05 mV) and routing. The project's scripts passed: scan shift through 8 chains,
four-state, measure-targets (SRAM advance 1.000 to 1.097 ns on the mean register leaf) and the SRAM hold report
(A_ADDR +0.497 ns at slow with one hold buffer next to the pins).

.. list-table:: Sign-off's power on the workload at typical, mW (runs/power/signoff_s10.txt and signoff_a5b.txt)
   :header-rows: 1

   * - Class
     - Release 1.1 (S10)
     - F1 (folded, no power change)
     - A2 (routed, no ECO round)
     - A5b (third ECO round)
   * - Clock tree (cells and clock nets)
     - 18.064
     - 18.154
     - 8.312
     - 8.326
   * - Clock gates
     - 0.040
     - not split out
     - 0.077
     - 0.077
   * - Registers
     - 12.142
     - 12.151
     - 9.063
     - 9.059
   * - Combinational
     - 8.847
     - 8.886
     - 8.573
     - 8.672
   * - SRAMs
     - 6.959
     - 6.959
     - 6.960
     - 6.960
   * - Leakage
     - 0.014
     - not split out
     - 0.013
     - 0.013
   * - Total
     - 46.067
     - 46.205
     - 32.997
     - 33.108

A5b draws 33.108 mW, 28.1% below release 1.1 and 28.3% below F1, and 28,840 nJ on the workload (71.9% of
release 1.1's 40,128 nJ), with the ping and latency cycles unchanged. The estimate at A5's clock tree, 32.952 mW,
was within 0.5% of it. Setup and hold at each corner, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup, hold
     - Typical setup, hold
     - Fast setup, hold
   * - func
     - -0.103, +0.153
     - +2.029, +0.084
     - +2.995, +0.036
   * - shift
     - +28.827, +0.153
     - +29.705, +0.084
     - +30.173, +0.036

On the same database, ``make release-1-1-proof`` (runs/power/a5b_proof_1_1.txt) found exactly the 512 bank
output registers with a different next state, as for A2, and ``make handoff`` wrote the views. The hand-off
constraints gave sign-off's worst slack within 3.27 ps in both modes at slow and fast (``make handoff-check``),
and ``make handoff-check-refuses`` refused its two bad inputs. The Liberty models agreed with the block in 330 of
330 figures within 5 ps, worst 3.81 ps (``make handoff-model-check``), and ``make handoff-model-check-refuses``
refused the slow model offered as the fast one. runs/routed_a5b.png is the final database drawn
by ``make layout-png``. No ``signoff run --release`` ran, since the database fails sign-off.

The missed path's long stage comes from placement, not from the ECO rounds: ``u_phase/_2672_`` and its one load
``u_phase/_2673_`` sit on the same row 294 um apart (x = 2,114.4 and 2,408.6 um) in the routed database before
any round, and keep those places and sizes through rounds 1 to 3. Each round's own timing of the path, read on
sign-off's SPEF of its start, equals sign-off's (-0.126 ns before round 3, -0.103 ns after it), so the
optimism lies in the round's estimate of the nets that its sizing and pin swaps change, which are timed from
placement until the next extraction.

A scratch session on round 3's database with sign-off's SPEF of it (flow/eco.tcl up to the repair, at 4
threads) read -0.103 ns at ``u_phase/y[25]``, as sign-off did, and ran the setup repair with pin swaps off:
7 cells sized up (among them ``u_phase/operation[1]`` to ``sg13g2_sdfrbpq_2`` and ``u_phase/fanout2913`` to
``sg13g2_buf_4``), +0.111 ns, with the resized cells' nets still on their extracted parasitics. The database was
not routed or signed off. The commit after 9ba7b7e (4e8fc32) turns pin swaps off in every round; A6 below is the first run with it.

A6: clean run of fb9d4da, the release candidate
-----------------------------------------------

A6 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` in a clean clone of fb9d4da with an empty build folder,
from 00:57 to 05:33 UTC (274 minutes, pinned to cores 0 to 7). fb9d4da differs from A5b's flow in the ECO
rounds only: setup repair without pin swaps (4e8fc32), and estimate and extraction read again after the clock
slew step only when a driver was swapped (e3f5942). Its routed database (base/5_route.odb) is byte for byte
A5's, as are its synthesis, placement and clock tree databases.

The three ECO rounds, each timed on sign-off's SPEF of the database before it (eco.out of each round):

.. list-table::
   :header-rows: 1

   * - Round
     - Slack at the start (setup, hold)
     - Clock slew step
     - Repair
     - Nets routed again
   * - 1
     - -0.825, -0.006
     - 3 leaf drivers ``sg13g2_buf_8`` to ``sg13g2_buf_16`` (worst 150.1 ps, then 130.5 ps)
     - design: 136 buffers and 83 resized on 162 nets; setup: 40 resized (reported +0.092); 1 hold buffer
     - 691
   * - 2
     - -0.383, +0.030
     - none over 135 ps (116.7 ps)
     - design: 16 buffers and 1 resized on 25 nets; setup: 10 resized (reported +0.103); 2 hold buffers
     - 59
   * - 3
     - -0.007, +0.034
     - none over 135 ps (116.6 ps)
     - design: 2 buffers on 15 nets; setup: 3 resized (reported +0.103); no hold buffer
     - 10

Sign-off on round 3 (runs/power/a6_signoff.txt) ended ``SIGNOFF FAIL cbt (not signed off): 30 passed; failed:
faults; not applicable: rebuilt, levels, record``. Setup is +0.105 ns at slow in func (``u_read_mux/op_cur[43]``
to ``g_slot[0].g_beam[2].u_lane/product_q[13]``, the read mux to lane path that bound release 1.1 at +0.103 ns),
so without pin swaps the third round's own figure and sign-off's agree within 2 ps. Hold is +0.037 ns at fast.

The one failure, ``busy_gap``, was in our configuration. The planted-fault check judges each fault against a
clean copy of the project, which runs no build command, and in a project over 3 GB that copy lacks built
files over 1 MB: the status_poll case could not open build/cases/status_poll/samples.hex there, so the case
failed with and without the fault and no item went from pass to fail. The fault's own copy ran ``make cases``
and failed the case as designed (two idle STATUS reads inside a ping). This is the cause of A5b's miss too: the clean copy's
log of A5b's round 3 sign-off, still in its build folder, ends with the same "cannot open
build/cases/status_poll/samples.hex", while its round 2 sign-off passed the check with no note of a project over 3 GB and no separate
clean copy in its output folder. 22f65fe names the samples under the fault's
``needs``, and ``signoff run signoff/cbt.toml --only faults -D variant=eco3`` then passed on A6's database (2
of 2). The earlier guess, that the proof and hand-off runs in the same build folder caused it, was wrong: A6
ran alone in its build folder.

Everything else passed: frozen (ports, pins, pin order and outline unchanged; 52,051 cells added against the
frame, 0 removed, resized or moved), clocks (clock slew 116.6 ps at typical, port skew 0.493 ns of 0.5 at
slow), electrical (19 of 19), equiv, rtl (3 compare points on random runs), gatesim, crossings, coverage
(97.7% lines, 95.7% branches), mutants (26 of 30, 16 of 20), DRC (main rule sets, 0), LVS, routing (0
violations) and IR drop (0.088%, 1.05 mV). The project's scripts passed on the same database: scan shift
through 8 chains, four-state, measure-targets (utilisation 52.49%, outline 4.0000:1, SRAM advance 1.030 to
1.112 ns on the mean register leaf) and the SRAM hold report (A_CLK slew 0.048 ns at slow; A_ADDR +0.499 ns at
slow and +0.191 ns at fast, with one hold buffer next to the pins).

Setup and hold at each corner, in ns (A6's sign-off):

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup, hold
     - Typical setup, hold
     - Fast setup, hold
   * - func
     - +0.105, +0.152
     - +2.032, +0.084
     - +2.998, +0.037
   * - shift
     - +28.827, +0.152
     - +29.704, +0.084
     - +30.173, +0.037

Power by class on the workload at typical, mW (runs/power/signoff_a6.txt, and signoff_s10.txt for release
1.1):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1 (S10)
     - F1 (folded, no power change)
     - A6
   * - Clock tree (cells and clock nets)
     - 18.064
     - 18.154
     - 8.328
   * - Clock gates
     - 0.040
     - not split out
     - 0.077
   * - Registers
     - 12.142
     - 12.151
     - 9.057
   * - Combinational
     - 8.847
     - 8.886
     - 8.671
   * - SRAMs
     - 6.959
     - 6.959
     - 6.960
   * - Leakage
     - 0.014
     - not split out
     - 0.013
   * - Total
     - 46.067
     - 46.205
     - 33.107

A6 draws 33.107 mW (28.1% below release 1.1, 28.3% below F1) and 28,839 nJ on the workload (71.9% of release
1.1's 40,128 nJ), with 19,526 ping and 17,616 result latency cycles, as release 1.1. The estimate at A5's clock
tree (the same clock tree database), 32.952 mW, was within 0.5%.

A6s, a second clone of fb9d4da pinned to cores 8 to 14, ran the same three ECO rounds at 8 threads from a copy
of A5's routed database (equal to A6's by MD5) while A6 was still routing, to give the later steps a head
start. Its final database equals A6's: 6_final.odb has the same MD5 (bb188474a3f459a6c1448eb95214ebef), and
6_final.gds the same records once the dates in BGNLIB and BGNSTR are set aside (a scratch record-by-record
comparison outside the repository, which reported a difference between rounds 1 and 2 of the same run). On
A6s, while A6 signed off:

- ``signoff run --only slack`` on round 3: setup +0.105 ns, hold +0.037 ns, as A6's sign-off later read.
- ``make release-1-1-proof`` (runs/power/a6_proof_1_1.txt): exactly the 512 bank output registers (``dout_q``)
  differ from release 1.1's RTL, as designed and as for A2 and A5b; 30 registers are undecided in ``rtl``.
- ``make handoff`` and its four checks (runs/power/a6_handoff.txt): the stand-alone constraints gave A6's
  sign-off slack within 1.56 ps in both modes at slow and fast, the Liberty models agreed with the block in 330
  of 330 figures within 5 ps (largest 3.77 ps), and both refusal targets refused their bad inputs.
- ``make layout-png`` of eco3/6_final: runs/routed_a6.png.
- ``signoff run --release`` at fb9d4da: ``SIGNOFF FAIL cbt (not signed off): 30 passed; failed: faults,
  record``, faults for the cause above, and record because A6s's clone still held release 1.1's
  runs/signoff.csv (A6's --record wrote release 2.0's figures in A6's own clone).

Extra DRC rule sets on A6's GDS
-------------------------------

``signoff run <scratch copy of signoff/cbt.toml with extra_rules = true> --only drc -j 5 -D variant=eco3`` ran
from the project root of A6s on its eco3/6_final.gds, whose records equal A6's final GDS apart from the dates
(see A6 above), from 03:33 to 06:10 UTC, pinned to cores 8 to 14. It ran beside A6, and for part of the time
also beside A6s's proof and hand-off runs, its ``--release`` run and two CI runs, so it did not keep to one
other run. It was stopped at 06:10 for this landing. From the KLayout logs and reports in its output folder:

.. list-table::
   :header-rows: 1

   * - Rule set
     - Result
   * - LU.a
     - 0 markers, 1,134 s
   * - LU.d
     - 0 markers, 1,416 s
   * - LU.d1
     - 0 markers, 941 s
   * - Metal extra rules (88)
     - 0 markers, 612 s
   * - Main and wells rule sets (run again by the same command)
     - 0 markers
   * - Front-end extra rules (179)
     - no result after 148 minutes (started 03:42), stopped
   * - LU.c, LU.c1
     - no result after 148 minutes (started 03:42), stopped

So the front-end extra set and LU.c and LU.c1 have not finished on any release's GDS; on release 1.0's, A5b's
round 1 and A6's they ran for up to 148 minutes without a result.

A7: clean run of 4e1407c, release 2.0's landing commit
-------------------------------------------------------

A7 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` in a clean clone of 4e1407c with an empty build folder,
on a new machine, from 12:11 to 14:26 UTC on 2026-12-25 (135 minutes, pinned to cores 0 to 7, beside C1 on
cores 8 to 14). 4e1407c differs from A6's fb9d4da in the fault's ``needs`` entry in signoff/cbt.toml,
runs/signoff.csv and the records. Its final database (eco3/6_final.odb) has A6's MD5, bb188474, and the figures
it wrote to runs/signoff.csv equal the committed ones, so the file is unchanged.

It ended ``SIGNOFF PASS cbt: 31 passed; not applicable: rebuilt, levels, record``, with ``faults`` passed (2 of
2), and every project script passed: scan shift through 8 chains, four-state, measure-targets (SRAM advance
1.030 to 1.112 ns) and sram-hold (A_ADDR +0.499 ns at slow, +0.191 ns at fast). Its figures are A6's: setup
+0.105 ns, hold +0.037 ns at fast, power 33.107 mW, energy 28,839 nJ. Mutants were 26 of 30 and 16 of 20, as in
A6. The run took 135 minutes here against A6's 274 on the earlier machine. Excerpt: runs/power/a7_signoff.txt.
