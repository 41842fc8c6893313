Release 1.1: STATUS busy ECO
============================

Release 1.0 showed STATUS bits [2:0] as 0 for one cycle at each of the two handoffs inside a ping's
post-processing (peak unit to phase unit, phase unit to resolver), because ``post_busy`` was the OR of the three
units' busy flags and each unit drops its flag at the edge at which it pulses ``done`` to start the next one. A
driver that polls once could read idle in the middle of a ping, and the sequencer's start condition read the
same gap (DR16 in *Rutland-CBT design review*).

Fix
---

``post_busy`` now also takes the peak and phase units' ``done`` pulses, so it stays at 1 from the start of a
search to the resolver's end. The change adds no register, so the scan chains stay as they are. rtl/, tb/ and
tests/ stay as release 1.0, so that `make` rebuilds 1.0's database from the same files. The RTL change and the
new bench case are patches in eco/ (busy_fix.patch and status_poll.patch), which `make eco-source` applies to a
copy in build/eco_source. Sign-off reads that copy through eco/design.json.

The netlist difference is one gate. In 1.0's netlist ``u_regs/_1930_`` (sg13g2_or3_1 of ``peak_busy``,
``phase_busy`` and ``resolver_busy``) drives ``post_busy``. flow/busy_fix.tcl moves that gate's output to a new
net ``busy_fix_units`` and adds ``busy_fix_or`` (sg13g2_or3_1) from ``busy_fix_units``, ``peak_done`` and
``phase_done`` to ``post_busy``. The synthesis of the patched RTL maps the same function into other cells inside
``u_regs``, and sign-off's equivalence check proves the ECO netlist against it.

ECO stage
---------

`make busy-fix` runs after release 1.0's two ECO rounds. It synthesises the patched RTL into the flow variant
busy_fix (the netlist that `equiv` proves against), then flow/busy_fix.tcl reads eco2/6_final.odb, 1.0's final
database:

- it stops unless ``post_busy`` has exactly one driver, an sg13g2_or3_1 of ``peak_busy``, ``phase_busy`` and
  ``resolver_busy``, and unless the two done flops are there by their register names;
- it places ``busy_fix_or`` over the run of fill cells nearest the middle of the pins it joins, and removes only
  the fill cells under it;
- it opens the incremental global route, makes the connections, destroys the wires of ``post_busy``,
  ``peak_done`` and ``phase_done``, closes the incremental route and runs the detailed router;
- it fills the one site left over, and stops if any start cell but that fill has moved, changed master or
  gone, or if an antenna rule is broken;
- it writes the result as 6_1_fill.odb of the variant, and the flow's final report and GDS stream take it up.

On S10 the stage found 1.0's gate and placed ``busy_fix_or`` 4.2 um from the middle of its pins, over four fill
cells in row 115. The two violation counts are the detailed router's first and sixth passes
(runs/busy_fix/busy_fix_S10.txt, runs/busy_fix/changes_S10.txt):

.. code-block:: text

   busy_fix: post_busy gate u_regs/_1930_ (sg13g2_or3_1) from peak_busy phase_busy resolver_busy
   busy_fix: post_busy loads u_search_seq/_1459_/A1 u_search_seq/_0751_/A_N u_regs/_3651_/B1
   busy_fix: busy_fix_or at (1526.880, 446.040) MX, 4.2 um from the middle of its pins, over 4 fill cells
   [INFO DRT-0199]   Number of violations = 119.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   busy_fix: 2 cells added, 4 removed, 0 moved or resized

The two cells added are ``busy_fix_or`` and an sg13g2_fill_1 in the site that the gate leaves over. The four
removed are fill cells (FILLER_115_3160 to _3166). The netlist difference between the two final netlists is the
gate, its new net and one changed pin (runs/busy_fix/netlist_diff.txt):

.. code-block:: text

   + sg13g2_or3_1 busy_fix_or (.A(busy_fix_units), .B(peak_done), .C(phase_done), .X(post_busy));
     sg13g2_or3_1 \u_regs/_1930_  (.A(peak_busy), .B(phase_busy), .C(resolver_busy),
   -    .X(post_busy));
   +    .X(busy_fix_units));

The stage destroys the wires of three nets and routes four (those three and ``busy_fix_units``). The detailed
router's first pass on the design found 119 violations around them and cleared them by re-routing neighbours,
so sign-off's `frozen` check counts 47 nets with changed wires. The router has no option that holds every other
net as it is. Detailed routing took 4 min 26 s on 8 threads and the whole stage 18 minutes, synthesis and the
flow's final report and GDS stream included.

