Closure rebuild, ECO and sign-off
=================================

S4 left four classes of electrical miss (capacitance on nets the ECO made, one SRAM output, port buffers on
the scan ports, clock nets over the fanout limit that the ECO had to split). Each was fixed in the stage that
makes it, and the design was rebuilt from synthesis in one run (R3), then given one ECO round (E5) and signed
off (S6). S6 missed by 6 ps of setup and 1.7 fF on one pin, and a second ECO round (E7) closed both (S7). The
closure run S8 then made the whole chain again in one `make signoff` from a clean checkout (R4, E8, S8), and
release 1.0 ran the release bars (S9) and wrote the hand-off views (H1) on that database.

Fixes before the rebuild
------------------------

SRAM output load. S4's heaviest A_DOUT net (``u_bank_1_1`` bit 48, 64.7 fF at fast against 64) ran 258 um along
the channel to its only load, the bank's read register ``dout_q[48]``. Every A_DOUT pin drives exactly one such
register, but the global placer pulls each towards the read mux and the lanes it feeds. We read the distances
off S4's database: a median of 59 um and a worst of 365 um (``u_bank_1_3`` bit 59), and on 137 of the 512 nets
repair had already put a buffer in the way. flow/sram_dout_place.tcl now moves each read register under its pin
right after global placement, just outside the bank's halo, in two rows for even and odd bits (the pins are 11.24
um apart and the flop is wider). Detailed placement legalises the rows. On R3's placed database the pin-to-load
distance is 23.5 um on average and 43 um at worst, and no A_DOUT net has a buffer.

Port buffers. The flow buffers ports in global placement, before scan_stitch.tcl connects the chains, so the
scan ports met a flop with no buffer, except where hold repair happened to put one in. scan_stitch.tcl now puts
an sg13g2_buf_1 beside each scan_in and scan_out port while it stitches, and traces each chain through them. R3's
placed database has a buffer on all sixteen scan ports.

Clock fanout. The tree builder leaves the root of the three writer clock trees and of ``reg_clk`` driving 16
sinks, against the Liberty fanout limit of 8, and S4 had them split by the ECO. The split now runs in the clock
tree stage (flow/clock_split.tcl, from cts_post.tcl), right after the tree and before timing repair, so repair
sees the extra stage. The ECO keeps the same procedure as a backstop.

Capacitance on ECO nets. flow/eco.tcl estimates the nets that its repair makes from placement under the
extraction (49394eb), where round 2 of S4 had sized them on wire-load models.

Rebuild (R3)
------------

