# Rutland-CBT

Rutland-CBT is the ping-to-ping coherent bottom tracker of a Doppler velocity log SoC. It stores two
consecutive pings of four-beam complex baseband in eight 512x64 SRAMs (four banks per ping buffer),
cross-correlates them over 64 lags around the predicted delay on eight complex multiply-accumulate lanes,
finds each beam's magnitude peak, takes the carrier phase there, fixes the whole number of carrier cycles with
a within-ping broadband estimate, and sends one along-beam displacement per beam. It is one flat block, `cbt`,
for IHP SG13G2 at 115 MHz (8.70 ns), in a 4:1 strip with buffer 0's banks along the north edge and buffer 1's
along the south edge.

![cbt layout](runs/routed.png)

The specification is in doc/ (`specification.rst`, `interface.rst`, `design_review.rst`,
`integration.rst`). The RTL is in rtl/, the reference model and case generator in model/, the flow in flow/ and
the Makefile, the project's own checks in scripts/, and the run records in runs/.

## Status

The design is **signed off**. The closure run S8, one `make signoff SIGNOFF_ARGS=--record` in a clean checkout
with an empty build folder at 2eb3d3a, ended `SIGNOFF PASS cbt: 30 passed; not applicable: frozen, rebuilt, levels, record`, and the project's own scripts
passed on the same database. Release 1.0 (below) repeated the sign-off with the release bars. signoff/pending
is empty. RTL freeze stands at 70ebf96; the only RTL change since is the CBT_LANES define (398c461), which leaves
the 8-lane netlist unchanged. The figures below are S8's, at 2eb3d3a, unless a row says otherwise
(runs/closure.rst).

| target | specification | measured | run, commit |
|---|---|---|---|
| cells | 34,455 sizing count, 45,734 flow synthesis (locked bound 64,000) | 45,734 synthesised; 52,811 placed after the tree, repair, two ECO rounds and the antenna diodes | S8, 2eb3d3a |
| lanes | 4, 8 or 12 | 8 built; the bench also runs the 4- and 12-lane blocks | S8 bench, 2eb3d3a |
| result latency | 512 x 32 + 2,048 = 18,432 cycles | 17,616 | S8 bench, 2eb3d3a |
| ping throughput | 512 x 32 + 4,096 = 20,480 cycles | 19,526 | S8 bench, 2eb3d3a |
| read address to lane operand | 4 cycles at most | 4, held by the assertion in `cbt_read_mux`; the planted extra stage fails the bench | S8 faults, 2eb3d3a |
| placed timing, func, slow, scan in | WNS no worse than -0.44 ns | +0.046 ns, TNS 0 (ideal clocks, placement parasitics); R4's placed database is byte for byte R3's | R3, 93336c3 |
| core clock, setup | 8.70 ns at slow, 1.08 V, 125 C, 5% OCV | +0.102 ns in func at slow (read mux to a lane); typical +1.920, fast +2.897; shift +28.654 at slow | S8, 2eb3d3a |
| hold | met at every corner | +0.056 ns at fast, +0.099 typical, +0.179 slow, in func and shift | S8, 2eb3d3a |
| register clock | 40 ns, asynchronous | met; crossings by set_max_delay met, +0.231 ns under the 8.70 ns bound | S8; worst-paths after S8, 2eb3d3a |
| slew, capacitance, fanout | Liberty limits, fanout 8 | met at every corner; worst 287.8 fF against 300 at slow; every A_DOUT net within 64 fF; every port buffered | S8, 2eb3d3a |
| utilisation | 53% at the floorplan | 52.79% at the floorplan; 58.75% at the end | S8 measure-targets, 2eb3d3a |
| outline | 4:1, die area at most 3,520,000 um2 | 4.0000:1, 3,749.76 x 937.44 um (3,515,200 um2) | S8, 2eb3d3a |
| layers | Metal1 to TopMetal1, TopMetal2 empty | TopMetal2 carries no wire; held by sign-off's routing check | S8, 2eb3d3a |
| clock tree | balanced from the centre | clk leaves at 2.078 to 2.396 ns (mean 2.270) at slow, extracted | S8 measure-targets, 2eb3d3a |
| SRAM clock advance | about 1.0 ns at slow | 0.981 to 1.055 ns on the mean register leaf | S8 measure-targets, 2eb3d3a |
| SRAM input hold | met at both corners | A_ADDR +0.249 ns slow, +0.149 ns fast, with no hold buffers | S8 sram-hold, 2eb3d3a |
| static IR drop | 3% a rail, from the TopMetal1 pins | 0.099% worst rail (VSS, 1.19 mV), fed at the assumed TopMetal2 crossings | S8, 2eb3d3a |
| power | reported | 46.1 mW on the workload at typical (clock 18.1 mW) | S8, 2eb3d3a |
| DRC, LVS | clean, no waiver | main and wells rule sets clean, no waiver; LVS clean. The extra rule sets are left out (see below) | S8, 2eb3d3a |
| coverage | 90% of lines and branches | 97.6% lines, 95.3% branches by the design's own bench | S8, 2eb3d3a |
| hand-off constraints | stand-alone, sign-off's slack within a few ps | within 0.33 ps in func and shift at slow and fast | H1 handoff-check, 0a1f763 |
| hand-off Liberty models | agree with the block within a few ps | 330 of 330 figures within 5 ps, worst 1.97 ps | H1 handoff-model-check, 0a1f763 |

Closed in S8: every check of the command (lock, design, bench, size, coverage, mutants, gate-level simulation,
structure, crossings, placement, antenna, equivalence, grid, parasitics, macros, corners, constraints, clocks,
exceptions, SDC, power, routing, IR drop, the RTL comparison, LVS, DRC main rules, slack, electrical, the goals
and the planted fault). The four electrical classes that S4 left are closed at their cause, and S6's two last
misses (setup -0.006 ns, one pin at 301.7 fF) by the second ECO round (runs/closure.rst). The project's own
scripts passed on the final database: scan shift through all eight chains (930 shift cycles, 0 wrong bits),
the four-state simulation, the target measurements and the SRAM hold report.

