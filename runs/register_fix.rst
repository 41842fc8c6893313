Register file fixes and the sign-off variant
============================================

Three faults went into one change and one layout. Two were in ``cbt_regs`` and one in the sign-off
configuration.

CENTRE_USED against the results
-------------------------------

The fine lag in PEAK_b is relative to CENTRE_USED, but CENTRE_USED read ``cfg_centre``, which each snapshot loads
for the next search, while PEAK_b and the other results load at ``ping_done``. From a snapshot to the next
``ping_done`` (some 17,600 of every 19,492 cycles at 8 lanes) the two came from different pings, so a bracketed
read of CENTRE_USED and PEAK_b gave the wrong delay whenever the centre moved.

We now keep ``result_centre`` beside the other result registers, loaded from ``cfg_centre`` at ``ping_done``
behind ``u_result_gate``. The next snapshot comes at least one edge later, so ``cfg_centre`` still holds the
ping's own centre there. CENTRE_USED reads ``result_centre``, and the snapshot's centre stays visible in
CENTRE_TRACKED. The model publishes ``centre_used`` in ``finish_ping``.

The new case ``result_centre`` follows the fault: window B is window A moved by five samples, B's first word is
held on ``disp_ready`` while CENTRE = 20 is written and window C closes, and the bracketed reads follow the
release. On the previous RTL (rtl/ of 4e1407c) it fails, and on the mended RTL it passes:

.. code-block:: text

   cycle 24973, command 15: READ 0x09 returned 00000014, expected 00000000 under mask ffffffff
   BENCH FAIL

The registers and stalls cases each change one expected CENTRE_USED read. The collisions run now times the
snapshot on CENTRE_TRACKED, with a CENTRE write pending before the ping, because CENTRE_USED no longer moves at
the snapshot.

reg_rst_n inside a write
------------------------

``u_handshake_reset`` asserted asynchronously, so ``reg_rst_n`` cleared ``u_req_sync`` and ``ack_level`` with
no relation to ``clk``. ``access``, ``write`` and the enables of ``u_config_gate`` and ``u_hold_gate`` could
then change inside a ``clk`` edge's window, and a register that ``reg_rst_n`` does not reset could end at a mix
of old and new bits, or take a held write twice. The port side had the same pattern on ``reg_clk``:
``req_level`` and ``ack_seen``, cleared asynchronously, drive the load of the request bundle, which has no
reset.

Both synchronisers are now of the kind that ``u_core_reset`` uses, three flops without reset, so each side
enters and leaves reset at the third edge of its own clock. Because the core side may now still perform the
access that was due while the port is already in reset, the bundle no longer loads during the port reset.
``reg_rst_n`` must be held low for four cycles of each clock with both running. signoff/cbt.toml lists
``reg_rst_n`` as a synchroniser crossing into the first stage of each.

Zero-delay simulation cannot show a setup window, but it shows a change between edges. The handshake bench
(tb/handshake_reset_tb.sv, run by tb/run.sh and CI, not a sign-off run because it looks inside the design)
drops ``reg_rst_n`` at the falling ``clk`` edge in the cycle in which a GAIN write fires, then in a cycle in
which a performed CENTRE write holds both levels high, and fails on any change of ``write``, ``access``,
``req_seen`` or ``ack_level`` off a rising ``clk`` edge. On the previous RTL both cases fail:

.. code-block:: text

   BENCH FAIL at 800400: core side changed 4.35 ns after a clk edge (write 0, access 0, req_seen 0, ack_level 0)
   BENCH FAIL at 1653000: core side changed 4.35 ns after a clk edge (write 0, access 0, req_seen 0, ack_level 0)

On the mended RTL it passes, with each write fired at most once. The port_reset run also gained a case with
``clk`` slowed to 100 ns, where a write presented during the port reset and withdrawn before the release must
change nothing. The mutant check's survivor "``start`` stuck at 1 on the bundle load" fails it (BB_LAG reads
0x000000c8, expected 0x00000100), and `signoff run --only mutants,coverage` at 5aa69c0 caught that mutant (26
of 30, 17 of 20; lines 97.6%, branches 95.6%).

The sign-off variant
--------------------

signoff/cbt.toml and signoff/cbt_1_1_proof.toml defaulted to ``eco2``, while the Makefile's ECO_ROUNDS end
with ``eco3``, which ``make signoff`` judges and ``make handoff`` streams. The release check as the README gives
it therefore read eco2's database. Both now default to ``eco3``.

C1: clean run of the mended design
----------------------------------

