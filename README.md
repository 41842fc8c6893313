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

The design is **not signed off**. The closure run S6 (runs/closure.rst) ends SIGNOFF FAIL on two small misses,
both listed in signoff/pending: setup at the slow corner is -0.006 ns on three peak-unit endpoints, and one
buffer output (fanout7653/X) drives 301.7 fF against its 300 fF limit at slow. Every other check passed, and
the project's own scripts passed on the same database. A second ECO round on S6's database is the next step and
has not been run. RTL freeze stands at 70ebf96; the only RTL change since is the CBT_LANES define (398c461),
which leaves the 8-lane netlist unchanged.

S6 was made in a clean checkout with an empty build folder: `make route` at 9e63ae5 and 93336c3 (run R3), then
`make eco` (one round, E5) and `make signoff SIGNOFF_ARGS=--record` at b1b433a, which wrote runs/signoff.csv.
The flow files that each stage reads are the same at all three commits and at the landed commit.

| target | specification | measured | run, commit |
|---|---|---|---|
| cells | 34,455 sizing count, 45,734 flow synthesis (locked bound 64,000) | 45,734 synthesised; 52,788 placed after the tree, repair, one ECO round and the antenna diodes | S6, b1b433a |
| lanes | 4, 8 or 12 | 8 built; the bench also runs the 4- and 12-lane blocks | S6 bench, b1b433a |
| result latency | 512 x 32 + 2,048 = 18,432 cycles | 17,616 | S6 bench, b1b433a |
| ping throughput | 512 x 32 + 4,096 = 20,480 cycles | 19,526 | S6 bench, b1b433a |
| read address to lane operand | 4 cycles at most | 4, held by the assertion in `cbt_read_mux`; the planted extra stage fails the bench | S6 faults, b1b433a |
| placed timing, func, slow, scan in | WNS no worse than -0.44 ns | +0.046 ns, TNS 0 (ideal clocks, placement parasitics) | R3 (runs/closure.rst), 93336c3 |
| core clock, setup | 8.70 ns at slow, 1.08 V, 125 C, 5% OCV | **-0.006 ns** in func at slow (3 endpoints in u_peak); typical +1.901, fast +2.897; shift met | S6, b1b433a |
| hold | met at every corner | +0.056 ns at fast, +0.099 typical, +0.179 slow, in func and shift | S6, b1b433a |
| register clock | 40 ns, asynchronous | met; crossings by set_max_delay met | S6, b1b433a |
| slew, capacitance, fanout | Liberty limits, fanout 8 | slew and fanout met; **one pin over**, fanout7653/X 301.7 fF against 300 at slow; every A_DOUT net within 64 fF; every port buffered | S6, b1b433a |
| utilisation | 53% at the floorplan | 52.79% at the floorplan; 58.74% at the end | S6 measure-targets, b1b433a |
| outline | 4:1, die area at most 3,520,000 um2 | 4.0000:1, 3,749.76 x 937.44 um (3,515,200 um2) | S6, b1b433a |
| layers | Metal1 to TopMetal1, TopMetal2 empty | TopMetal2 carries no wire; held by sign-off's routing check | S6, b1b433a |
| clock tree | balanced from the centre | clk leaves at 2.076 to 2.396 ns (mean 2.270) at slow, extracted | S6 measure-targets, b1b433a |
| SRAM clock advance | about 1.0 ns at slow | 0.981 to 1.055 ns on the mean register leaf | S6 measure-targets, b1b433a |
| SRAM input hold | met at both corners | A_ADDR +0.247 ns slow, +0.147 ns fast, with no hold buffers | S6 sram-hold, b1b433a |
| static IR drop | 3% a rail, from the TopMetal1 pins | 0.098% worst rail (1.18 mV), fed at the assumed TopMetal2 crossings | S6, b1b433a |
| power | reported | 46.1 mW on the workload at typical (clock 18.1 mW) | S6, b1b433a |
| DRC, LVS | clean, no waiver | main and wells rule sets clean, no waiver; LVS clean. The extra rule sets are left out (see below) | S6, b1b433a |
| coverage | 90% of lines and branches | 97.6% lines, 95.3% branches | S6, b1b433a |

Closed in S6: lock, design, bench, size, coverage, mutants, gate-level simulation, structure, crossings,
placement, antenna, equivalence, grid, parasitics, macros, corners, constraints, clocks, exceptions, SDC, power,
routing, IR drop, the RTL comparison, LVS, DRC (main rules), the goals (outline included) and the planted fault.
Hold is met at every corner in both modes. Of S4's electrical misses, the SRAM output load, the scan port
buffers and the clock fanout are closed at their cause (runs/closure.rst). The project's own scripts passed on
the final database: scan shift through all eight chains (930 shift cycles, 0 wrong bits), the four-state
simulation, the target measurements and the SRAM hold report. `make worst-paths` records the ten worst setup
and hold paths by unit.

Open:
- Setup at slow, -0.006 ns on three endpoints, and one capacitance pin at 301.7 fF (signoff/pending). The ECO
  round's repair reached +0.108 ns on its own estimate before its antenna rounds added 120 diodes. A second
  round has not been run.
- Release 1.0 has not been made: the hand-off views, `make handoff-check` and `make handoff-model-check` have
  not been run on S6's database (they were developed and run on S4's, where the stand-alone constraints gave
  sign-off's slack within 1.9 ps and the Liberty models missed the block by up to 7.4 ps on three scan outputs).
- The DRC deck's extra rule sets are left out of the full run (`extra_rules = false`), as the command does for
  a release of over 10,000 cells. They have not been run on R3's GDS. On R1's first ECO round, four of the six
  sets finished with no marker and the front-end and latch-up sets were still running after about 5 hours.
- STATUS bits 2:0 read 0 for one cycle at each of the two handoffs inside post-processing (found while the
  interface was checked against the RTL; *Rutland-CBT interface* tells software to poll twice). This is RTL
  behaviour under the freeze and has not been changed.
- The mutant check elaborates the design at 8 lanes only, so the 12-lane bench runs (`lag_window`) cannot
  catch survivor 28 (`lag <= LAST_LAG` in `cbt_peak`) there, although that run fails on the mutant at 12 lanes
  when built by hand.

Mutant survivors: seven remain and are argued from the code in runs/mutants.rst.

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

`make eco` runs the whole flow (setup, synthesis, floorplan, placement, clock tree, routing, GDS and the ECO
round, about 3 hours on 8 threads); `make signoff` adds the full sign-off run and the project's own
checks (scan shift, four-state simulation, target measurements and the SRAM hold report), and `make handoff`
writes the hand-off views to build/handoff. Both rebuild the ECO rounds first; to judge an existing build
without that, give make `-o eco -o route -o cts -o place -o floorplan -o synth -o setup`. Other targets:
`check-floorplan`, `scan-shift`, `check-four-state`, `measure-targets`, `sram-hold`, `power-sources`,
`report-place-timing`, `worst-paths`, `handoff-check`, `handoff-model-check` and `layout-png`, each with a `-refuses` target that shows it failing on a bad input where
one exists. The sign-off run needs about 25 minutes, mostly DRC and LVS; `patience = 4` in signoff/cbt.toml
gives its tools room on this strip.
