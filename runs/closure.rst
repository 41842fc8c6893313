Closure rebuild, ECO and sign-off
=================================

S4 left four classes of electrical miss (capacitance on nets the ECO made, one SRAM output, port buffers on
the scan ports, clock nets over the fanout limit that the ECO had to split). Each was fixed in the stage that
makes it, and the design was rebuilt from synthesis in one run (R3), then given one ECO round (E5) and signed
off (S6).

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

Worst paths
-----------

`make worst-paths` on round eco1 with sign-off's extraction (runs/closure/worst_paths_slow_setup.txt and
worst_paths_fast_hold.txt). The eight worst setup endpoints at slow are all in the peak unit: ``index[0]`` to the
per-beam ``left_mag`` enables and ``state``/``fit_beam`` to ``work_a``. They are real single-cycle paths, the same
decode that bound R1 (section First sign-off run of *Full flow, first sign-off and ECO*). Next come the read mux
to a lane's product register (+0.062 ns) and the input ``disp_ready`` to the resolver (+0.065 ns). None of the ten
is under an exception. The worst SRAM read path, the SRAM inputs and both crossing bounds are in the files. The
ten worst hold endpoints at fast are scan shift paths into SCD pins (+0.056 ns), timed because scan_en is free in
func mode. The exceptions are unchanged from S4, and the sdc and exceptions checks passed, each with its written
reason.

What was not run
----------------

A second ECO round was not run: the session's time ran out after S6. The two misses above stay in
signoff/pending, and `make handoff`, the hand-off checks on this database and the release run were not run.
The DRC deck's extra rule sets were not run on R3's GDS. The closure GDS is R3's round eco1, which is not signed
off.