C1 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` in a clean clone of 5c48758 with an empty build folder,
from 12:48 to 15:34 UTC on 2026-12-25 (166 minutes, pinned to cores 8 to 14 beside A7). The mended netlist has
44,928 synthesised cells against A6's 44,859 and 4,810 registers against 4,796 (the twelve ``result_centre``
flops and a third stage in each of the two reset synchronisers). It is placed and routed afresh inside the
frame, routed with 0 violations, and then goes through the same three ECO rounds.

.. list-table::
   :header-rows: 1

   * - Round
     - Slack at the start (setup, hold)
     - Clock slew step
     - Repair
   * - 1
     - -0.838, -0.023
     - 1 leaf driver up to ``sg13g2_buf_16``, worst 179.1 then 143.6 ps
     - design: 131 buffers and 86 resized; setup: 36 resized (reported +0.102); 85 hold buffers
   * - 2
     - -0.114, +0.046
     - worst 138.4 ps, the one driver over 135 ps already ``sg13g2_buf_16``
     - design: 9 buffers; setup: 9 resized (reported +0.029); 6 hold buffers
   * - 3
     - -0.001, +0.050
     - as round 2
     - design: 3 buffers; setup: 1 resized, "Unable to repair all setup violations" (reported -0.001)

Sign-off on round 3 ended ``SIGNOFF FAIL cbt (not signed off): 30 passed; failed: slack; not applicable: rebuilt,
levels, record``. One endpoint misses setup at slow in func by 0.45 ps:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.000449 ns (at least 0), u_phase/operation[0]$_DFFE_PN0P_/Q to
   u_phase/x[22]$_DFFE_PN0P_/D; 1 of 15084 endpoints miss, by 0.000449 ns in all

The path (runs/register_fix/c1_setup_path.txt) spends 1.05 ns in ``u_phase/_4663_``, a ``sg13g2_a22oi_1``
driving 102 fF at a slew of 1.33 ns, and 0.95 ns in the ``sg13g2_nand3_1`` after it. Both are the only size
of their cell in the kit, so the rounds' setup repair, which sizes and clones but adds no buffer, has nothing
left to try there. Everything else passed, bench, gatesim, equiv, rtl, crossings (with the new
``reg_rst_n`` entry), coverage (97.6% lines, 96.0% branches), mutants (26 of 30, 17 of 20), frozen (ports,
pins, pin order and outline; 52,148 cells added, 0 removed, resized or moved), power, DRC, LVS and IR drop, and
so did every project script on the same database: scan shift through 8 chains, four-state, measure-targets
(SRAM advance 0.956 to 1.028 ns on the mean register leaf) and sram-hold (A_CLK slew 0.049 ns; A_ADDR +0.320 ns
at slow and +0.089 ns at fast, with 9 hold buffers next to the pins). Excerpt: runs/register_fix/c1_signoff.txt.

C1's figures against A6's:

.. list-table::
   :header-rows: 1

   * - Figure
     - A6 (release 2.0)
     - C1
   * - Setup at slow, func
     - +0.105 ns
     - -0.000449 ns
   * - Setup at typical, fast; shift at slow
     - +2.032, +2.998; +28.827 ns
     - +1.949, +2.942; +27.958 ns
   * - Hold at fast, typical, slow
     - +0.037, +0.084, +0.152 ns
     - +0.050, +0.093, +0.156 ns
   * - Power on the workload, with sign-off's classes (clock, sequential, combinational, macro, leakage)
     - 33.107 mW (8.427, 8.978, 8.738, 6.963, 0.013), as in A7's report
     - 33.161 mW (8.577, 8.920, 8.703, 6.962, 0.013)
   * - Workload energy
     - 28,839 nJ
     - 28,889 nJ
   * - Clock slew at typical, port skew at slow
     - 116.6 ps, 0.493 ns
     - 138.4 ps, 0.358 ns
   * - IR drop, worst rail
     - 0.088% (1.05 mV)
     - 0.155% (1.86 mV)
   * - Ping and result latency (bench)
     - 19,526 and 17,616 cycles
     - 19,526 and 17,616 cycles

Buffering where sizing cannot close
-----------------------------------

The rounds repair setup by sizing, with no new or removed buffers and no pin swaps, because buffering built
long chains in A3 and pin swaps were timed optimistically in A5b (runs/power.rst). C1's path has no larger
size to offer, so 9cef18b adds one step to flow/eco.tcl: after the sizing pass, if the round's own timing still
shows a negative worst setup slack, ``repair_timing`` runs once more with buffering, margin 0 and
``-repair_tns 0``, which touches only the real violators. C1's rounds 1 and 2 ended their sizing at +0.102 and
+0.029 ns, so a clean run should repeat them and change round 3 alone.

We tried it in a second clone of 5c48758 with 9cef18b's flow/eco.tcl, copying C1's round 2 database and
running round 3 again at 8 threads. The buffering step added 2 buffers (reported +0.105 ns), and
``signoff run --only parasitics,slack,electrical,clocks`` on the result passed: setup +0.104 ns at slow in func
(``u_read_mux/op_cur[15]`` to a lane product register, the read mux to lane path that bound every earlier
release), hold +0.050 ns at fast, clock slew 138.4 ps, 19 of 19 electrical items. Its final database has MD5
e7168df8.

On the same database:

- ``make release-1-1-proof`` (runs/register_fix/proof_1_1.txt). Against release 1.1's RTL, 550 registers
  differ in next state: the 512 bank output registers, as in release 2.0's first layout, the 36 bundle
  registers of the port, which no longer load during the port reset, and stage 2 of both reset synchronisers.
  Stages 1 and 2 of both lost their asynchronous reset (4 reset differences). The 71 handshake registers that
  the synchronised resets now clear (``ack_level``, ``rdata_hold``, ``req_level``, ``reg_ack``,
  ``reg_rdata`` and the four synchroniser stages) are left unmatched, since their reset differs. 14
  registers have no partner: ``result_centre`` and the third stage of each reset synchroniser. In ``rtl``, 31
  registers are undecided and rest on random runs (24 lane product bits, 4 in ``u_phase``, 3 in
  ``u_resolver``). All of these follow from the fixes and from release 2.0's bank gating; no other register
  differs.
- ``make handoff`` and its four checks (runs/register_fix/handoff.txt): the stand-alone constraints give
  sign-off's slack within 0.76 ps in func and shift at slow and fast, the Liberty models agree with the
  block in 330 of 330 figures within 5 ps (largest 1.59 ps), and both refusals refuse.
- The layout picture (``make layout-png`` of eco3/6_final). C3's, drawn from its own database, equals it byte for
  byte and is committed as runs/routed_c3.png.

A full ``make signoff-checks`` in that clone is not a verdict: the clone had not built build/cases or the scan
chain report, so design, bench, coverage, mutants, gatesim and the scan shift failed on missing files there.

C2: clean run of 9cef18b, stopped
---------------------------------

C2 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` in a clean clone of 9cef18b, started at 15:57 UTC on
cores 0 to 7. Its synthesis, placement, clock tree and routed databases have C1's MD5 (routed: 70df0890), and
its first ECO round started from the same slack as C1's (-0.838, -0.023 ns). Routing took 90 minutes here
against C1's 57, with the trial runs above beside it, so the run would have ended near 19:15, past this
session's landing time. It was stopped in its first ECO round at the landing, with no verdict, so the fixes
were not signed off at that landing.

