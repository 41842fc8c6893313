Release 2.0 power record
========================

Release 2.0 re-implements the block for lower power with release 1.1's function, pins and outline. The
target is sign-off's ``power_mw`` at most 41.4 mW on the locked workload at typical, in func mode at 8.70 ns,
and ``workload_energy_nj`` at most 90% of release 1.1's, with the ping and latency cycles unchanged. This record
keeps the baseline, the estimate's calibration and each attempt, each with its run and commit.

Baseline
--------

Release 1.1's figures come from sign-off run S10 (release 1.1's clean run at 217846d, 8 threads):
``power_mw`` 46.067, ``workload_energy_nj`` 40,128 over 871,087.5 ns, with 18.107 mW of clock, 12.112 of
registers, 8.886 of combinational logic, 6.963 of SRAMs and 0.014 of leakage. runs/power/signoff_s10.txt is
``make power-table-signoff`` on S10's per-instance table, by unit and class. The specification's Power section
condenses it.

The activity of the same workload (sign-off's annotation and the estimate's simulation agree) gives the
gating efficiency by unit: 52.9% of all register clock edges were gated off, but 0% in the banks, the read mux,
the sequencer and the port, and 12.9% in the lanes. The largest groups clocked in most cycles that load rarely
were the bank output registers (512 flops, under 0.001 Q toggles per edge in the banks not read), the lane
result registers (416 flops, 0.0007), the read-data hold and port registers (32 each), the three counters of
the register file (16 each), the pass base (14) and the tracked centre (12). The full list is at the end of
runs/power/estimate_s10_place.txt.

Estimate and its calibration
----------------------------

``make power-estimate`` (scripts/power_estimate.sh, at 4b82477) writes a stage's netlist, simulates the locked
workload on it in Verilator through tests/power/power_dump.sv, and reads the SAIF into OpenROAD at typical. It
ran twice on S10's final database:

.. list-table:: Calibration on S10's database, mW
   :header-rows: 1

   * - Class
     - Sign-off S10
     - Estimate, placement parasitics
     - Estimate, sign-off's SPEF
   * - Clock tree (cells and clock nets)
     - 18.064
     - 18.240
     - 18.296
   * - Clock gates
     - 0.040
     - 0.040
     - 0.040
   * - Registers (clock pins and data)
     - 12.142
     - 11.974 (8.958 and 3.016)
     - 11.984 (8.960 and 3.024)
   * - Combinational
     - 8.847
     - 9.486
     - 9.338
   * - SRAMs
     - 6.959
     - 6.939
     - 6.939
   * - Leakage
     - 0.014
     - 0.014
     - 0.014
   * - Total
     - 46.067
     - 46.693
     - 46.611

Every class is within 7%, so one factor serves: 46.067 / 46.693 = 0.9866, taken from the placement-parasitics
run because that is how the estimate is used before routing. The simulated workload lasts 871,087.5 ns, as in
sign-off, so the calibrated energy equals sign-off's 40,128 nJ. The estimate leaves out glitches and the few
toggles of the SRAM read data (the timer passes no activity along the SRAM's clock-to-output arc).

Folded design, no power change (F1)
-----------------------------------

F1 is ``make signoff NUM_CORES=4`` in a clean clone of 3c11806, the fold of release 1.1 into the base. At the
clock tree its estimate is 46.066 mW (46.692 raw, runs/power/estimate_fold_cts.txt), the same as release 1.1's
routed database to within 0.01 mW, so the new placement moved power by less than the estimate resolves.

Attempts
--------

A1 (1c3020e) adds the 19 exact clock gates of the specification's Scan and clock gating section to the folded
RTL, with the stock clock tree. A2 (ba64d3a) adds the smaller clock tree of the Clock tree section and the
faster SRAM tap root. Both ran ``make cts NUM_CORES=4`` in clean clones, and A2 went on through routing.

.. list-table:: After the clock tree, func at slow with placement parasitics (``make report-place-timing PLACE_TIMING_STAGE=4_cts``)
   :header-rows: 1

   * - Run
     - Worst setup slack (ns)
     - Hold buffers added in the tree stage
     - Free leaves, mean and latest (ns)
     - Gated branches against the free mean (ns)
   * - Release 1.1 (S10's flow at 217846d)
     - +0.056
     - 155
     - 2.386, 2.639
     - -0.132 to +0.024
   * - A1
     - +0.049
     - 357
     - 2.722, 3.309
     - -0.170 to +0.170
   * - A2
     - -0.041 (scan_en to the operand gate's SCE, a path that sign-off holds at 0 in func)
     - 300
     - 2.765, 3.346
     - -0.366 to +0.097

The latest free leaves in both attempts are the bank request registers at the strip ends, now 14 free flops
per bank once the output registers sit behind their gate. Their late clock gives the SRAM inputs more hold, not
less.

The estimate could not judge A1 or A2. Verilator 5.046 stops with an internal error
(``V3Localize.cpp:210: AstVarRef not under function``, at the bench's clock process) when it builds either
netlist with tracing on, in SAIF, VCD and FST alike. It builds them without tracing, and with -O0, whose C++
then took over 25 minutes for its precompiled headers alone before it was stopped. Turning tracing off for the
bench's lines or scope did not help, and a small netlist with nested gates and the same clock process built
and ran. The attempts are therefore judged by sign-off's own power check on A2's routed database, and the
savings at the clock tree stand unmeasured.
