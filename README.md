# Rutland-CBT

Rutland-CBT is the ping-to-ping coherent bottom tracker of a Doppler velocity log SoC. It stores two
consecutive pings of four-beam complex baseband in eight 512x64 SRAMs (four banks per ping buffer),
cross-correlates them over 64 lags around the predicted delay on eight complex multiply-accumulate lanes,
finds each beam's magnitude peak, takes the carrier phase there, fixes the whole number of carrier cycles with
a within-ping broadband estimate, and sends one along-beam displacement per beam. It is one flat block, `cbt`,
for IHP SG13G2 at 115 MHz (8.70 ns), in a 4:1 strip with buffer 0's banks along the north edge and buffer 1's
along the south edge.

![cbt layout](runs/routed_c5.png)

The picture is head's database, C5's third ECO round (eco3/6_final, the clean run of 1ef7c20), drawn by `make
layout-png` from T5's database, which has the same MD5. The register file fixes' layout (C3) is
runs/routed_c3.png, release 2.0's first layout (A6) runs/routed_a6.png, A5b's runs/routed_a5b.png, A2's routed
database runs/routed_a2.png and A3's first ECO round runs/routed_a3_eco1.png.

The specification is in doc/ (`specification.rst`, `interface.rst`, `design_review.rst`,
`integration.rst`). The RTL is in rtl/, the reference model and case generator in model/, the flow in flow/ and
the Makefile, the project's own checks in scripts/, and the run records in runs/.

## Status

Head holds release 2.0 with two register-file fixes and the port read fix. CENTRE_USED is now one of the result
registers, so it always belongs to the ping whose PEAK_b it is read with. `reg_rst_n` is synchronised on
assertion in both clock domains, so a port reset can no longer cut a configuration write between clock edges,
and a read that the port still acknowledges during that reset carries the value read (see Register file fixes
and Port read fix below). Sign-off reads the delivered ECO round by default (`eco3`).

