Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - sizing (runs/sizing.rst)
     - b970bb0
     - synthesis only, LANES 4, 8, 12
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 545,343 at LANES 8
   * - bench, mutants, faults (signoff --only)
     - b1e102f
     - RTL simulation only: nine bench runs pass, mutants meet their bars, the planted read-stage fault fails the bench
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not placed
   * - P1, first placement (runs/placement.rst)
     - 3210154's parent
     - placement, no scan, no setup repair
     - -2.435 (func, slow)
     - -159.1
     - not timed
     - none
     - none
     - 594,944 synthesised
   * - P2, placement with setup repair (runs/placement.rst)
     - 3210154's parent
     - setup repair after global placement, stopped by hand
     - -1.394 (repair stalled on the resolver product)
     - -178.8
     - not timed
     - none
     - none
     - 594,944 synthesised
   * - P3, -noabc synthesis (runs/placement.rst)
     - 3210154
     - clock tree
     - +0.062 (flow, after repair)
     - 0
     - +0.05 after 114 hold buffers
     - none
     - none
     - 680,583 synthesised; 64,037 cells after the tree
   * - R1, full flow (runs/route.rst)
     - f144b5c
     - placement: func slow WNS +0.110, TNS 0 (scan in, ideal clocks); clock tree; global route
     - -0.05 (flow, global route)
     - -0.08
     - repaired, 155 hold buffers at the tree
     - 0
     - see runs/route.rst
     - 594,944 synthesised; 52,391 cells after the tree
   * - S1, first sign-off on the routed design (runs/route.rst)
     - b83030b
     - routed, filled and streamed; full sign-off (DRC stopped unfinished)
     - -0.735 (func, slow, extracted)
     - 144 endpoints, -41.19 in all
     - met at every corner
     - 0
     - router 0, antenna 0; deck not finished
     - 52,391 cells after the tree
   * - E1 and S2, ECO round 1 (runs/route.rst)
     - 4fd4246
     - ECO on the routed database, finish and GDS; full sign-off (DRC not finished)
     - -0.049 (func, slow, extracted)
     - 3 endpoints, -0.063 in all
     - met at every corner
     - 0
     - router 0, 26 antenna nets; deck not finished
     - 66 buffers and 10 hold buffers added
   * - X1, exploratory round 2 on E1 (runs/route.rst)
     - ed407e7, then 3f9ffa7
     - ECO round 2 on R1's round 1; the first attempt ended silently after routing, the rerun was stopped in its antenna rounds
     - +0.079 on the round's own estimate
     - not signed off
     - not signed off
     - 0
     - none
     - not kept
   * - R2, rebuild through routing (runs/route.rst)
     - eb09786
     - clean checkout, routed; every R1 figure repeated
     - +0.110 placed; -0.735 routed (func, slow, extracted)
     - 0 placed
     - repaired at the tree
     - 0
     - router 0
     - 45,734 synthesised
   * - E3 and S3, ECO round 1 on R2 (runs/route.rst)
     - 3717303
     - ECO, finish, GDS; sign-off of slack, electrical and antenna only
     - -0.060 (func, slow, extracted; the bundle crossing's set_max_delay)
     - 1 endpoint
     - met at every corner
     - 0
     - router 0, antenna 0
     - 133 buffers, 15 hold buffers, 8 clock split buffers
   * - E4 and S4, ECO round 2 on R2 and full sign-off (runs/route.rst)
     - 3717303 (ECO), 22d5e50 (sign-off)
     - ECO, finish, GDS, full sign-off, scan shift, four-state, measure-targets, sram-hold, hand-off views
     - +0.035 (func, slow, extracted)
     - 0
     - +0.052 (fast)
     - 0
     - main and wells rules 0 markers, LVS clean; extra rule sets not run
     - 53,022 placed cells
   * - R3, closure rebuild through routing (runs/closure.rst)
     - 9e63ae5, 93336c3
     - clean checkout, routed; read registers at the SRAM pins, scan port buffers, clock split after the tree
     - +0.046 placed; -0.04 (flow, global route)
     - -0.04 at global route
     - repaired at the tree
     - 0
     - router 0
     - 45,734 synthesised
   * - E5 and S6, ECO round 1 on R3 and full sign-off (runs/closure.rst)
     - b1b433a
     - ECO, finish, GDS, full sign-off with --record, scan shift, four-state, measure-targets, sram-hold
     - -0.006 (func, slow, extracted; u_peak)
     - 3 endpoints, -0.010 in all
     - +0.056 (fast)
     - 0
     - main and wells rules 0 markers, LVS clean; extra rule sets not run
     - 52,788 placed cells
   * - E7 and S7, ECO round 2 on E5 and its full sign-off (runs/closure.rst)
     - e1c8cb4 (ECO), 2eb3d3a (sign-off)
     - ECO, finish, GDS, full sign-off with --record (not landed), the project's scripts, hand-off views and checks, worst-paths
     - +0.102 (func, slow, extracted; read mux to lane)
     - 0
     - +0.056 (fast)
     - 0
     - main and wells rules 0 markers, LVS clean; extra rule sets run separately on its GDS, stopped with no result
     - 52,811 placed cells
   * - R4, E8 and S8, clean closure run: `make signoff SIGNOFF_ARGS=--record` (runs/closure.rst)
     - 2eb3d3a
     - clean checkout to GDS, two ECO rounds, full sign-off with --record, scan shift, four-state, measure-targets, sram-hold: SIGNOFF PASS
     - +0.102 (func, slow, extracted; read mux to lane)
     - 0
     - +0.056 (fast)
     - 0
     - main and wells rules 0 markers, LVS clean; extra rule sets left out
     - 52,811 placed cells
   * - S9 and H1, release 1.0: `signoff run --release`, `make handoff` and its checks (runs/closure.rst)
     - 0a1f763
     - --release: SIGNOFF PASS, 31 checks; hand-off views, handoff-check and handoff-model-check pass, both refusal targets refuse
     - as S8
     - as S8
     - as S8
     - 0
     - as S8
     - as S8
   * - Release 1.0 rebuild at ce24821 (runs/busy_fix.rst), `make eco`
     - ce24821
     - release 1.0's flow to its second ECO round, 3 h 0 min; the base for trying the ECO stage and the extra DRC run
     - not signed off
     - not signed off
     - not signed off
     - 0
     - extra rule sets run on its GDS (runs/busy_fix.rst)
     - byte for byte S10's databases
   * - S10, release 1.1 clean run: `make signoff SIGNOFF_ARGS=--record` (runs/busy_fix.rst)
     - e313b7a, fast-forwarded to 217846d
     - clean checkout to release 1.0's database, the busy_fix ECO, full sign-off with --record and the project's scripts: SIGNOFF FAIL on faults alone (the busy_gap copy lacked the case's samples); frozen, equiv and rtl pass
     - +0.103 (func, slow, extracted; read mux to lane)
     - 0
     - +0.056 (fast)
     - 0
     - main and wells rules 0 markers, LVS clean
     - 52,812 placed cells (1 added)
   * - CI, `.ci/run` on a clean clone with an empty HOME, 4 cores
     - 217846d, and again at a67a274
     - lock, design, bench (15 runs), coverage, mutants, model self-checks, flow to placement, early check, four-state: passed in 26 and 18 min
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not placed
   * - S11 and H2, release 1.1: `signoff run --release` on S10's database, `make handoff` and its checks (runs/busy_fix.rst)
     - 7386818 (S11), a67a274's hand-off scripts (H2)
     - --release: SIGNOFF PASS, 32 checks with frozen and both faults; hand-off views, handoff-check and handoff-model-check pass, both refusal targets refuse
     - as S10
     - as S10
     - as S10
     - 0
     - as S10; extra rule sets on the rebuilt 1.0 GDS: 91 of 272 rule outputs clean, the rest unfinished
     - as S10
   * - CI, `.ci/run` on a clean clone with an empty HOME, 4 cores
     - 3c11806 (fold), 0a11cfe (release 2.0 RTL and tree), 05c03f5 (frame DEF with SRAMs, pending rows)
     - lock, design, bench (15 runs), coverage, mutants, model self-checks, flow to placement, early check, four-state: passed in 24, 36 and 21 min (machine loaded)
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not placed
   * - R1, release 1.1 clean run: `make signoff SIGNOFF_ARGS=--record` under a parent lock of the limits alone (runs/power.rst)
     - 7386818
     - SIGNOFF PASS, 31 checks with lock, frozen and both faults; scripts pass; 4 h 7 min at 8 threads
     - +0.103
     - 0
     - +0.056
     - 0
     - 0
     - as S10, database byte for byte S10's
   * - F1, folded design through head's flow: `make signoff NUM_CORES=4` (runs/power.rst)
     - 3c11806
     - both ECO rounds and sign-off: SIGNOFF FAIL, 29 passed (power 46.205 mW); frozen and faults stopped on the configuration faults mended in 7bf418c; record differs from release 1.1's figures
     - met
     - 0
     - met
     - 0
     - 0
     - not read
   * - A1, release 2.0 gates with the stock tree: `make cts NUM_CORES=4` (runs/power.rst)
     - 1c3020e
     - clock tree: +0.049 ns at slow with placement parasitics, 357 hold buffers; the estimate could not build the netlist
     - +0.049 (CTS)
     - 0
     - not timed
     - not routed
     - not routed
     - not read
   * - A2, release 2.0 gates and smaller tree: `make route`, `make finish`, `make signoff-checks FINAL=base`, `make release-1-1-proof FINAL=base` (runs/power.rst)
     - ba64d3a's flow files, judged at f129483 and 7bf418c
     - routed, no ECO round: SIGNOFF FAIL, 26 passed (power 32.997 mW); frozen and faults then pass; proof: only the 512 bank output registers differ; scripts pass
     - -0.621
     - -32.83 (129 endpoints)
     - -0.008
     - 0
     - 0
     - 760,188 um2 of cells
   * - A3, release 2.0 with the tree fixes: clean `make signoff SIGNOFF_ARGS=--record NUM_CORES=8` (runs/power.rst)
     - 3fc599d; round 2 again at e8301bb
     - routed (0 DRC), ECO round 1 done; round 2 stopped on GRT-0703 after round 1's repair left a 45-buffer chain (-1.539 ns); no sign-off check ran; SRAM advance 0.990 to 1.111 ns after round 1
     - -1.539 (round 1's database, sign-off's SPEF)
     - -101.8 (26 endpoints)
     - +0.028 (round 2's start)
     - 0
     - 0
     - not read
   * - A4, clean `make signoff SIGNOFF_ARGS=--record NUM_CORES=8` with the chain splice (runs/power.rst)
     - c86f9ae
     - routed, database byte for byte A3's; cut off with the machine in ECO round 1; no sign-off check ran
     - not judged
     - not judged
     - not judged
     - 0
     - 0
     - not read
   * - eco1b, 74f1d6b's ECO round on A3's routed database, scratch, 4 threads; `signoff run --only parasitics,slack,electrical,clocks` (runs/power.rst)
     - 74f1d6b
     - one ECO round: electrical passed; setup -0.204 ns and clock slew 153 ps at 2 pins failed
     - -0.204
     - -1.007 (9 endpoints)
     - +0.028
     - not read
     - not read
     - not read
   * - A5, clean `make signoff SIGNOFF_ARGS=--record NUM_CORES=8` with the ECO clock slew step (runs/power.rst)
     - 72d66ce
     - routed (0 violations, byte for byte A3's database); stopped in ECO round 1 on EST-0104 after the clock slew step; estimate at the tree 32.952 mW
     - -0.039 (tree, placement parasitics)
     - not judged
     - not judged
     - 0
     - 0
     - not read
   * - A5b, A5's routed database on: ECO rounds 1 and 2 with `make signoff` (79034fd), round 3 with `make eco` (96fed0b), `make signoff-checks`, proof, hand-off (907fc30) (runs/power.rst)
     - 79034fd, 96fed0b, 907fc30
     - round 2: SIGNOFF FAIL, 30 passed, slack failed (-0.126 ns); round 3: SIGNOFF FAIL, 29 passed, slack (-0.103 ns, 1 endpoint) and faults failed; power 33.108 mW; scripts, proof (512 bank registers as designed) and hand-off checks pass
     - -0.103
     - -0.103 (1 endpoint)
     - +0.036
     - 0
     - 0
     - 766,341 um2 of cells
   * - A6, clean `make signoff SIGNOFF_ARGS=--record NUM_CORES=8`, three ECO rounds without pin swaps (runs/power.rst)
     - fb9d4da
     - SIGNOFF FAIL, 30 passed, faults failed on our configuration (the fault's clean copy lacked the status_poll samples); power 33.107 mW, 28,839 nJ; scripts pass; 274 min
     - +0.105
     - 0
     - +0.037
     - 0
     - 0
     - 766,433 um2 of cells
   * - A6 database, `--only faults` after the fault's `needs` entry, then A6r, `signoff run --release`
     - 22f65fe, a54d577
     - faults: 2 of 2 passed; A6r: SIGNOFF PASS cbt: 32 passed; not applicable: rebuilt, levels
     - +0.105
     - 0
     - +0.037
     - 0
     - 0
     - 766,433 um2 of cells
   * - A6s, second clone of fb9d4da: A6's ECO rounds from A5's routed database (final database equal to A6's by MD5), slack, proof, hand-off, picture, `--release` (runs/power.rst)
     - fb9d4da
     - slack +0.105 / +0.037; proof: 512 bank registers as designed; hand-off and its four checks pass; `--release`: SIGNOFF FAIL, faults (same cause) and record (release 1.1's runs/signoff.csv in that clone)
     - +0.105
     - 0
     - +0.037
     - 0
     - 0
     - 766,433 um2 of cells
   * - A7, clean `make signoff SIGNOFF_ARGS=--record NUM_CORES=8` of release 2.0's landing commit on a new machine (runs/power.rst)
     - 4e1407c
     - SIGNOFF PASS cbt: 31 passed; not applicable: rebuilt, levels, record; final database equal to A6's by MD5; scripts pass; 135 min
     - +0.105
     - 0
     - +0.037
     - 0
     - 0
     - 766,433 um2 of cells
   * - C1, clean `make signoff SIGNOFF_ARGS=--record NUM_CORES=8` of the register file fixes (runs/register_fix.rst)
     - 5c48758
     - SIGNOFF FAIL cbt (not signed off): 30 passed; failed: slack (one endpoint, u_phase/x[22], -0.000449 ns at slow); power 33.161 mW, 28,889 nJ; scripts pass; 166 min
     - -0.000449
     - -0.000449
     - +0.050
     - 0
     - 0
     - 767,330 um2 of cells
   * - C1 round 3 again, second clone of 5c48758 with 9cef18b's flow/eco.tcl, from C1's round 2 database (runs/register_fix.rst)
     - 9cef18b (flow)
     - round 3 with 2 buffers on the worst paths; sign-off's parasitics, slack, electrical and clocks passed; proof against release 1.1's RTL; hand-off views and their checks passed; layout picture
     - +0.104
     - 0
     - +0.050
     - 0
     - 0
     - 767,351 um2 of cells
   * - C2, clean `make signoff SIGNOFF_ARGS=--record NUM_CORES=8` of 9cef18b (runs/register_fix.rst)
     - 9cef18b
     - routed database equal to C1's by MD5; stopped in ECO round 1 at the landing, no verdict
     - not timed
     - not timed
     - not timed
     - none
     - 0 after routing
     - not finished
   * - C3, clean `make signoff SIGNOFF_ARGS=--record NUM_CORES=8` of 691896b, the ECO change with signoff/pending emptied (runs/register_fix.rst)
     - 691896b
     - SIGNOFF PASS cbt: 31 passed; not applicable: rebuilt, levels, record; final database equal to the trial's by MD5; power 33.161 mW, 28,889 nJ; scripts pass; 147 min
     - +0.104
     - 0
     - +0.050
     - 0
     - 0
     - 767,351 um2 of cells
   * - C3r, `signoff run signoff/cbt.toml --release` on C3's database (runs/register_fix.rst)
     - 4b0e28e
     - SIGNOFF PASS cbt: 32 passed; not applicable: rebuilt, levels; record passed against C3's runs/signoff.csv; 25 min at 4 threads
     - +0.104
     - 0
     - +0.050
     - none
     - 0
     - 767,351 um2 of cells
   * - CI, `.ci/run` on a clean clone with an empty HOME, 4 cores
     - 808a326, 2d6a37e (empty pending, ECO chain step, records), 2be817e (pending rows back, chain step tidied)
     - the same steps as above, with tb/run.sh's status_poll change: passed in 26 min (machine loaded by A3), 29 and 25 min (machine idle)
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not placed
   * - CI, `.ci/run` on a clean clone with an empty HOME, 4 cores
     - 72d66ce (clock gate model, ECO clock slew step), 79034fd (estimate read again after that step), 26aa6c1 (third ECO round, no pin swaps, A5b's records)
     - the same steps: passed in 21 and 23 min beside A5 and A5b at 8 threads, and in 19 min on 8 cores with the machine otherwise idle
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not placed
   * - CI, `.ci/run` on a clean clone with an empty HOME, 4 or 5 cores
     - fb9d4da (A6's commit), a54d577 (the fault's needs entry and release 2.0's runs/signoff.csv)
     - the same steps: passed in 21 min each, beside A6 and the extra DRC run
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not placed
   * - CI, `.ci/run` on a clean clone with an empty HOME, 4 cores
     - cde6fb5 (register file fixes, model self-checks, handshake bench in CI), 835a6fb (variant check), f62e678 (variant check reads the Makefile's FINAL; landing)
     - the same steps and the new ones: passed in 17 min beside C1, in 20 min beside C2, and in 15 min on 8 idle cores
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not placed
   * - CI, `.ci/run` on a clean clone with an empty HOME, 4 cores
     - 380104f (C3's records; design, flow and configuration as at 691896b)
     - the same steps: passed in 13 min, beside the DRC extra rule sets on six other cores
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not placed
   * - bench, coverage, mutants (`signoff run --only bench,coverage,mutants -j 4`) on the port read fix (runs/port_read_fix.rst)
     - work tree of 35f2587
     - RTL simulation only: 16 of 16 bench items, coverage 97.6% / 95.6% by the design's own bench, mutants 86.7% and 85.0% with C3's seven survivors; 5 min
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not placed
   * - C4, clean `make signoff SIGNOFF_ARGS=--record NUM_CORES=8` of the port read fix (runs/port_read_fix.rst)
     - 35f2587
     - SIGNOFF FAIL cbt (not signed off): 29 passed; failed: clocks (port skew 0.543 ns at slow against 0.5); lock not applicable (no lock folder beside the clone); power 33.116 mW, 28,850 nJ; scripts pass; 132 min
     - +0.050
     - 0
     - +0.041
     - 0
     - 0
     - 765,768 um2 of cells
   * - CI, `.ci/run` on a clean clone with an empty HOME, 7 cores
     - 35f2587 (port read fix)
     - the same steps: passed in 13 min, beside C4
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not placed
   * - T5, the ECO rounds of 1ef7c20 on C4's routed database and `make signoff-checks SIGNOFF_ARGS=--record` (runs/port_read_fix.rst)
     - 1ef7c20
     - SIGNOFF PASS cbt: 31 passed; not applicable: rebuilt, levels, record; port skew 0.423 ns; power 33.142 mW, 28,872 nJ; scripts pass; 99 min
     - +0.025
     - 0
     - +0.043
     - 0
     - 0
     - 765,800 um2 of cells
   * - T5r, `signoff run signoff/cbt.toml --release` on T5's database
     - ee27247
     - SIGNOFF FAIL cbt (not signed off): 31 passed; failed: record, because ee27247 still held C3's runs/signoff.csv; 20 min at 7 threads
     - +0.025
     - 0
     - +0.043
     - none
     - 0
     - 765,800 um2 of cells
   * - C5, clean `make signoff SIGNOFF_ARGS=--record NUM_CORES=8` of 1ef7c20 (runs/port_read_fix.rst)
     - 1ef7c20
     - SIGNOFF PASS cbt: 31 passed; not applicable: rebuilt, levels, record; routed database equal to C4's and final database equal to T5's by MD5; runs/signoff.csv equal to T5's; scripts pass; 157 min
     - +0.025
     - 0
     - +0.043
     - 0
     - 0
     - 765,800 um2 of cells
   * - T5r, the same check again on T5's database, after 21ea549 added T5's runs/signoff.csv
     - 21ea549
     - SIGNOFF PASS cbt: 32 passed; not applicable: rebuilt, levels; 19 min at 7 threads
     - +0.025
     - 0
     - +0.043
     - none
     - 0
     - 765,800 um2 of cells
   * - C5r, `signoff run signoff/cbt.toml --release` on C5's database (runs/port_read_fix.rst)
     - 21ea549
     - SIGNOFF PASS cbt: 32 passed; not applicable: rebuilt, levels; record passed against runs/signoff.csv, which equals the one C5 wrote; 17 min at 8 threads
     - +0.025
     - 0
     - +0.043
     - none
     - 0
     - 765,800 um2 of cells
   * - CI, `.ci/run` on a clean clone with an empty HOME, 7 cores
     - 21ea549 (design, flow and configuration as at 1ef7c20), 8ea7d1b (records)
     - the same steps: passed in 15 min beside C5r, and in 14 min on 8 idle cores
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not placed

The bench run measured lanes 8, result latency 17,612 cycles and ping 19,525 cycles. Mutant survivors are
listed in the README. The first bench run, on the work tree just before b1e102f, passed every run but failed
on stale pending rows (signoff asks that a row under which nothing fails be removed); b1e102f removed them.
