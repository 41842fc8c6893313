Read acknowledged with 0 across a port reset
============================================

Since the register file fixes, ``reg_rst_n`` is synchronised on assertion once in each clock domain, so the core
side of the handshake enters reset at the third ``clk`` edge after the fall and the port at the third
``reg_clk`` edge. At 8.70 and 40 ns the core side can be in reset up to three ``reg_clk`` cycles before the
port. A read whose acknowledge level the port had already sampled was then finished from ``rdata_hold`` after
``u_handshake_reset`` had cleared it, and the port raised ``reg_ack`` with ``reg_rdata`` at 0. The interface
says that an acknowledged read carries the register's value (*Rutland-CBT interface*, sections Register port
and Collisions).

Cause and fix
-------------

``rdata_hold`` in ``cbt_regs`` had an asynchronous clear from ``handshake_rst_n``, and the port loads
``reg_rdata`` from it when its synchronised acknowledge arrives. The crossing relied on the value being held
from the access until the next request, which the core side's own reset broke.

We removed the reset. Only an access loads ``rdata_hold``, and the port takes it only after that access's
acknowledge level, so its value before the first access is never seen. The other core-side state that the port
samples is ``ack_level``. Clearing it early only decides whether the port sees the acknowledge, which the
interface allows either way, and the value that goes with it no longer changes. The request bundle already had
no reset. The specification's Resets table, the Collisions row of the interface, DR14 and the crossing's reason
in signoff/cbt.toml now say so.

Test
----

The port_reset run gained ``port_reset_after_take``. It writes a distinct GAIN value, presents a read of GAIN
once the handshake is idle, and drops ``reg_rst_n`` 1 ns after the first ``reg_clk`` edge past the one that
takes the request, then in quarter ``clk`` steps over two ``reg_clk`` cycles (37 steps at 8.70 ns). The reset is
held for four cycles of the slower clock. Every ``reg_ack`` until the release must carry the value, and GAIN
must still hold it afterwards. On the RTL before the fix (rtl/ of ce4bb99) it fails at the first step:

.. code-block:: text

   cycle 47573, command 20: GAIN read cut by reg_rst_n acknowledged with 00000000, expected 000ab000
   BENCH FAIL

With the fix, all 37 steps are acknowledged with the value. Built by hand with ``CBT_LANES`` at 4 and at 12,
the port_reset run fails the same way on the old RTL and passes with the fix. The collisions run already swept
``reg_rst_n`` across a GAIN read, but its master stops listening when ``reg_rst_n`` falls, and the port checker
looks for an unknown value on an acknowledge, not for a wrong one, so the acknowledged 0 went unseen there.

tb/run.sh passed all 13 runs on the fixed RTL, and ``make check-four-state`` passed with the hold register
unreset.

C4: clean run of the fix, failed on port skew
----------------------------------------------