Clean run (S10)
---------------

`make signoff SIGNOFF_ARGS=--record` on 8 threads, in a new clone with an empty build folder. The clone was made
at e313b7a and fast-forwarded to 217846d at 23:05, while the second ECO round of release 1.0 ran. The files that
changed between the two are read only by the stages after that round (the patches in eco/, eco/design.json, the
Makefile's eco-source and layout-png recipes, which make reads again in the sub-make of busy-fix and
signoff, and the documents), so every stage ran on 217846d's files. Release 1.0's flow (setup to the second ECO
round) took 3 h 5 min, 20:23 to 23:28, the ECO stage 18 minutes and sign-off with the project's scripts 33
minutes: 3 h 56 min in all.

Release 1.0's database came out byte for byte as a separate rebuild made at ce24821 (release 1.0's files) in the
same session: base/5_route.odb, eco1/6_final.odb, eco2/5_route.odb and eco2/6_final.odb are byte for byte
equal in the two (eco2/6_final.odb has md5 fc6fc160774b1bb03676ea4a04b17766), and so are the final netlists.
The GDS files differ in their bytes and were not compared shape by shape. The extraction that the rounds read was also compared: signoff/cbt.toml of 1.1 gave the same SPEF as
1.0's configuration on the rebuild's routed database, apart from the date line.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  frozen       6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  faults       1 of 2 items passed
           fail busy_gap: no item of bench went from pass to fail
           note: the project is over 3 GB, so its copies lack 78 built files of over 1 MB
   figures: ... cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=47 ...
   SIGNOFF FAIL cbt (not signed off): 30 passed; failed: faults; not applicable: rebuilt, levels, record

The fault's own run failed the bench as it should (2 idle STATUS reads). Its clean copy, though, lacked
build/eco_source/tests/cases/status_poll/samples.hex (1.07 MB), so status_poll failed there too and nothing went
from pass to fail. Earlier trials of the fault ran in a checkout under 3 GB, where every file is copied. 7386818
lists the file under the fault's `needs`, and `signoff run --only faults` with that configuration then passed on
S10's build (both faults caught). That is a change of the sign-off configuration after the clean run, so S10
itself is not a pass; S11 below judges the same database with the fixed configuration.

The project's own scripts passed in the same make: scan shift through all eight chains (930 shift cycles, 0
wrong bits), the four-state simulation, the target measurements and the SRAM hold report.

Before and after
----------------

Release 1.0 is S8's figures (runs/closure.rst), whose database S10 rebuilt byte for byte. Setup and hold in ns,
worst in each mode and corner, with sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (S8)
     - Release 1.1 (S10)
   * - setup, func slow / typ / fast
     - +0.102 / +1.920 / +2.897
     - +0.103 / +1.918 / +2.895
   * - setup, shift slow / typ / fast
     - +28.654 / not recorded / +30.114
     - +28.655 / +29.610 / +30.115
   * - hold, func fast / typ / slow
     - +0.056 / +0.099 / +0.179
     - +0.056 / +0.099 / +0.179
   * - worst path through post_busy, func slow (placement estimate, flow/busy_fix.tcl)
     - +2.699 (through u_regs/_1930_)
     - +2.399 (through busy_fix_or)
   * - capacitance, worst pin at slow
     - 287.8 fF
     - 287.8 fF
   * - clock tree, SRAM advance, SRAM input hold
     - as S10
     - clk leaves 2.078 to 2.396 ns, advance 0.981 to 1.055 ns, A_ADDR hold +0.249 / +0.149 ns
   * - IR drop, power
     - 0.099%, 46.1 mW
     - 0.099%, 46.1 mW
   * - placed cells, wire length
     - 52,811, 3,416,630 um
     - 52,812, 3,417,485 um

The worst path through the new gate starts at ``peak_done`` and ends at a read-address register of the search
sequencer, 2.4 ns inside the period, so the ECO does not reach the worst paths of the block. The setup figures
moved by 1 to 2 ps, from the re-routed neighbours.

STATUS poll
-----------

The new case polls STATUS back to back through the register port while 28 pings each move by one ``clk``
period against the poll, so that every cycle from a window's end to its ping's fourth word is read in some
ping. On release 1.0's RTL with the new bench (`make eco-source FIX_PATCHES=eco/status_poll.patch`, then the
copy's tb/run.sh) it fails, on 1.1 it passes (runs/busy_fix/status_poll_runs.txt, at 5b52fa2):