R3 ran `make route` in a clean checkout with an empty build folder at 9e63ae5 and 93336c3 (the first attempt
stopped at global placement: ORFS clears MACRO_PLACE_HALO before that stage, so the script now reads the halo
from the bank's placement blockage). Synthesis came out as R2's, 45,734 cells, and the floorplan database is
byte for byte R2's.

.. code-block:: text

   sram_dout_place: 512 read registers moved beside their A_DOUT pins, 0 pins left as placed
   scan_stitch.tcl: 8 chains written to .../scan_chains.txt
   clock_split: clknet_0_u_writer/write_clk split, 16 sinks in 2 groups
   clock_split: clknet_0_u_writer/word_clk split, 16 sinks in 2 groups
   clock_split: clknet_0_u_writer/data_clk split, 16 sinks in 2 groups
   clock_split: clknet_0_reg_clk split, 16 sinks in 2 groups
   clock_split: 8 split buffers

.. list-table::
   :header-rows: 1

   * - Figure
     - R2 (eb09786)
     - R3 (93336c3)
   * - placed WNS, func slow, ideal clocks (`make report-place-timing`)
     - +0.110 ns
     - +0.046 ns (a lane's product register)
   * - scan chain wire, estimate at placement
     - 122,135 um
     - 136,764 um
   * - flow WNS / TNS after the tree
     - -0.10 / -0.28 ns
     - -0.34 / -2.15 ns
   * - flow WNS / TNS at global route, after its repair
     - -0.05 / -0.08 ns
     - -0.04 / -0.04 ns
   * - global route overflow
     - 0
     - 0 (Metal2 41.5%, Metal3 40.2%, Metal4 16.4%, Metal5 20.4%)
   * - antenna rounds in detailed routing
     - 2 (53 and 23 diodes)
     - 3 (45, 16 and 2 diodes)
   * - detailed routing
     - 0 violations, 55 min
     - 0 violations, 74 min

The chains are 12% longer, because the snake now also passes along the rows of read registers at the banks.
Global routing had no overflow and the flow's own slack was nearly met, so detailed routing went ahead.

ECO round on R3 (E5)
--------------------

`make eco` (one round, eco1, at b1b433a; flow/eco.tcl as changed in 9e63ae5, which moved the clock split into
clock_split.tcl) ran on R3's routed database with
sign-off's extraction of it, in 48 minutes on 8 threads. Before the round the extracted setup slack at slow was
-1.110 ns, with 97 slew, 91 capacitance and 3 fanout misses, much as R2 had. The tree needed no split.

.. code-block:: text

   clock_split: 0 split buffers
   [INFO RSZ-0039] Resized 70 instances.
   [INFO RSZ-0038] Inserted 102 buffers in 140 nets.
   eco: 0 SRAM outputs buffered
   repair_timing final: WNS +0.108 ns on the round's own estimate
   eco: 458 nets to route again
   [INFO GRT-0015] Inserted 115 diodes.      (antenna round 1)
   [INFO GRT-0015] Inserted 5 diodes.        (antenna round 2)

Sign-off (S6)
-------------

`make signoff SIGNOFF_ARGS=--record` on round eco1, in the same checkout at b1b433a. Lines from the run
(runs/closure/signoff_S6.txt holds all of them):

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout7653/X 301.7 fF (at most 300)
   FAIL  slack        38 of 39 items passed
     fail setup/func/slow_1p08V_125C: -0.005888 ns (at least 0), u_peak/index[0]$_DFFE_PN0P_/Q to
          u_peak/left_mag[62]$_DFFE_PN0P_/D; 3 of 15002 endpoints miss, by 0.01019 ns in all
   SIGNOFF FAIL cbt (not signed off): 28 passed; failed: slack; open: electrical

.. list-table::
   :header-rows: 1

   * - Class or figure
     - S4 (R2, two ECO rounds)
     - S6 (R3, one ECO round)
   * - capacitance over the limit
     - 16 pins at slow (worst 374 fF), A_DOUT[48] 64.7 fF at fast
     - 1 pin at slow (fanout7653/X 301.7 fF against 300); every A_DOUT net within 64 fF
   * - port buffers
     - 9 scan ports without one
     - met
   * - clock nets over 8 sinks before the ECO
     - 4 (split by the ECO)
     - 0 (split after the tree)
   * - setup, func slow / typ / fast
     - +0.035 / +1.92 / +2.89 ns
     - -0.006 / +1.901 / +2.897 ns
   * - hold, func fast / typ / slow
     - +0.052 / +0.104 / +0.122 ns
     - +0.056 / +0.099 / +0.179 ns
   * - SRAM clock advance on the mean leaf
     - 0.82 to 0.85 ns
     - 0.98 to 1.06 ns (target about 1.0)
   * - SRAM A_ADDR hold, slow / fast
     - +0.122 / +0.107 ns with 25 hold buffers
     - +0.247 / +0.147 ns with none
   * - IR drop (worst rail)
     - 0.12%
     - 0.098% (1.18 mV)
   * - power, workload at typical
     - 46.0 mW
     - 46.1 mW (clock 18.1)
   * - placed cells
     - 53,022
     - 52,788
   * - antenna, DRC main and wells, LVS
     - clean
     - clean

The project's own scripts passed on the same database in the same `make signoff`: scan shift through all eight
chains (930 shift cycles, 0 wrong bits), the four-state simulation, the target measurements and the SRAM hold
report (runs/closure/own_scripts_S6.txt, runs/closure/measure_targets_S6.txt).

Second ECO round on E5 (E7) and its sign-off (S7)
-------------------------------------------------

`make eco ECO_START=eco1 ECO_ROUNDS=eco2` (flow/eco.tcl unchanged) ran on E5's routed database with
sign-off's extraction of it, in R3's checkout at e1c8cb4 on 8 threads, in 46 minutes. The round started from
S6's two misses and repaired them on that extraction. It touched 44 nets, where round one had touched 458, and
its antenna rounds added 6 diodes.

.. code-block:: text

   worst slack max -0.006
   clock_split: 0 split buffers
   [INFO RSZ-0036] Found 28 capacitance violations.      (with the round's 20% margin)
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0038] Inserted 14 buffers in 39 nets.
   eco: 0 SRAM outputs buffered
   [INFO RSZ-0094] Found 14 endpoints with setup violations.   (with the round's 0.1 ns margin)
   [INFO RSZ-0040] Inserted 3 buffers.
   [INFO RSZ-0051] Resized 5 instances: 5 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0033] No hold violations found.
   eco: 44 nets to route again
   [INFO GRT-0015] Inserted 4 diodes.        (antenna round 1)
   [INFO GRT-0015] Inserted 2 diodes.        (antenna round 2)

`make signoff SIGNOFF_ARGS="--record -j 7"` on round eco2 in the same checkout at 2eb3d3a, with signoff/pending
empty, gave ``SIGNOFF PASS cbt: 30 passed; not applicable: frozen, rebuilt, levels, record``, and the
project's own scripts passed on the same database. Its runs/signoff.csv was not landed: S7 was the check of
the second round, and the clean run below is the closure run.

Clean closure run (R4, E8, S8)
------------------------------

`make signoff SIGNOFF_ARGS=--record` on 8 threads, in a new clone with an empty build folder. The clone was made
at e1c8cb4 and fast-forwarded to 2eb3d3a during placement; 2eb3d3a empties signoff/pending and changes nothing
that the flow reads, and every stage after placement ran on 2eb3d3a's files. In one make this ran the flow to
routing (R4), both ECO rounds (E8: eco1 on R4, eco2 on eco1, each on sign-off's extraction of the round before),
the full sign-off with --record (S8), scan shift, the four-state simulation, the target measurements and the
SRAM hold report.

The stages took 1 h 36 min to routing (synthesis to the end of detailed routing, 12:37 to 14:12), 44 and
40 minutes for the two ECO rounds and 26 minutes for sign-off and the project's scripts: 3 h 26 min in all.
R4 reproduced R3: every result file of the flow's stages is byte for byte R3's (synthesis, floorplan, placement,
clock tree, the routing guides and the routed database), except the global-route checkpoint 5_1_grt.odb. The
final databases, netlists and DEF of both ECO rounds are byte for byte E5's and E7's, and the logs of detailed
routing and both rounds equal theirs line for line apart from times and paths. The GDS files differ in their
bytes from E7's and were not compared shape by shape. S8's figures
equal S7's in every entry but the RTL simulation time. Lines from the run (runs/closure/signoff_S8.txt holds
all of them):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   SIGNOFF PASS cbt: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Class or figure
     - S6 (R3, one ECO round)
     - S8 (R4, two ECO rounds)
   * - capacitance
     - 1 pin at slow (fanout7653/X 301.7 fF against 300)
     - met at every corner; worst u_bank_0_1/_180_/Y 287.8 fF at slow; every A_DOUT net within 64 fF
   * - slew, fanout, port buffers
     - met
     - met
   * - clock nets over 8 sinks before the ECO
     - 0
     - 0 in both rounds
   * - setup, func slow / typ / fast
     - -0.006 / +1.901 / +2.897 ns
     - +0.102 / +1.920 / +2.897 ns
   * - setup, shift slow
     - +28.654 ns
     - +28.654 ns
   * - hold, func fast / typ / slow
     - +0.056 / +0.099 / +0.179 ns
     - +0.056 / +0.099 / +0.179 ns
   * - SRAM clock advance on the mean leaf
     - 0.98 to 1.06 ns
     - 0.981 to 1.055 ns
   * - SRAM A_ADDR hold, slow / fast
     - +0.247 / +0.147 ns with no hold buffer
     - +0.249 / +0.149 ns with no hold buffer
   * - IR drop (worst rail)
     - 0.098% (1.18 mV)
     - 0.099% (1.19 mV, VSS)
   * - power, workload at typical
     - 46.1 mW (clock 18.1)
     - 46.1 mW (clock 18.1)
   * - placed cells
     - 52,788
     - 52,811
   * - antenna, DRC main and wells, LVS
     - clean
     - clean

The project's own scripts passed on the same database in the same `make signoff`: scan shift through all eight
chains (930 shift cycles, 0 wrong bits), the four-state simulation, the target measurements and the SRAM hold
report (runs/closure/own_scripts_S8.txt, runs/closure/measure_targets_S8.txt). The layout picture
runs/routed.png is S8's final database (`make layout-png` on round eco2).

Release run (S9) and hand-off views
-----------------------------------

At 0a1f763 (2eb3d3a with S8's runs/signoff.csv), in the same checkout, `signoff run signoff/cbt.toml
--release` (S9, 25 minutes) applied the release bars to S8's database. The record check compared the 18
figures that S8 recorded with this run's and passed (20 items), and the coverage and mutant bars held on the design's own bench alone.
The deck's extra rules were left out, as the command does for a release of over 10,000 cells
(runs/closure/release_S9.txt):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1457 s
   SIGNOFF PASS cbt: 31 passed; not applicable: frozen, rebuilt, levels

Then `make handoff` wrote the views to build/handoff (H1, 12 minutes with its checks), and the four checks of
the views passed:

.. code-block:: text

   handoff_check: PASS, 4 of 4 mode and corner pairs within 5 ps
   handoff-check-refuses: refused as expected
   handoff_model_check: PASS, 330 of 330 figures within 5 ps
   handoff-model-check-refuses: refused as expected

.. list-table:: Stand-alone constraints against sign-off (runs/closure/handoff_check_H1.txt), slack in ns
   :header-rows: 1

   * - Mode
     - Corner
     - S9 setup
     - OpenSTA setup
     - S9 hold
     - OpenSTA hold
   * - func
     - slow
     - 0.102283
     - 0.102283
     - 0.178728
     - 0.178728
   * - func
     - fast
     - 2.896638
     - 2.896445
     - 0.055878
     - 0.055878
   * - shift
     - slow
     - 28.653783
     - 28.653963
     - 0.178779
     - 0.178779
   * - shift
     - fast
     - 30.113725
     - 30.113392
     - 0.055878
     - 0.055878

The setup differences (0.33 ps at most) are the offsets of the reference pins of the port delays, which lie
within 2.0 ps of the mean clock arrival. The Liberty models agree with the routed block in all 330 figures
(runs/closure/handoff_model_check_H1.txt): clock tree paths and input arcs to 0.01 ps, clock to output to
1.97 ps at most (disp_valid at slow), and every scan output within 0.66 ps now that each scan port has its
buffer beside the pin. S4's models had missed three scan outputs by up to 7.4 ps.

Worst paths
-----------

`make worst-paths` on S8's database with S8's extraction, right after S8 in the same checkout
(runs/closure/worst_paths_slow_setup.txt and worst_paths_fast_hold.txt; the same run on S7 gave the same
tables). The ten worst setup endpoints at slow, all real single-cycle paths and none under an exception:

- the read mux's operand register to a lane's product register (+0.102 ns, and +0.145 ns on another lane);
- the input ``disp_ready`` to the resolver's output data (+0.107 to +0.145 ns, five of the ten), timed against
  its port budget;
- ``scan_en`` to the SCE pin of a register-bank clock gate (+0.120 ns), timed in func mode because scan_en is
  a free input there;
- the CORDIC iteration counter to ``u_phase/x`` (+0.145 ns);
- ``fit_beam`` to ``work_a`` in the peak unit (+0.149 ns), the decode that was worst in S6 and that the second
  round repaired.

The worst SRAM read path (A_CLK through A_DOUT to the bank's read register) has +1.882 ns, the worst SRAM
input +3.709 ns at slow. The register crossing bounds hold with +0.231 ns (reg_clk to clk, bound 8.70 ns) and
+31.015 ns (clk to reg_clk, bound 40 ns). The ten worst hold endpoints at fast are scan shift paths into SCD
pins (+0.056 to +0.068 ns), and the worst SRAM input hold is A_ADDR[0] of ``u_bank_1_2`` at +0.149 ns. The
exceptions are unchanged from S4, and the sdc and exceptions checks passed, each with its written reason.

What was not run
----------------

The DRC deck's extra rule sets are not part of S8 or S9. The full deck with them (a scratch copy of
signoff/cbt.toml with `extra_rules = true`, `--only drc -j 1`) ran on E7's GDS, not on S8's: the two are
streamed from byte-identical databases and give identical sign-off figures, but the GDS files differ in their
bytes and were not compared shape by shape. It started at 14:27; the maximal deck had written no result by 17:15 and was
stopped then, so nothing is known from it. No other check was left out of S8 or S9.