C4 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` in a clean clone of 35f2587 with an empty build
folder, from 00:26 to 02:38 UTC on 2026-12-26 (132 minutes, pinned to cores 0 to 7). The hold register now
synthesises to a flop without reset, and synthesis gave 44,875 cells against C3's 44,928, so placement, the
tree and routing are new. Routing ended with 0 violations. The ECO rounds started from -1.256/-0.073 ns (setup,
hold), and round 3 started from +0.045/+0.041 ns by the rounds' own timing.

It ended ``SIGNOFF FAIL cbt (not signed off): 29 passed; failed: clocks; not applicable: lock, rebuilt, levels,
record``. ``lock`` was not applicable because the clone's parent had no lock folder (a slip in setting up the
clone, not a design matter). Every other check passed, with setup +0.050 ns at slow, hold +0.041 ns at fast,
33.116 mW and 28,850 nJ on the workload, and every project script passed. The one failure:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 244 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.54333 ns (at most 0.5), u_bank_0_3/men_q$_DFF_PN0_/CLK at 2.956, mean 2.412; 14 of 4726 port registers over

The bank 0_3 request registers hang on one leaf (``clkbuf_leaf_45_clk_regs``) 1,300 um east of its level-4
buffer ``clkbuf_4_7_0_clk_regs``, an ``sg13g2_buf_8`` that drove four leaves on 0.395 pF. The leaf stage took
0.52 ns at slow. In C3 the same registers sat 0.357 ns after the mean, the worst then too. The next latest in
C4 were bank 0_2's request registers on the same buffer (+0.450 ns), ``rdata_hold`` behind ``u_hold_gate``
(+0.418 ns) and bank 1_3's request registers (+0.401 ns).

Port skew pass in the ECO rounds
--------------------------------

flow/eco.tcl (1ef7c20) now has a port skew pass after the clock slew pass. It reads every ``clk`` register's
clock arrival at slow on sign-off's extraction, and for each register more than 0.4 ns after the mean (0.42 ns
with the SDC's 5% late derate) grows the first tree buffer above its leaf driver by one size, for up to three
passes. Only buffers driven by another tree buffer grow, because an earlier version of the pass grew the first
buffer behind ``u_hold_gate`` and the ``rdata_hold`` registers came out later, not earlier. The resized
buffers' nets are routed again with the round's other changes, and hold repair follows in the same round.

We tried the pass on C4's final database with sign-off's extraction, without routing. It grew
``clkbuf_4_7_0``, ``clkbuf_4_11_0``, ``clkbuf_3_3_0`` and ``clkbuf_2_1_0`` of ``clk_regs`` to
``sg13g2_buf_16``. The bank 0_3 registers came to +0.391 ns with the derate, the latest register was then a
``rdata_hold`` bit at +0.441 ns (its buffer is left alone), and the earliest was ``u_peak/peak_lag[23]`` at
-0.414 ns. Growing only the level-4 buffer had brought bank 0_3 from 3.103 to 2.990 ns. A repeater halfway
along the long branch, tried by hand on the same database with the new nets estimated from placement, made it
later (3.134 ns), so the pass grows buffers instead.

T5: the new rounds on C4's routed database
------------------------------------------

T5 ran in C4's clone, pulled to 1ef7c20: ``make -o route eco NUM_CORES=8`` from C4's routed database, then
``make signoff-checks SIGNOFF_ARGS=--record NUM_CORES=8``, from 02:50 to 04:29 UTC on cores 7 to 14, beside C5.
Round 1 grew the same four buffers as the trial above (port skew +0.572 to +0.434 ns with the derate over three
passes), and rounds 2 and 3 found only the ``rdata_hold`` registers late (+0.444 and +0.445 ns), whose buffers
the pass leaves alone. Sign-off ended ``SIGNOFF PASS cbt: 31 passed; not applicable: rebuilt, levels, record``,
with port skew 0.423 ns at slow, and every project script passed (runs/port_read_fix/t5_signoff.txt). Its
final database has MD5 0630eae6.

On that database, in the same clone:

- ``make release-1-1-proof`` (runs/port_read_fix/t5_proof_1_1.txt). Against release 1.1's RTL, 582 registers
  differ in next state: the 512 bank output registers and the 36 bundle registers and two synchroniser stages
  as in C3, and now also the 32 ``rdata_hold`` registers, which have lost their reset (32 of the 36 reset
  differences) and whose load condition comes from the handshake registers. 39 handshake registers are left
  unmatched (C3's 71 less the hold register), 14 registers have no partner in ``equiv`` (``result_centre``
  and the third stage of each reset synchroniser), and in ``rtl`` 25 registers are undecided and rest on
  random runs (24 lane product bits and ``u_search_seq.pass_index``). No other register differs.
- ``make -o eco handoff`` and its four checks (runs/port_read_fix/t5_handoff.txt): the stand-alone constraints
  give sign-off's slack within 0.88 ps in func and shift at slow and fast, the Liberty models agree with the
  block in 330 of 330 figures within 5 ps (largest 3.02 ps), and both refusals refuse.
- ``make power-table-signoff``: the clock tree's cells and nets draw 8.39 mW of the 33.142 mW.
- The layout picture (``make layout-png`` of eco3/6_final), committed as runs/routed_c5.png.

C5: clean run of the landing commit
-----------------------------------

C5 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` in a clean clone of 1ef7c20 with an empty build
folder, from 02:50 to 05:27 UTC on 2026-12-26 (157 minutes, pinned to cores 0 to 7, beside T5 and the release
check). Its routed database has C4's MD5 (21dd19e6), the repairs and slack lines of its three rounds equal T5's,
and its final database has T5's MD5 (0630eae6). It ended ``SIGNOFF PASS cbt: 31 passed; not applicable:
rebuilt, levels, record``, every project script passed (scan shift through 8 chains, four-state,
measure-targets, sram-hold), and the runs/signoff.csv that it wrote equals the one committed from T5 in
21ea549. Excerpt: runs/port_read_fix/c5_signoff.txt. Its figures are T5's:

.. list-table::
   :header-rows: 1

   * - Figure
     - C3 (register file fixes)
     - C5 (and T5, same final database)
   * - Setup at slow, func
     - +0.104 ns (``u_read_mux/op_cur[15]`` to a lane product register)
     - +0.025 ns (the input ``disp_ready`` to ``u_resolver/disp_data[12]``)
   * - Setup at typical, fast; shift at slow
     - +1.949, +2.942; +27.958 ns
     - +1.873, +2.891; +28.606 ns
   * - Hold at fast, typical, slow
     - +0.050, +0.093, +0.157 ns
     - +0.043, +0.087, +0.123 ns
   * - Port skew at slow; clock slew at typical
     - 0.357 ns; 138.4 ps
     - 0.423 ns (``rdata_hold``); 130.0 ps
   * - Power on the workload (clock, sequential, combinational, macro, leakage)
     - 33.161 mW (8.577, 8.920, 8.703, 6.962, 0.013)
     - 33.142 mW (8.480, 8.978, 8.721, 6.962, 0.013)
   * - Workload energy
     - 28,889 nJ
     - 28,872 nJ (71.9% of release 1.1's 40,128 nJ)
   * - Worst capacitance at slow
     - 274.5 fF of 300
     - 285.7 fF of 300 (``u_read_mux/_1211_/Y``)
   * - IR drop, worst rail
     - 0.155% (1.86 mV)
     - 0.076% (0.91 mV)
   * - SRAM clock advance on the mean register leaf; A_CLK slew at slow
     - 0.956 to 1.028 ns; 0.049 ns
     - 0.898 to 0.965 ns; 0.048 ns
   * - A_ADDR hold at slow, fast
     - +0.320, +0.089 ns with 9 hold buffers
     - +0.321, +0.125 ns with 8 hold buffers (+0.196, +0.081 without)
   * - Coverage (lines, branches); mutants
     - 97.6%, 96.0%; 26 of 30, 17 of 20
     - 97.6%, 95.9% (95.6% by the design's own bench alone); 26 of 30, 17 of 20, the same seven survivors
   * - Cells: synthesised, added in ``frozen``; cell area
     - 44,928; 52,150; 767,351 um2
     - 44,875; 51,989; 765,800 um2

The worst setup path is now the input ``disp_ready`` to ``u_resolver/disp_data[12]``, as in C4, where it had
+0.050 ns. It meets timing, and we did not study it further.

Not checked here: the DRC deck's extra rule sets did not run on C5's GDS. The 4- and 12-lane port_reset runs
were built by hand (see Test) and are not sign-off runs. The release check ran on T5's database (same MD5);
C5r, the same check on C5's own database, passed too (runs/port_read_fix/c5_release.txt and
t5_release.txt).
