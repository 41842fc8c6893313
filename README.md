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

The design is **not signed off**. The last full sign-off (run S4, runs/route.rst) ends SIGNOFF FAIL: every
miss that remains is capacitance and port buffering in the electrical check, listed in signoff/pending, and
the other failures in that run are the pending rows that had nothing left under them, since removed, and the
run record, since written by a second run with `--record` (S5) to runs/signoff.csv. RTL freeze is declared at 70ebf96, the last RTL change (the resolver's two-cycle
product); since then an RTL change needs a reason from a report, a review or a failing test.

Run S4 was made in a clean checkout with an empty build folder: `make route` at eb09786, `make eco` at 3717303
and `make signoff` and `make handoff` at 22d5e50. The flow files that each stage reads are the same at all
three commits. The ECO script changed after it (49394eb, 025c2fb, 8eb8bb6) and has not been run through routing since.

| target | specification | measured | run, commit |
|---|---|---|---|
| cells | about 32,000 (locked ceiling 64,000) | 45,734 synthesised; 53,022 placed after the tree, repair, two ECO rounds and 255 antenna diodes | S4, 22d5e50 |
| lanes | 4 to 12 | 8 | S4 bench, 22d5e50 |
| result latency | 512 x 32 + 2,048 = 18,432 cycles | 17,616 | S4 bench, 22d5e50 |
| ping throughput | 512 x 32 + 4,096 = 20,480 cycles | 19,526 | S4 bench, 22d5e50 |
| read address to lane operand | 4 cycles at most | 4, held by the assertion in `cbt_read_mux`; the planted extra stage fails the bench | S4 faults, 22d5e50 |
| placed timing, func, slow, scan in | WNS no worse than -0.44 ns | +0.110 ns, TNS 0 (ideal clocks, placement parasitics) | R2 (runs/route.rst), eb09786 |
| core clock, setup | 8.70 ns at slow, 1.08 V, 125 C, 5% OCV | +0.035 ns in func at slow; typical +1.92, fast +2.89; shift met | S4, 22d5e50 |
| hold | met at every corner | +0.052 ns at fast, +0.104 typical, +0.122 slow, in func and shift | S4, 22d5e50 |
| register clock | 40 ns, asynchronous | met, crossings by set_max_delay met | S4, 22d5e50 |
| slew, capacitance, fanout | Liberty limits, fanout 8 | slew and fanout met; 16 capacitance pins over at slow (worst 374 fF against 300), A_DOUT[48] at 64.7 fF against 64 at fast; 9 scan ports without a port buffer | S4, 22d5e50 |
| utilisation | 53% at the floorplan | 52.79% (synthesised cells and macros over the core); 58.78% at the end | S4 measure-targets, 22d5e50 |
| outline | 4:1 | 4.0000:1 (3,749.76 x 937.44 um) | S4 measure-targets, 22d5e50 |
| layers | Metal1 to TopMetal1, TopMetal2 empty | TopMetal2 carries no wire; held by sign-off's routing check | S4, 22d5e50 |
| clock tree | balanced from the centre | clk leaves at 1.881 to 2.404 ns (mean 2.148) at slow, extracted | S4 measure-targets, 22d5e50 |
| SRAM clock advance | about 1.0 ns at slow | 0.82 to 0.85 ns on the mean register leaf, 0.71 to 0.81 ns on each bank's own leaves (1.13 ns at the tree, placement parasitics) | S4 measure-targets, 22d5e50 |
| SRAM input hold | met at both corners, buffers against the budget | A_ADDR +0.122 ns slow, +0.107 ns fast with 25 hold buffers; budget by the floorplan method 17 at slow, 1 at fast; other inputs need none | S4 sram-hold, 22d5e50 |
| static IR drop | 3% a rail (block share 1.5%) | 0.11% VDD, 0.12% VSS, fed at the assumed TopMetal2 crossings | S4, 22d5e50 |
| power | reported | 46.0 mW on the workload at typical (clock 18.0 mW) | S4, 22d5e50 |
| DRC, LVS | clean, no waiver | main and wells rule sets clean, no waiver; LVS clean. The extra rule sets are left out (see below) | S4, 22d5e50 |
| coverage | 90% of lines and branches | 97.6% lines, 95.3% branches | S4, 22d5e50 |

Closed in S4: lock, design, bench, size, coverage, structure, crossings, placement, antenna, equivalence,
parasitics, grid, setup and hold slack at every corner in both modes, corners, macros, mutants (seven survivors
argued below), gate-level simulation, constraints, clocks, exceptions, SDC, power, routing, IR drop, the RTL
comparison, LVS, DRC (main rules), the goals and the planted fault. The project's own scripts passed on the
final database in the same `make signoff`: the scan shift through all eight chains (930 shift cycles, 0 wrong
bits), the four-state simulation, the target measurements and the SRAM hold report. `make handoff` wrote the
GDS, LEF, netlist, constraints, and Liberty and SPEF at typical, slow and fast.

Open:
- Electrical (signoff/pending): the capacitance misses sit on buffers that the second ECO round sized on
  wire-load models, plus one SRAM output. flow/eco.tcl now estimates such nets from placement and buffers SRAM
  outputs; tried through repair only. The nine scan ports meet a flop or its output without a port buffer.
- The DRC deck's extra rule sets are left out of the full run (`extra_rules = false`), as a release of over
  10,000 cells does: on this strip their front-end and latch-up sets did not finish in two hours. Run on their
  own on an earlier GDS of the same floorplan (first ECO round of R1), four of the six sets finished with no
  marker, and the front-end and latch-up sets were still running when this session closed.
- Two locked limits read differently from the statement of work (the cell count and the IR-drop share); they
  stand as pending rows of the project's own.
- The SRAM clock advance came out at 0.82 to 0.85 ns after routing, under the planned 1.0 ns; the tap's own
  routed wire is slower than its estimate at the tree. Hold and setup are met with it.

Mutant survivors: seven remain and are argued from the code in runs/mutants.rst. Six change nothing at the ports
at 8 lanes; the seventh (`start` stuck at 1 in `cbt_reg_port`) shows only to a register master that changes its
request while waiting for the acknowledge, which the interface forbids, so no compliant test can kill it.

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

`make eco` runs the whole flow (setup, synthesis, floorplan, placement, clock tree, routing, GDS and the two
ECO rounds, about 4 hours on 8 threads); `make signoff` adds the full sign-off run and the project's own
checks (scan shift, four-state simulation, target measurements and the SRAM hold report), and `make handoff`
writes the hand-off views to build/handoff. Both rebuild the ECO rounds first; to judge an existing build
without that, give make `-o eco -o route -o cts -o place -o floorplan -o synth -o setup`. Other targets:
`check-floorplan`, `scan-shift`, `check-four-state`, `measure-targets`, `sram-hold`, `power-sources`,
`report-place-timing` and `layout-png`, each with a `-refuses` target that shows it failing on a bad input where
one exists. The sign-off run needs about 25 minutes, mostly DRC and LVS; `patience = 4` in signoff/cbt.toml
gives its tools room on this strip.
