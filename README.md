# Rutland-CBT

Rutland-CBT is the ping-to-ping coherent bottom tracker of a Doppler velocity log SoC. It stores two
consecutive pings of four-beam complex baseband in eight 512x64 SRAMs (four banks per ping buffer),
cross-correlates them over 64 lags around the predicted delay on eight complex multiply-accumulate lanes,
finds each beam's magnitude peak, takes the carrier phase there, fixes the whole number of carrier cycles with
a within-ping broadband estimate, and sends one along-beam displacement per beam. It is one flat block, `cbt`,
for IHP SG13G2 at 115 MHz (8.70 ns).

There is no layout picture yet: the flow has not placed the design at this commit.

The specification is in doc/ (`specification.rst`, `interface.rst`, `design_review.rst`,
`integration.rst`). The RTL is in rtl/, the reference model and case generator in model/.

## Status

The design is **not signed off**. At this commit the RTL of every unit, the reference model, the documents
and the sign-off configuration are in. The testbench, the constraints, the setup script and the flow are not,
so nothing has been simulated at the top level, timed or placed.

| target | specification | measured | run, commit |
|---|---|---|---|
| cells | about 32,000 (ceiling 64,000) | 34,455 at LANES 8 (plain Yosys count, no scan or buffers) | runs/sizing.rst, b970bb0 |
| core clock | 8.70 ns at slow, 1.08 V, 125 C with OCV | not measured | open |
| register clock | 40 ns, asynchronous | not measured | open |
| result latency | 512 x 32 + 2,048 = 18,432 cycles at 8 lanes | not measured (no bench yet) | open |
| ping throughput | 512 x 32 + 4,096 = 20,480 cycles at 8 lanes | not measured | open |
| read address to lane operand | 4 cycles at most | 4 by construction, assertion in `cbt_read_mux`; not yet run | open |
| utilisation | 53% at the floorplan | not placed | open |
| outline | 4:1 | not placed | open |
| static IR drop | 3% a rail | not analysed | open |

Closed: the locked limits are copied in (`signoff run ... --only lock` passes); design.json names real RTL
files; the full RTL lints clean in Verilator; the lane count is chosen (8). The reference model's self-checks
(`python3 model/test_model.py`) pass, 23 of 23, including identical results at 4, 8 and 12 lanes over all nine
cases; the cases in tests/cases are written by `python3 model/make_cases.py`. No case has run against the RTL.

Open, each listed in signoff/pending: the testbench, the constraints and the flow configuration. A setup script
(scripts/setup_kit.sh) is in but not yet run by make or CI. Not started:
the setup script that removes the 2048x64 views, scan insertion, floorplan, placement, clock tree, routing,
GDS, power and IR drop, and the project's own scan, four-state and target scripts.

The echo writer presented its write data in the same cycle as the write address, while the bank registers the
address once more, so back-to-back words would have been written one address out of step. The writer now has a
third data stage that lines the data up with the bank's request register. This was found and fixed by reading
the RTL against the specification; no simulation has shown it yet.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its sign-off: only SIGNOFF PASS
signs off. It also uses Verilator 5, Yosys 0.69 with `read_slang`, OpenROAD and OpenROAD-flow-scripts,
Python 3.11 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Test command

    bash tests/run_ci.sh

It runs `signoff run signoff/cbt.toml --only lock,design,bench`; `.ci/run` installs what it needs and calls
it.