.. code-block:: text

   STATUS read 2973 returned 00000008 in ping 4: requested at 733269.860 ns, 17448 cycles after the window end, ...
   STATUS read 3732 returned 00000018 in ping 5: requested at 915429.860 ns, 17585 cycles after the window end, ...
   STATUS poll: 21077 reads, 17861 inside the 28 pings (at least 637 a ping), 2 of those idle
   BENCH FAIL                                           (release 1.0)
   STATUS poll: 21077 reads, 17861 inside the 28 pings (at least 637 a ping), 0 of those idle
   BENCH PASS                                           (release 1.1)

The two idle reads are 137 cycles apart, one at each handoff. A development copy of the bench with references
into the design (not committed) showed that the checked reads cover every offset from 6 to 17,602 cycles after
the window end, with each handoff cycle hit by exactly one read. Sign-off ran the case in RTL and, in gatesim,
on S10's final netlist from four start states; both passed.

Release run (S11) and hand-off views (H2)
-----------------------------------------

At 7386818 (217846d, the fault's `needs` entry and S10's runs/signoff.csv), in the same checkout,
`signoff run signoff/cbt.toml --release` (S11, 22 minutes) judged S10's database with the release bars. Every
check passed, the planted faults and `frozen` among them, and the record check found S10's 18 figures again
(runs/busy_fix/release_S11.txt):

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS cbt: 32 passed; not applicable: rebuilt, levels

Then `make handoff -o busy-fix -o eco -o route -o cts -o place -o floorplan -o synth -o setup` wrote the views
from S10's database (H2, 9 minutes), and the four checks passed, the stand-alone check against S11's report:

.. code-block:: text

   handoff_check: PASS, 4 of 4 mode and corner pairs within 5 ps
   handoff-check-refuses: refused as expected
   handoff_model_check: PASS, 330 of 330 figures within 5 ps
   handoff-model-check-refuses: refused as expected

The stand-alone constraints gave sign-off's worst setup within 0.47 ps and its hold exactly, in both modes at
slow and fast (runs/busy_fix/handoff_check_H2.txt). The Liberty models agree with the block within 1.95 ps at
most (disp_valid at slow, runs/busy_fix/handoff_model_check_H2.txt), against 1.97 ps for release 1.0.
handoff_check.py and handoff_model_check.py now print paths from the project root; the model check was run
again after that change, with the same figures.

DRC extra rule sets
-------------------

The deck's extra rule sets ran once with the command on the rebuilt release 1.0 GDS (eco2/6_final.gds of the
rebuild at ce24821, whose database is byte for byte S10's; the GDS bytes were not compared with S10's). The
run used a scratch copy of release 1.0's signoff/cbt.toml outside the repository with `extra_rules = true`,
`signoff run ... --only drc -j 6` and its own --out, from 22:37. The command split the extra rules into six
decks of one thread each, beside the main, wells and back-end decks:

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Result
   * - extra1, extra2, extra3 (latch-up LU.a, LU.d, LU.d1)
     - 1 each
     - 0 errors each, in 20, 20 and 18 minutes
   * - extra5 (metal extras, M1.c to TopMetal fill rules)
     - 88
     - 0 errors, in 11 minutes
   * - extra4 (latch-up LU.c, LU.c1)
     - 2
     - no result: still running when stopped at 01:08, after 2 h 23 min
   * - extra0 (front-end extras, AFil to GFil and the rest)
     - 179
     - no result: still running when stopped at 01:08, after 2 h 23 min

So 91 of the 272 extra rule outputs are known to be clean on this die, and the front-end set and LU.c/LU.c1 are
not known. Nothing broken was found, so no row went onto the pending list. The main, wells and back-end decks
of the same run finished clean, as in S10 and S11.

What was not run
----------------

- No clean `make signoff` of the landing commit passed: S10 failed the planted-fault check on our
  configuration, and the fix came after it. The same database then passed S11, the full sign-off with the fixed
  configuration and the release bars, but a second clean run of about four hours did not fit in this session.
- The GDS of release 1.0's rebuild and S10's were not compared shape by shape (their databases are equal).
- The status_poll case was not run on release 1.0's RTL at 4 or 12 lanes, and the extra benches (4 and 12
  lanes) do not include it.
- CI does not synthesise the patched RTL or run the ECO stage; only `make busy-fix` does.
