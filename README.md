# Rutland-CBT

Rutland-CBT is the ping-to-ping coherent bottom tracker of a Doppler velocity log SoC. It stores two
consecutive pings of four-beam complex baseband in eight 512x64 SRAMs (four banks per ping buffer),
cross-correlates them over 64 lags around the predicted delay on eight complex multiply-accumulate lanes,
finds each beam's magnitude peak, takes the carrier phase there, fixes the whole number of carrier cycles with
a within-ping broadband estimate, and sends one along-beam displacement per beam. It is one flat block, `cbt`,
for IHP SG13G2 at 115 MHz (8.70 ns).

There is no layout picture yet: the flow has not placed the design.

The specification is in doc/ (`specification.rst`, `interface.rst`, `design_review.rst`,
`integration.rst`). The RTL is in rtl/, the reference model and case generator in model/.

## Status

The design is **not signed off**. The RTL passes its self-checking testbench: `signoff run signoff/cbt.toml
--only lock,design,bench` passes (all nine runs), and the mutant check passes its bars. The flow has not yet
placed, timed or routed the design, so every physical target is open.

| target | specification | measured | run, commit |
|---|---|---|---|
| cells | about 32,000 (ceiling 64,000) | 34,455 at LANES 8 (plain Yosys count, no scan or buffers) | runs/sizing.rst, b970bb0 |
| lanes | 4 to 12 | 8 | bench, b1e102f |
| result latency | 512 x 32 + 2,048 = 18,432 cycles | 17,612 | bench run latency, b1e102f |
| ping throughput | 512 x 32 + 4,096 = 20,480 cycles | 19,525 | bench run workload, b1e102f |
| read address to lane operand | 4 cycles at most | 4, held by the assertion in `cbt_read_mux` in every run; the planted extra stage fails the bench | signoff faults, b1e102f |
| core clock | 8.70 ns at slow, 1.08 V, 125 C with OCV | not measured | open |
| register clock | 40 ns, asynchronous | not measured | open |
| utilisation | 53% at the floorplan | not placed | open |
| outline | 4:1 | not placed | open |
| static IR drop | 3% a rail | not analysed | open |

Closed: lock, design, bench and mutants in sign-off; the planted read-stage fault is caught; the lane count
(8); the reference model's self-checks (`python3 model/test_model.py`, 23 of 23, identical results at 4, 8 and
12 lanes over all nine cases written by `python3 model/make_cases.py`).

Open: the flow (flow/ and the Makefile are in as work in progress and are not run by CI), the setup script's
refusal test, floorplan, scan, placement, clock tree, routing, GDS, power and IR drop, coverage, gate-level
simulation, the other sign-off groups, and the project's own scan, four-state and target scripts.

Mutant survivors at b1e102f, still to get better tests: a stuck `busy && loading` condition in `cbt_phase`
(line 101); `peak_mag` in `cbt_peak` losing its reset; `lag <= LAST_LAG` stuck at 1 in `cbt_peak` (the
12-lane mask, which the 8-lane bench cannot reach); the `FIT_SETUP` case item inverted in `cbt_peak`; the
tracking-update condition inverted in `cbt_regs` (line 229); `tag_d1` in `cbt_read_mux` losing its reset or
bit 10 stuck at 1; and `start` stuck at 1 on the bundle load in `cbt_reg_port`. The bench runs at 8 lanes
only; the 4- and 12-lane runs were made outside sign-off and are not repeated by CI.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its sign-off: only SIGNOFF PASS
signs off. It also uses Verilator 5, Yosys 0.69 with `read_slang`, OpenROAD and OpenROAD-flow-scripts,
Python 3.11 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Test command

    bash tests/run_ci.sh

It runs `signoff run signoff/cbt.toml --only lock,design,bench,mutants` and the model's self-checks; `.ci/run` installs what it needs and calls
it.