Open:
- The DRC deck's extra rule sets are left out of the full run (`extra_rules = false`), as the command does for
  a release of over 10,000 cells. A separate run of the full deck with them on E7's GDS (streamed
  from the second-round database of S7, which is byte for byte S8's) started at 14:27 on one core; its maximal
  deck had written no result by 17:15 and was stopped then, so nothing is known from it.
- STATUS bits 2:0 read 0 for one cycle at each of the two handoffs inside post-processing (found while the
  interface was checked against the RTL; *Rutland-CBT interface* tells software to poll twice). This is RTL
  behaviour under the freeze and has not been changed.
- The mutant check elaborates the design at 8 lanes only, so the 12-lane bench runs (`lag_window`) cannot
  catch survivor 28 (`lag <= LAST_LAG` in `cbt_peak`) there, although that run fails on the mutant at 12 lanes
  when built by hand.
- Not mended in the project's own scripts: scripts/sram_hold.tcl walks the SRAM pins twice and reads the SPEF
  after the constraints, so the reference registers of its port budgets are chosen without parasitics (its
  SRAM figures equal sign-off's); flow/eco.tcl finds the SRAM outputs over their limit by parsing report text.

Mutant survivors: seven remain and are argued from the code in runs/mutants.rst.

## Release 1.0

Release 1.0 is commit 0a1f763, tagged `v1.0`. It holds 2eb3d3a's files and the figures that S8 recorded in
runs/signoff.csv. Later commits change only the README and the records in doc/ and runs/.

What was run, in one clean checkout with an empty build folder (runs/closure.rst):

1. `make signoff SIGNOFF_ARGS=--record` at 2eb3d3a (S8): setup, synthesis, floorplan, placement, clock tree
   and routing (R4), two ECO rounds (E8), the full sign-off, scan shift, the four-state simulation, the target
   measurements and the SRAM hold report. It took 3 h 26 min on 8 threads.
2. `signoff run signoff/cbt.toml --release` at 0a1f763 (S9): `SIGNOFF PASS cbt: 31 passed; not applicable: frozen, rebuilt, levels`.
3. `make handoff`, `make handoff-check`, `make handoff-check-refuses`, `make handoff-model-check` and
   `make handoff-model-check-refuses` (H1), all passing. The stand-alone constraints gave sign-off's worst slack within 0.33 ps in both
   modes at slow and fast, and the Liberty models agreed with the block in 330 of 330 figures within 5 ps.

Left out: the DRC deck's extra rule sets, which the command leaves out of a release of over 10,000 cells. On
this strip they have run for hours on one core at every attempt; a separate run on E7's GDS, streamed from a
database byte for byte S8's, had written no result when it was stopped at this landing (runs/closure.rst).

Where the delivered items are:

| item | where |
|---|---|
| GDS | build/handoff/cbt.gds, written by `make handoff` (never committed) |
| LEF, final netlist | build/handoff/cbt.lef, build/handoff/cbt.v |
| SPEF and Liberty model at slow, typical and fast | build/handoff/cbt_{slow,typ,fast}.spef and .lib |
| constraints by mode | build/handoff/cbt_func.sdc and cbt_shift.sdc (stand-alone); flow/cbt.sdc (the flow's) |
| setup script | scripts/setup_kit.sh (`make setup`), which drops every 2048x64 view from the run-time kit copy |
| flow library | flow/ (Tcl) and the Makefile |
| run records | runs/ (runs.rst, closure.rst, excerpts in runs/closure/, signoff.csv) |
| integration notes, interface, specification | doc/integration.rst, doc/interface.rst, doc/specification.rst |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its sign-off: only SIGNOFF PASS
signs off. It also uses OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys 0.69 with `read_slang`,
Verilator 5, Icarus Verilog 13, KLayout (layout pictures), Python 3.11 with NumPy, and the IHP SG13G2 PDK in
`$PDK_ROOT`. `make setup` builds a run-time copy of the PDK and of the flow's platform without any 2048x64 view,
and every flow step and sign-off run reads that copy.

## Test command

    bash tests/run_ci.sh

It builds the run-time kit copy, runs `signoff run signoff/cbt.toml --only lock,design,bench,mutants,coverage`
and the model's self-checks, runs the flow through placement (`make ci-flow`: synthesis, floorplan, grid, scan,
placement, the supply check, the floorplan and scan check and the setup script's refusal), then
`signoff run --early` on the placed database and the four-state simulation. `.ci/run` installs what it needs and
calls it.

## Building

`make eco` runs the whole flow (setup, synthesis, floorplan, placement, clock tree, routing, GDS and the two ECO
rounds, 3 h 0 min on 8 threads in S8); `make signoff` adds the full sign-off run and the project's own
checks (scan shift, four-state simulation, target measurements and the SRAM hold report), and `make handoff`
writes the hand-off views to build/handoff. Both rebuild the ECO rounds first; to judge an existing build
without that, give make `-o eco -o route -o cts -o place -o floorplan -o synth -o setup`. Other targets:
`check-floorplan`, `scan-shift`, `check-four-state`, `measure-targets`, `sram-hold`, `power-sources`,
`report-place-timing`, `worst-paths`, `handoff-check`, `handoff-model-check` and `layout-png`, each with a `-refuses` target that shows it failing on a bad input where
one exists. The sign-off run needs about 25 minutes, mostly DRC and LVS; `patience = 4` in signoff/cbt.toml
gives its tools room on this strip.