Head is signed off. C5, a clean `make signoff SIGNOFF_ARGS=--record NUM_CORES=8` of 1ef7c20, ended `SIGNOFF
PASS cbt: 31 passed; not applicable: rebuilt, levels, record` in 157 minutes, and every project script
passed on its database (runs/port_read_fix/c5_signoff.txt). The release check, `signoff run signoff/cbt.toml
--release` at 21ea549 (whose runs/signoff.csv equals the one C5 wrote) on C5's database, ended `SIGNOFF PASS cbt: 32 passed; not applicable: rebuilt, levels`
(runs/port_read_fix/c5_release.txt). signoff/pending is empty. The figures in the target table's last column
are C5's (runs/port_read_fix.rst). Commits after 1ef7c20 change only the README, doc/ and runs/ (`git diff
--stat 1ef7c20`), so the design, flow, benches and configuration that C5 judged are head's.

The register file fixes alone were signed off on their own layout: C3, the clean run of 691896b, ended `SIGNOFF
PASS cbt: 31 passed` and its release check at 4b0e28e `SIGNOFF PASS cbt: 32 passed` (runs/register_fix.rst).

Release 2.0 as first laid out, without these fixes, is signed off: A7, a clean `make signoff
SIGNOFF_ARGS=--record NUM_CORES=8` of its landing commit 4e1407c on a new machine, ended `SIGNOFF PASS cbt: 31
passed; not applicable: rebuilt, levels, record` in 135 minutes, with A6's final database (same MD5) and every
project script passed (runs/power/a7_signoff.txt). It cut the workload's power from 46.07 to 33.11 mW by
sign-off's own power check, and its energy from 40,128 to 28,839 nJ (71.9%).

Release 1.1 stays signed off: its clean rebuild at its own commit (R1) ended `SIGNOFF PASS`.

## Register file fixes

Two faults in `cbt_regs` and one in the sign-off configuration went into one change (runs/register_fix.rst):

- CENTRE_USED read the centre that each snapshot loads for the next search, while the results load when a
  ping's fourth word is transferred, so for most of every ping the two came from different pings.
  `result_centre` now loads with the other results, and CENTRE_TRACKED still shows the snapshot's centre.
- `reg_rst_n` cleared both sides of the register handshake asynchronously, so the core's write strobe, the
  configuration gate's enable and the port's bundle load could change inside a clock edge's window. Both
  reset synchronisers now assert synchronously, each side enters reset at the third edge of its own clock,
  and the bundle does not load during the port reset. `reg_rst_n` must be held low for four cycles of each
  clock with both running (*Rutland-CBT interface*, section Resets).
- signoff/cbt.toml and signoff/cbt_1_1_proof.toml defaulted to `eco2`; both now read `eco3`, the last of the
  Makefile's ECO_ROUNDS and the round that `make handoff` streams. The release check is therefore `signoff run
  signoff/cbt.toml --release` as it stands.

Each fault has a test that fails on the RTL before the fix (rtl/ of 4e1407c) and passes after: the bench case
`result_centre`, and tb/handshake_reset_tb.sv, a second bench that watches the core side of the handshake
inside the design and so is run by tb/run.sh and CI rather than by sign-off; the variant has
tests/check_variant.sh in CI, which refuses a stale default. The port_reset run also gained a
case with `clk` slowed below `reg_clk`, which catches a mutant that the earlier survivor list argued no
compliant test could show (runs/mutants.rst). The block was placed and routed afresh for the fixes (C3); no
ECO script or patch of release 2.0's first layout is left unused, since flow/eco.tcl runs in every round.

## Port read fix

With `reg_rst_n` synchronised in each domain, the core side of the handshake enters reset up to three
`reg_clk` cycles before the port. A read whose acknowledge the port had already sampled was then finished from
a read-data hold register that the core side's reset had cleared, and `reg_ack` came with `reg_rdata` at 0.
`rdata_hold` in `cbt_regs` now has no reset: only an access loads it, and the port takes it only after that
access's acknowledge, so an acknowledged read always carries the value read (*Rutland-CBT interface*,
Collisions). The port_reset bench run gained `port_reset_after_take`, which drops `reg_rst_n` just after the
first `reg_clk` edge past the take and in 36 later steps, and checks every acknowledge against the value
written. It fails on the RTL before the fix and passes after (runs/port_read_fix.rst).

The layout is new again, since the hold register's flops changed type. Its first clean run (C4) failed
sign-off's port skew alone, so each ECO round now grows the tree buffers above any `clk` register that arrives
more than 0.4 ns after the mean at slow (specification, Clock tree). flow/eco.tcl runs in every round, so no
ECO script or patch is left unused.

## Release 2.0 targets

Release 1.1's figures are from S10 and its clean rebuild R1, which gave the same database byte for byte.
Release 2.0's are from A6, the clean run of fb9d4da (runs/power.rst, runs/power/a6_signoff.txt), and from the
project's scripts in the same run, unless a row says otherwise. Head's, with the register file fixes and the
port read fix, are from C5, the clean run of 1ef7c20, and from the project's scripts in the same run and clone
(runs/port_read_fix.rst, runs/port_read_fix/c5_signoff.txt), unless a row says otherwise. The register file
fixes' own layout (C3) is recorded in runs/register_fix.rst.

| target | specification | release 1.1 (S10, R1) | release 2.0 (A6) | head, register file and port read fixes (C5) |
|---|---|---|---|---|
| power on the workload | at most 41.4 mW at typical, func, 8.70 ns | 46.07 mW (F1, folded through head's flow: 46.21 mW) | 33.107 mW | 33.142 mW |
| workload energy | at most 90% of release 1.1's (36,116 nJ) | 40,128 nJ | 28,839 nJ (71.9%) | 28,872 nJ (71.9%) |
| clock power | reported | 18.11 mW | 8.43 mW (sign-off's clock figure; clock tree cells and nets 8.33 mW) | 8.48 mW (sign-off's clock figure; clock tree cells and nets 8.39 mW by `make power-table-signoff` on T5's database) |
| ping and result latency | exactly release 1.1's | 19,526 and 17,616 cycles | 19,526 and 17,616 (RTL bench, gate-level bench). Ping: the span from the first word of the first searched window to the last ping's fourth word, divided by the pings searched, on the workload case; the steady-state period is 19,492. Latency: from the edge that accepts a searched window's 2,048th word to the edge that transfers that ping's fourth word, with `disp_ready` high (*Rutland-CBT interface*, Latency) | 19,526 and 17,616 (RTL bench); the gate-level bench's latency and workload runs pass |
| function | exactly release 1.1's; registers that differ listed with the reason | | `equiv` and `rtl` passed against release 2.0's RTL; against release 1.1's RTL only the 512 bank output registers differ, as designed (see Open), and 30 registers are undecided in `rtl` (A6s, same database) | `equiv` and `rtl` passed against head's RTL, with 3 of 16,747 compare points of `rtl` resting on 20,000 random cycles alone. Against release 1.1's RTL (`make release-1-1-proof` on T5's database, the same MD5 as C5's): 582 registers differ in next state, the 512 bank output registers (as in release 2.0) and, from the fixes, the port's 36 bundle registers, which no longer load during the port reset, stage 2 of both reset synchronisers, and the 32 read-data hold registers, whose load condition comes from the unmatched handshake registers below; 36 resets differ (stages 1 and 2 of both synchronisers and the 32 hold registers, now all without reset); 39 handshake registers are unmatched, since the synchronised resets now clear them; 14 registers are new (`result_centre`, a third stage in each synchroniser); 25 are undecided in `rtl` and rest on random runs (runs/port_read_fix/t5_proof_1_1.txt) |
| ports, pins, pin order, outline | release 1.1's | | 0 changes (`frozen` against the frame DEF); every standard cell counts as added (52,051 added, 0 removed, resized or moved), since the frame holds only the die, rows, pins and SRAMs | 0 changes; 51,989 added, 0 removed, resized or moved |
| setup, func at slow | 0 or better | +0.103 ns | +0.105 ns (read mux to a lane product register); typical +2.032, fast +2.998; shift +28.827 | +0.025 ns (the input `disp_ready` to `u_resolver/disp_data[12]`); typical +1.873, fast +2.891; shift +28.606 |
| hold at fast | 0 or better | +0.056 ns | +0.037 ns at fast, +0.084 typical, +0.152 slow, in func and shift | +0.043 ns at fast, +0.087 typical, +0.123 slow, in func and shift |
| slew, capacitance, fanout | Liberty limits | met | met (19 of 19 items); worst capacitance 290.6 fF of 300 at slow | met (19 of 19 items); worst capacitance 285.7 fF of 300 at slow |
| clock slew, port skew | 150 ps at typical; 0.5 ns | met | 116.6 ps; port skew 0.493 ns at slow | 130.0 ps; port skew 0.423 ns at slow |
| SRAM clock advance, A_CLK slew | about 1.0 ns at slow, at most 0.35 ns | 0.98 to 1.06 ns, 0.047 ns | 1.030 to 1.112 ns on the mean register leaf, A_CLK slew 0.048 ns at slow | 0.898 to 0.965 ns on the mean register leaf, A_CLK slew 0.048 ns at slow |
| SRAM input hold | met at both corners | A_ADDR +0.249 ns slow, +0.149 ns fast | A_ADDR +0.499 ns slow, +0.191 ns fast, with 1 hold buffer next to the pins (+0.350 and +0.134 without) | A_ADDR +0.321 ns slow, +0.125 ns fast, with 8 hold buffers next to the pins (+0.196 and +0.081 without) |
| static IR drop, DRC, LVS | 3% a rail; clean | met | 0.088% worst rail (1.05 mV); DRC (main rule sets) and LVS clean | 0.076% worst rail (0.91 mV); DRC (main rule sets) and LVS clean; the extra rule sets were not run on this GDS (see Open) |
| coverage, mutants | 90%; the mutant bars | 97.6% / 95.2%; 27 of 30, 16 of 20 | 97.7% / 95.7%; 26 of 30, 16 of 20 | 97.6% / 95.9% (95.6% by the design's own bench alone); 26 of 30, 17 of 20 |
| sign-off | SIGNOFF PASS | R1: `SIGNOFF PASS cbt: 31 passed` | A6 at fb9d4da: `SIGNOFF FAIL cbt (not signed off): 30 passed; failed: faults; not applicable: rebuilt, levels, record`; A6r at a54d577: `SIGNOFF PASS cbt: 32 passed; not applicable: rebuilt, levels`; A7, clean at 4e1407c: `SIGNOFF PASS cbt: 31 passed; not applicable: rebuilt, levels, record` | C5, clean at 1ef7c20: `SIGNOFF PASS cbt: 31 passed; not applicable: rebuilt, levels, record`; release check at 21ea549 on C5's database (C5r): `SIGNOFF PASS cbt: 32 passed; not applicable: rebuilt, levels` |

## Release 2.0

Release 1.1 spent 18.1 of its 46.1 mW in the clock tree and 9 mW more in register clock pins, while the banks,
the read mux, the sequencer and the port were clocked in every cycle and the lanes' result registers in 87% of
them. Release 2.0 changes three things (specification, sections Power, Scan and clock gating, Clock tree):

- 19 new clock gates over 1,152 registers: the bank output registers (on their read flag), the lane result
  registers (on the dump flag, behind the lane gate), the read mux operand registers (on their load flags, which
  also removes their hold multiplexers) and the read-data hold register. Each enable comes from a flop of the
  same unit one cycle ahead, and each gate closes only where its registers would hold or are not read before
  their next load. In A5's estimate 70.4% of register clock edges are gated off, against 52.9% in release 1.1.
- A smaller clock tree: `sg13g2_buf_8` repeaters every 200 um and `sg13g2_buf_4` leaf drivers, where the tree
  builder's own choice was `sg13g2_buf_16` every 100 um (design review TR1 to TR3). The SRAM taps are
  `sg13g2_buf_8` behind a delay line of three `sg13g2_buf_8`, and a register left on a trunk net more than
  100 um from its driver gets its own `sg13g2_buf_4` (TR4 and TR5).
- Three scripted ECO rounds on the routed database, each on sign-off's extraction of the one before: chains of
  three or more rebuffer cells are spliced out, the leaf driver of any register clock pin over 135 ps at
  typical goes up one size, and setup is repaired by sizing, with no removed buffers and no pin swaps (a pin
  swap's nets were timed from placement and read 0.18 ns optimistic in A5b). Only where sizing leaves a real
  violation do the worst paths get buffers (9cef18b, after C1). A port skew pass grows the tree buffers above
  registers that arrive more than 0.4 ns after the mean at slow (1ef7c20, after C4).

The chip team takes every view again (GDS, LEF, netlist, SPEF, Liberty models, constraints) except the pins and
the outline, which are release 1.1's (doc/integration.rst). Head's views were written by `make handoff` on
T5's final database, which has C5's MD5: the stand-alone constraints gave the sign-off slack within 0.88 ps in
both modes at slow and fast (`make handoff-check`, which also refuses its bad inputs), and the Liberty models
agreed with the block in 330 of 330 figures within 5 ps, largest 3.02 ps (`make handoff-model-check`, which
also refused the slow model offered as the fast one; runs/port_read_fix/t5_handoff.txt). The register file
fixes' views (C3) are in runs/register_fix/c3_handoff.txt, and release 2.0's first views, from A6's database,
in runs/power/a6_handoff.txt.

The die, rows and pins come from signoff/cbt_1_1_frame.def, written by scripts/frame_def.tcl from release 1.1's
final database; the floorplan reads the die from it, and sign-off's `frozen` check compares the result with it.

What was run (runs/power.rst, runs/runs.rst):

1. R1, release 1.1's clean `make signoff SIGNOFF_ARGS=--record` at 7386818, under a parent lock that holds only
   the limits: `SIGNOFF PASS cbt: 31 passed; not applicable: rebuilt, levels, record`. Its final database equals
   S10's byte for byte, and the frame DEF written from it equals the committed one.
2. The power baseline by class and unit from S10's sign-off table, and the project's estimate
   (`make power-estimate`), calibrated once on S10's database to 46.07 mW with one factor (every class within 7%).
3. F1, the folded design (3c11806) through head's flow with no power change: 46.205 mW by sign-off's power
   check, so the new placement alone moved power by +0.14 mW.
4. A1 (gates, stock tree) and A2 (gates and the smaller tree) through the clock tree, and A2 through routing and
   sign-off (32.997 mW, setup -0.621 ns before any ECO round), with the proof of its netlist against release
   1.1's RTL (`make release-1-1-proof`).
5. A3 and A4, clean runs of the tree fixes, which routed and stopped in their ECO rounds (a 45-buffer chain, then
   the machine's end), and eco1b, one round of the chain splice on A3's routed database, judged by sign-off:
   setup -0.204 ns and a clock slew of 153 ps.
6. A5, a clean run of 72d66ce: estimate at the clock tree 32.952 mW, routed with 0 violations (byte for byte
   A3's routed database), stopped in its first ECO round on EST-0104 after the new clock slew step.
7. A5b, from A5's routed database: three ECO rounds with pin swaps, signed off after rounds 2 and 3 with setup
   -0.126 and -0.103 ns at one endpoint (u_phase/y[25]), where the rounds had reported +0.058 and +0.072 ns.
8. A6, the clean `make signoff SIGNOFF_ARGS=--record NUM_CORES=8` of fb9d4da (274 minutes): routed database
   equal to A5's, three ECO rounds without pin swaps, `SIGNOFF FAIL cbt (not signed off): 30 passed; failed:
   faults`, setup +0.105 ns and hold +0.037 ns; every project script passed on its database. Then
   `--only faults` at 22f65fe on the same database passed, and A6r, `signoff run --release` at a54d577 on it:
   `SIGNOFF PASS cbt: 32 passed; not applicable: rebuilt, levels`.
9. A6s, a second clone of fb9d4da that ran the same ECO rounds from A5's routed database beside A6 and gave
   A6's final database (same MD5): sign-off's slack check, `make release-1-1-proof`, `make handoff` with its four
   checks, the layout picture, and a `--release` run at fb9d4da that failed faults for the same cause and
   record (its clone held release 1.1's runs/signoff.csv).
10. The DRC deck's extra rule sets on A6's GDS (A6s's copy, the same records), from 03:33 to 06:10: LU.a, LU.d,
    LU.d1 and the 88 metal extra rules finished with 0 markers; the front-end set (179 rules), LU.c and LU.c1
    had no result after 148 minutes and were stopped for this landing.
11. A7, the clean `make signoff` of 4e1407c on a new machine: `SIGNOFF PASS cbt: 31 passed`, A6's final
    database by MD5 (runs/power.rst).
12. C1, the clean `make signoff` of the register file fixes at 5c48758: `SIGNOFF FAIL cbt (not signed off): 30
    passed; failed: slack` at one endpoint by 0.45 ps, every project script passed (runs/register_fix.rst).
13. On C1's round 2 database, in a second clone with 9cef18b's flow/eco.tcl: round 3 again, sign-off's
    parasitics, slack, electrical and clocks (passed, setup +0.104 ns), `make release-1-1-proof`, the layout
    picture and `make handoff` with its checks. A full `make signoff-checks` there failed design, bench,
    coverage, mutants and gatesim for the clone's own want of build/cases and the scan chain report, which it
    had not built; C2 is the run that judges them.
14. C2, the clean `make signoff` of 9cef18b: routed database equal to C1's by MD5, stopped in its first ECO
    round at that landing, with no verdict.
15. C3, the clean `make signoff SIGNOFF_ARGS=--record NUM_CORES=8` of 691896b (9cef18b's flow, signoff/pending
    emptied): `SIGNOFF PASS cbt: 31 passed; not applicable: rebuilt, levels, record` in 147 minutes, final
    database equal to the trial's (item 13) by MD5, every project script passed (runs/register_fix.rst).
16. On C3's database, in its clone: the release check at 4b0e28e (C3r: `SIGNOFF PASS cbt: 32 passed; not
    applicable: rebuilt, levels`), `make release-1-1-proof`, `make -o eco handoff` with its four checks, `make
    power-table-signoff` and the layout picture.
17. The DRC deck's extra rule sets on the trial's GDS (item 13), which differs from C3's only in the time
    stamps of its headers, from 18:32, on cores 8 to 13 beside C3: the front-end set (179 rules), LU.a, LU.d,
    LU.d1 and the 88 metal extra rules finished with 0 markers; LU.c and LU.c1 had no result when they
    were stopped at 23:10 UTC, after 4 h 34 min, for this landing.
18. C4, the clean `make signoff SIGNOFF_ARGS=--record NUM_CORES=8` of the port read fix at 35f2587: `SIGNOFF
    FAIL cbt (not signed off): 29 passed; failed: clocks`, on port skew alone (0.543 ns at slow against 0.5),
    every project script passed (runs/port_read_fix.rst).
19. T5, in C4's clone pulled to 1ef7c20: the three ECO rounds with the port skew pass from C4's routed
    database and `make signoff-checks SIGNOFF_ARGS=--record`: `SIGNOFF PASS cbt: 31 passed`, port skew 0.423
    ns. On its database: `make release-1-1-proof`, `make -o eco handoff` with its four checks, `make
    power-table-signoff` and the layout picture.
20. C5, the clean `make signoff SIGNOFF_ARGS=--record NUM_CORES=8` of 1ef7c20: `SIGNOFF PASS cbt: 31 passed;
    not applicable: rebuilt, levels, record` in 157 minutes, routed database equal to C4's and final
    database equal to T5's by MD5, every project script passed.
21. C5r, the release check at 21ea549 on C5's database: `SIGNOFF PASS cbt: 32 passed; not applicable:
    rebuilt, levels`. The same check on T5's database passed at 21ea549 too, after a first run at ee27247
    failed `record` alone, because that commit still held C3's runs/signoff.csv.

Open:

- Thin margins on C5's database, all met: setup +0.025 ns at slow, on the input `disp_ready` to
  `u_resolver/disp_data[12]` (C3 had +0.104 ns on the read mux path), hold +0.043 ns at fast, port skew 0.423 ns
  against 0.5 ns at slow, on `rdata_hold` behind `u_hold_gate`, which the ECO round's port skew pass leaves
  alone, and worst capacitance 285.7 fF against 300 fF at slow. A_ADDR hold is +0.125 ns at fast with 8 hold
  buffers next to the pins (+0.081 ns without them).
- With the fixes, `reg_rst_n` must be held low for four cycles of each clock with both running, where one
  `reg_clk` cycle was enough before, and an acknowledge can still come in the two `reg_clk` cycles before the
  port enters reset, now with the value read (doc/integration.rst, *Rutland-CBT interface*, section Resets).
- The handshake bench looks inside the design, which sign-off's bench may not, so it runs in tb/run.sh and CI
  but is not one of sign-off's bench, gate-level or mutant runs.
- Settled since: A7, a clean `make signoff` of the landing commit 4e1407c, ended `SIGNOFF PASS` with A6's final
  database (runs/power.rst).
- The proof against release 1.1's RTL on T5's netlist (runs/port_read_fix/t5_proof_1_1.txt), which is C5's
  by MD5, finds the 512 bank output registers (`dout_q`) with a different next state, as in release 2.0:
  release 1.1 loaded them in every cycle, release 2.0 only when a read is pending, and `rd_data = dout_q &
  sel_q` passes them only in the cycle after a load. The other differences come from the register file fixes
  and the port read fix (see the target table's function row). In `rtl` 25 registers are undecided (24 lane
  product bits and `u_search_seq.pass_index`) and rest on random runs, as in release 1.1.
- The DRC deck's extra rule sets have not run on C5's GDS. They are incomplete on every earlier one: LU.c and
  LU.c1 have no result on any of the project's GDS files. On the GDS of the trial before C3 (item 13), which
  equals C3's but for header time stamps, every other extra set finished with 0 markers, the front-end set
  (179 rules) for the first time, after 128 minutes; LU.c and LU.c1, one single-threaded KLayout job in
  sign-off's flat mode, were stopped without a result after 4 h 34 min for that landing
  (runs/register_fix.rst). On A6's GDS the front-end set, LU.c and LU.c1 were stopped without a result
  after 148 minutes (runs/power.rst).
- A mutant survives: survivor 27, the read mux's `u_prev_gate` enable stuck at 1, argued equivalent in
  runs/mutants.rst and not proved.
- The design review asked for the SRAM clock advance to be judged on the leaves that launch the SRAM inputs
  (TR3); `make sram-hold` does that through the hold slack, while measure-targets still takes the mean leaf.
- The netlist estimate still faults when only part of the design is traced (`--trace-depth`), and `make
  report-place-timing` stops in a build folder that has no reports folder yet.

## Release 1.1 sign-off

Release 1.1 is release 1.0 with one functional ECO, which keeps STATUS busy across the two handoffs inside
post-processing (see Release 1.1 below). Its database passed the release sign-off: S11, `signoff run --release`
at 7386818, ended `SIGNOFF PASS cbt: 32 passed; not applicable: rebuilt, levels`, with `frozen` and both planted
faults passed. signoff/pending was empty for it.

That database comes from the clean run S10, one `make signoff SIGNOFF_ARGS=--record` in a clean checkout with an
empty build folder at 217846d. It rebuilt release 1.0's database (byte for byte as a separate rebuild from
release 1.0's files), applied the ECO and ended `SIGNOFF FAIL cbt (not signed off): 30 passed; failed: faults;
not applicable: rebuilt, levels, record`, with `frozen`, `equiv` and `rtl` passed. The one failure was in our
configuration. The clean copy of the planted fault `busy_gap` lacked the new case's samples (over 1 MB, which a
fault's copy of a project over 3 GB leaves out), so the case failed with and without the fault. The fault now
names that file under `needs` (7386818). The project's own scripts passed on S10's database. The figures below
are S10's, at 217846d, unless a row says otherwise (runs/busy_fix.rst).

| target | specification | measured | run, commit |
|---|---|---|---|
| cells | 34,455 sizing count, 45,734 flow synthesis of 1.0 (locked bound 64,000) | 1.0's 52,811 placed cells and one OR3 (52,812); the patched RTL synthesises to 45,715 | S10, 217846d |
| lanes | 4, 8 or 12 | 8 built; the bench also runs the 4- and 12-lane blocks | S10 bench, 217846d |
| result latency | 512 x 32 + 2,048 = 18,432 cycles | 17,616, from the edge that accepts a searched window's 2,048th word to the edge that transfers that ping's fourth word, with `disp_ready` high | S10 bench, 217846d |
| ping throughput | 512 x 32 + 4,096 = 20,480 cycles | 19,526, the span from the first word of the first searched window to the last ping's fourth word, divided by the pings searched, on the workload case; the steady-state period is 19,492 | S10 bench, 217846d |
| STATUS during a ping | bits [2:0] never all 0 from the end of a window to the ping's last word | 0 idle reads of 17,861 inside 28 pings; release 1.0's RTL gives 2, one at each handoff | status_poll in S10's bench, and runs/busy_fix/status_poll_runs.txt at 5b52fa2 |
| read address to lane operand | 4 cycles at most | 4, held by the assertion in `cbt_read_mux`; the planted extra stage fails the bench | S10 faults, 217846d |
| ECO | one functional change on 1.0's final database, no cell moved | 1 cell added, 0 removed, 0 resized, 0 moved; 47 nets re-routed; ports, pins, pin order, outline, placement and clock tree unchanged | S10 frozen, 217846d |
| core clock, setup | 8.70 ns at slow, 1.08 V, 125 C, 5% OCV | +0.103 ns in func at slow (read mux to a lane); typical +1.918, fast +2.895; shift +28.655 at slow | S10, 217846d |
| hold | met at every corner | +0.056 ns at fast, +0.099 typical, +0.179 slow, in func and shift | S10, 217846d |
| register clock | 40 ns, asynchronous | met; crossings by set_max_delay met, +0.231 ns under the 8.70 ns bound | S10; worst-paths after S10, 217846d |
| slew, capacitance, fanout | Liberty limits, fanout 8 | met at every corner; worst 287.8 fF against 300 at slow; every A_DOUT net within 64 fF | S10, 217846d |
| utilisation | 53% at the floorplan | 52.79% at the floorplan; 58.75% at the end | S10 measure-targets, 217846d |
| outline | 4:1, die area at most 3,520,000 um2 | 4.0000:1, 3,749.76 x 937.44 um (3,515,175 um2), unchanged from 1.0 | S10, 217846d |
| layers | Metal1 to TopMetal1, TopMetal2 empty | TopMetal2 carries no wire | S10 routing, 217846d |
| clock tree | balanced from the centre | clk leaves at 2.078 to 2.396 ns (mean 2.270) at slow, extracted; unchanged from 1.0 | S10 measure-targets, 217846d |
| SRAM clock advance | about 1.0 ns at slow | 0.981 to 1.055 ns on the mean register leaf | S10 measure-targets, 217846d |
| SRAM input hold | met at both corners | A_ADDR +0.249 ns slow, +0.149 ns fast, with no hold buffers | S10 sram-hold, 217846d |
| static IR drop | 3% a rail, from the TopMetal1 pins | 0.099% worst rail (1.19 mV), fed at the assumed TopMetal2 crossings | S10, 217846d |
| power | reported | 46.1 mW on the workload at typical (clock 18.1 mW) | S10, 217846d |
| DRC, LVS | clean, no waiver | main and wells rule sets clean, no waiver; LVS clean. The extra rule sets are left out (see Open) | S10, 217846d |
| coverage | 90% of lines and branches | 97.6% lines, 95.2% branches by the design's own bench | S10, 217846d |
| mutants | 85% of 30 drawn, 70% of 20 in control | 27 of 30 (90%), 16 of 20 (80%) | S10, 217846d |
| hand-off constraints | stand-alone, sign-off's slack within a few ps | within 0.47 ps in func and shift at slow and fast | H2 handoff-check against S11, a67a274 |
| hand-off Liberty models | agree with the block within a few ps | 330 of 330 figures within 5 ps, worst 1.95 ps | H2 handoff-model-check, a67a274 |

Closed in S10 and S11: every check of the command, `frozen` among them (the ports, pins, pin order, outline, placement
and clock tree of release 1.0's final database are unchanged). The ECO netlist is proved against the synthesis
of the patched RTL (`equiv`) and against the RTL (`rtl`). The planted faults fail the bench: the extra read
stage and release 1.0's RTL under the new STATUS poll (`busy_gap`). The project's own scripts passed on the final
database: scan shift through all eight chains, the four-state simulation, the target measurements and the SRAM
hold report.

Open:
- Settled since: R1, a clean `make signoff SIGNOFF_ARGS=--record` of 7386818 under a parent lock holding only
  the limits, ended `SIGNOFF PASS cbt: 31 passed; not applicable: rebuilt, levels, record`, and its database
  equals S10's byte for byte (runs/power.rst, runs/release_1_1/r1_signoff.txt).
- The DRC deck's extra rule sets are left out of the full run (`extra_rules = false`), as the command does for a
  release of over 10,000 cells. A run with them on six cores on the rebuilt release 1.0 GDS (runs/busy_fix.rst)
  found the latch-up sets LU.a, LU.d and LU.d1 and the 88 metal extra rules clean (0 markers); the front-end set
  (179 rules) and LU.c and LU.c1 had written no result when it was stopped at this landing.
- The STATUS poll case hits each handoff cycle of release 1.0 with exactly one read, and the read at the
  phase-to-resolver handoff is acknowledged 12 cycles before the ping's fourth word. A resolver some 14 cycles
  faster would move that handoff out of the checked reads, and the case would then pass on 1.0's RTL unseen.
  The planted fault `busy_gap` shows the case failing on 1.0's RTL at every full sign-off.
- The post_busy assertion keeps no state of its own. It checks that post_busy falls only with ping_done, and does
  not check that post_busy rises with the peak unit's start.
- STATUS[2] rises in the cycle after a window's last word is taken, so a read performed by the core in that one
  cycle on an idle block shows bits [2:0] at 0 (*Rutland-CBT interface*). No read requested after the last word
  can land there, but one already in flight can.
- The detailed router re-routed 47 nets in the ECO, against the four whose pins changed: it rips up
  neighbours to clear the violations of its first pass, and the router has no option that holds other nets.
- The mutant check elaborates the design at 8 lanes only, so the 12-lane bench runs (`lag_window`) cannot
  catch survivor 28 (`lag <= LAST_LAG` in `cbt_peak`) there, although that run fails on the mutant at 12 lanes
  when built by hand.
- Not mended in the project's own scripts: scripts/sram_hold.tcl walks the SRAM pins twice and reads the SPEF
  after the constraints, so the reference registers of its port budgets are chosen without parasitics (its
  SRAM figures equal sign-off's); flow/eco.tcl finds the SRAM outputs over their limit by parsing report text.
  Both belong to release 1.0's flow, which must rebuild 1.0's database unchanged.

Mutant survivors: the same seven remain in S10 and are argued from the code in runs/mutants.rst.

## Release 1.1

Release 1.1 is commit 7386818 (the repository has no tags). To rebuild it, check that commit out in a folder
whose parent's lock folder holds only signoff/cbt.limits.toml, since the bench now locked is release 1.1's and
that commit's tb/ is release 1.0's, then run `make signoff` there. The same holds for release 1.0 (0a1f763).
Release 1.1 holds 217846d's files, the `needs` entry of the
fault `busy_gap` and the figures that S10 recorded in runs/signoff.csv. Later commits change the hand-off
checks' report paths (a67a274), the README and the records.

What changed, and why: release 1.0 showed STATUS bits [2:0] as 0 for one cycle at each handoff inside a ping's
post-processing, so a driver that polls once could reprogram the block in the middle of a ping, and the
sequencer's next search was kept out of those cycles by timing alone (DR16 in *Rutland-CBT design review*).
``post_busy`` now also takes the peak and phase units' done pulses. The layout change is one OR3
(``busy_fix_or``) between release 1.0's post_busy gate and its three loads, on fill sites beside them, with
no cell moved or resized and no register added, so the scan chains are release 1.0's.

At release 1.1, rtl/, tb/, tests/, design.json and the flow of release 1.0 were unchanged, and the RTL change
and the new bench case were patches applied to a copy, with release 1.0's final database as the `[frozen]`
start. Head has folded them in (see Status).

What was run (runs/busy_fix.rst):

1. `make signoff SIGNOFF_ARGS=--record` (S10), in one clean checkout with an empty build folder:
   release 1.0's flow to its two ECO rounds, the ECO stage, the full sign-off and the project's scripts, in 3 h
   56 min on 8 threads. Sign-off failed the planted-fault check alone, on our configuration (see Status).
2. `signoff run signoff/cbt.toml --release` at 7386818 (S11), on S10's database: `SIGNOFF PASS cbt: 32
   passed; not applicable: rebuilt, levels`.
3. `make handoff` and its four checks (H2), on S10's database, all passing. The stand-alone constraints gave
   S11's worst slack within 0.47 ps in both modes at slow and fast, and the Liberty models agreed with the
   block in 330 of 330 figures within 5 ps (worst 1.95 ps).
4. The status_poll case on release 1.0's RTL, which fails with two idle reads, one at each handoff, and on 1.1,
   which passes (runs/busy_fix/status_poll_runs.txt).

Left out: the DRC deck's extra rule sets (see Open), and a second clean `make signoff` after the fault's fix.

The chip team takes again the netlist, the SPEF, the Liberty models and the GDS. The LEF, the pins and the
outline are unchanged, as the `frozen` check shows (doc/integration.rst).

Where the delivered items are:

| item | where |
|---|---|
| GDS | build/handoff/cbt.gds, written by `make handoff` (never committed) |
| LEF, final netlist | build/handoff/cbt.lef, build/handoff/cbt.v |
| SPEF and Liberty model at slow, typical and fast | build/handoff/cbt_{slow,typ,fast}.spef and .lib |
| constraints by mode | build/handoff/cbt_func.sdc and cbt_shift.sdc (stand-alone); flow/cbt.sdc (the flow's) |
| setup script | scripts/setup_kit.sh (`make setup`), which drops every 2048x64 view from the run-time kit copy |
| flow library | flow/ (Tcl) and the Makefile |
| start of the `frozen` check | signoff/cbt_1_1_frame.def (die, rows and pins of release 1.1), written by scripts/frame_def.tcl |
| run records | runs/ (runs.rst, closure.rst, busy_fix.rst, excerpts in runs/closure/ and runs/busy_fix/, signoff.csv) |
| integration notes, interface, specification | doc/integration.rst, doc/interface.rst, doc/specification.rst |

## Release 1.0

Release 1.0 is commit 0a1f763 (the repository has no tags). It holds 2eb3d3a's files and the figures that S8
recorded in runs/signoff.csv. Its sign-off (S8, S9) and hand-off views (H1) are recorded in runs/closure.rst.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its sign-off: only SIGNOFF PASS
signs off. It also uses OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys 0.69 with `read_slang`,
Verilator 5, Icarus Verilog 13, KLayout (layout pictures), Python 3.11 with NumPy, GNU patch (the planted
faults), and the IHP SG13G2 PDK in `$PDK_ROOT`. `make setup` builds a run-time copy of the PDK and of the
flow's platform without any 2048x64 view, and every flow step and sign-off run reads that copy. `make
release-1-1-proof` also needs the repository's git history, from which it takes release 1.1's RTL.

## Test command

    bash tests/run_ci.sh

It builds the run-time kit copy and the STATUS poll case (`make cases`), runs `signoff run
signoff/cbt.toml --only lock,design,bench,mutants,coverage`, the model's self-checks and the handshake bench
(`tb/run.sh handshake_reset`), checks that sign-off's default variant is the Makefile's last ECO round
(tests/check_variant.sh, and its refusal of a stale one), runs the flow
through placement (`make ci-flow`: synthesis, floorplan, grid, scan, placement, the supply check, the floorplan
and scan check and the setup script's refusal), then `signoff run --early` on the placed database and the
four-state simulation. `.ci/run` installs what it needs and calls it.

## Building

`make eco` runs the flow (setup, synthesis, floorplan, placement, clock tree, routing, GDS and the three scripted
ECO rounds on the routed database). `make signoff` adds the full sign-off run and the project's own checks (scan
shift, four-state simulation, target measurements and the SRAM hold report); at 4e1407c it took 2 h 15 min on 8
threads on this machine (A7), at 5c48758 2 h 46 min on seven cores beside another run (C1), and at 691896b 2 h 27
min on 8 threads beside a six-core DRC run (C3), at 35f2587 2 h 12 min on 8 threads (C4), and at 1ef7c20 2 h 37 min
on 8 threads beside the T5 trial (C5). `make handoff` writes the hand-off views to build/handoff. Each
rebuilds the ECO rounds first. The release check is `signoff run signoff/cbt.toml --release` on a finished build;
it reads eco3, the delivered round, unless `-D variant=` says otherwise. On an existing build, `make
signoff-checks` runs the sign-off and the scripts alone (`FINAL=base` and `FINAL_RESULTS` judge the routed
database before the ECO rounds). `make release-1-1-proof` proves the final netlist against release 1.1's RTL with
sign-off's `rtl` and `equiv` in signoff/cbt_1_1_proof.toml, and `make power-estimate POWER_DB=...` estimates a
stage's power from a netlist simulation of the workload (calibrated on release 1.1, printed as an ESTIMATE).
Other targets: `cases`, `check-floorplan`, `scan-shift`, `check-four-state`, `measure-targets`, `sram-hold`,
`power-sources`, `power-table-signoff`, `report-place-timing` (`PLACE_TIMING_STAGE=4_cts` adds the gate
branches), `worst-paths`, `handoff-check`, `handoff-model-check` and `layout-png` (PNG_MARK rings cells), each
with a `-refuses` target that shows it failing on a bad input where one exists. scripts/frame_def.tcl wrote
signoff/cbt_1_1_frame.def from release 1.1's final database and is not part of the build. The sign-off run needs
about 30 minutes, mostly DRC and LVS; `patience = 4` in signoff/cbt.toml gives its tools room on this strip.