C3: clean run of the landing commit, signed off
-----------------------------------------------

C3 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` in a clean clone of 691896b (9cef18b's flow with
signoff/pending emptied) with an empty build folder, from 18:28 to 20:55 UTC on 2026-12-25 (147 minutes, pinned
to cores 0 to 7, beside the DRC extra rule sets below on cores 8 to 13). Its routed database has C1's MD5
(70df0890), its rounds 1 and 2 repeat C1's (the same repairs, starting from -0.838/-0.023 and -0.114/+0.046
ns), and round 3 sized one cell and then, with setup still at -0.001 ns, buffered the worst path with 2
buffers. Its final database has the trial's MD5 (e7168df8). Its GDS differs from the trial's only in the
time stamps of the library and structure headers (compared record by record with a few lines of Python, not a
committed check).

It ended ``SIGNOFF PASS cbt: 31 passed; not applicable: rebuilt, levels, record``, and every project script
passed on its database: scan shift through 8 chains, four-state, measure-targets and sram-hold. Excerpt:
runs/register_fix/c3_signoff.txt. Its figures went to runs/signoff.csv in 4b0e28e.

.. list-table::
   :header-rows: 1

   * - Figure
     - A6 (release 2.0)
     - C3
   * - Setup at slow, func
     - +0.105 ns
     - +0.104 ns (``u_read_mux/op_cur[15]`` to a lane product register)
   * - Setup at typical, fast; shift at slow
     - +2.032, +2.998; +28.827 ns
     - +1.949, +2.942; +27.958 ns
   * - Hold at fast, typical, slow
     - +0.037, +0.084, +0.152 ns
     - +0.050, +0.093, +0.157 ns
   * - Power on the workload (clock, sequential, combinational, macro, leakage)
     - 33.107 mW (8.427, 8.978, 8.738, 6.963, 0.013)
     - 33.161 mW (8.577, 8.920, 8.703, 6.962, 0.013)
   * - Workload energy
     - 28,839 nJ
     - 28,889 nJ (72.0% of release 1.1's 40,128 nJ)
   * - Clock slew at typical, port skew at slow
     - 116.6 ps, 0.493 ns
     - 138.4 ps, 0.357 ns
   * - Worst capacitance at slow
     - 290.6 fF of 300
     - 274.5 fF of 300 (``u_read_mux/_1032_/Y``)
   * - IR drop, worst rail
     - 0.088% (1.05 mV)
     - 0.155% (1.86 mV)
   * - SRAM clock advance on the mean register leaf; A_CLK slew at slow
     - 1.030 to 1.112 ns; 0.048 ns
     - 0.956 to 1.028 ns; 0.049 ns
   * - A_ADDR hold at slow, fast
     - +0.499, +0.191 ns with 1 hold buffer
     - +0.320, +0.089 ns with 9 hold buffers (+0.172, +0.024 without)
   * - Coverage (lines, branches); mutants
     - 97.7%, 95.7%; 26 of 30, 16 of 20
     - 97.6%, 96.0% (95.6% by the design's own bench alone); 26 of 30, 17 of 20
   * - Cells: synthesised, added in ``frozen``; cell area
     - 44,859; 52,051; 766,433 um2
     - 44,928; 52,150; 767,351 um2
   * - Ping and result latency (RTL bench)
     - 19,526 and 17,616 cycles
     - 19,526 and 17,616 cycles

On C3's database, in its clone:

- ``make release-1-1-proof`` (runs/register_fix/c3_proof_1_1.txt) finds what the trial found: 550 registers
  differ in next state (512 ``dout_q``, 36 port bundle bits, stage 2 of both reset synchronisers), 4 resets
  differ (stages 1 and 2 of both synchronisers), 71 handshake registers are unmatched for their new reset, 14
  registers have no partner (``result_centre`` and the two third stages), and in ``rtl`` 31 registers are
  undecided (24 lane product bits, 4 in ``u_phase``, 3 in ``u_resolver``). Sign-off's own ``rtl`` against
  head's RTL, in C3, proved all but 3 compare points, which passed 64 random runs of 20,000 cycles.
- ``make -o eco handoff`` and its four checks (runs/register_fix/c3_handoff.txt): the stand-alone constraints
  give C3's slack within 0.76 ps in func and shift at slow and fast, the Liberty models agree with the block in
  330 of 330 figures within 5 ps (largest 1.59 ps), and both refusals refuse.

C3r: the release check
----------------------

``signoff run signoff/cbt.toml --release`` (the README's release check, with its own ``--out`` and ``-j 4``) ran
in C3's clone at 4b0e28e, which holds C3's runs/signoff.csv, on C3's database, from 21:15 to 21:40 UTC. It read
eco3, the configuration's default, and ended ``SIGNOFF PASS cbt: 32 passed; not applicable: rebuilt, levels``,
with ``record`` (20 of 20 figures against runs/signoff.csv) and both planted faults passed. Excerpt:
runs/register_fix/c3_release.txt.

The DRC deck's extra rule sets
------------------------------

``signoff run <scratch copy of signoff/cbt.toml with extra_rules = true> --only drc -j 6 -D variant=eco3`` ran
in the trial's clone on the trial's GDS, from 18:32 on cores 8 to 13, beside C3 and then beside C3's release
check, hand-off and proof runs. The trial's GDS equals C3's record for record, apart from the time stamps in the
library and structure headers. Markers counted in each rule set's report database:

.. list-table::
   :header-rows: 1

   * - Rule set
     - Result
   * - Main, front-end and wells sets (run again by the same command)
     - 0 markers
   * - LU.a
     - 0 markers, 689 s
   * - LU.d
     - 0 markers, 658 s
   * - LU.d1
     - 0 markers, 595 s
   * - Metal extra rules (88)
     - 0 markers, 365 s
   * - Front-end extra rules (179)
     - 0 markers, 7,688 s (18:36 to 20:44); the first time this set finished on any of the project's GDS files
   * - LU.c, LU.c1
     - no result; one single-threaded KLayout job in flat mode, from 18:36 until it was stopped at 23:10 UTC (4 h 34 min) for the landing
