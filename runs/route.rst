Full flow, first sign-off and ECO
=================================

R1 took the design at f144b5c (RTL of 70ebf96) through placement, clock tree, routing and GDS with the flow of
b83030b, on 8 cores. Synthesis, floorplan, placement and the tree took 11 minutes, routing 58 minutes.

Placement and clock tree
------------------------

Placed timing in func at the slow corner, with scan flops, clock gates, 5% derates and 0.26 ns of uncertainty,
on placement parasitics with ideal clocks (`make report-place-timing`):

.. code-block:: text

   worst slack max 0.110
   tns max 0.000
   u_resolver/difference[31]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    8.080    7.970    0.110 (MET)

The tree gave these figures (`make measure-targets` on 4_cts.odb, placement parasitics, slow corner):

.. code-block:: text

   FIGURE clk insertion delay        min 1.447, mean 1.646, max 1.795 ns over 4713 register leaves
   FIGURE reg_clk insertion delay    min 0.371, mean 0.371, max 0.371 ns over 74 register leaves
   FIGURE tap advance                min 1.131, max 1.131 ns against the mean clk leaf, target about 1.0 ns

The SRAM clock pins sit on their own four-level tap, so every bank sees the edge 1.13 ns ahead of the mean
register leaf (1.05 ns ahead of its own bank registers). Hold repair at both corners put in 155 buffers, 20 of
them on A_ADDR nets; the SRAM input hold slack is in *Rutland-CBT specification*, section Hold buffers on SRAM
inputs. The design had 52,391 cells after the tree.

Routing
-------

Global routing ended without overflow (Metal2 41%, Metal3 40%, Metal4 16%, Metal5 20% used) and with the
flow's WNS at -0.05 ns after its own repair. Detailed routing reached 0 violations in four iterations (22
minutes); antenna repair then took two more rounds of repair and routing and ended with 0 net and 0 pin
violations.

First sign-off run (S1)
-----------------------

`signoff run signoff/cbt.toml` on the finished database, with the tap buffers renamed apart from their nets
(yosys had refused the netlist with ``Cannot add cell `\sram_clk_root' because a signal with the same name was
already created``). Every check passed except these:

.. code-block:: text

   FAIL  electrical   4 of 19 items passed
     fail slew/func/slow_1p08V_125C: 62 pins over; worst u_peak/_07192_/C 3.294 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 102 pins over; worst u_search_seq/rd_addr0[0]$_DFF_PN0_/Q 487.8 fF (at most 300)
     fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_0_reg_clk/X 16 (at most 8)
   FAIL  slack        38 of 39 items passed
     fail setup/func/slow_1p08V_125C: -0.73534 ns (at least 0), u_peak/index[0]$_DFFE_PN0P_/Q to
          u_peak/left_mag[36]$_DFFE_PN0P_/D; 144 of 15002 endpoints miss, by 41.19 ns in all

Static IR drop was 0.11% on VDD and 0.12% on VSS, fed only at the assumed TopMetal2 crossings, against the
block's share of 1.5% and the limit of 3%. LVS, routing, antenna, grid, crossings, equivalence, gate-level
simulation and power passed. Hold passed in both modes at every corner.

The setup misses are the peak unit's per-beam write enables: a decode of ``index`` drives chains of
sg13g2_buf_1 fanout buffers (0.5 to 0.8 ns a stage) into a few hundred registers, and routed wires made them
slower than the placement estimate. The capacitance misses are long nets from single flops to all eight banks
(the read address) and across the channel; the flow repaired them on its own estimate, which sign-off's
extraction exceeds by up to 60%. The fanout misses are root buffers of the register and gated trees that drive 16
buffers each.

ECO (E1)
--------

The first ECO round ran on the routed database of R1. flow/eco.tcl works on the routed database with sign-off's SPEF of it (`make eco`): it splits each clock net of
more than eight sinks with a second sg13g2_buf_16, then runs repair_design, setup and hold repair, legalises with
every unchanged cell locked, removes the wires of the nets of new, resized or moved cells and routes them again
incrementally, then refills. Its own figures on the routed database:

.. code-block:: text

   worst slack max -0.735            (before)
   eco: 4 clock nets split
   [INFO RSZ-0038] Inserted 66 buffers in 117 nets.          (slew, capacitance, fanout)
   final |  0 |  71 |  0 |  0 | 21 | +0.0% | 0.053 | ...      (setup)
   [INFO RSZ-0032] Inserted 10 hold buffers.
   eco: 329 nets to route again

Sign-off on the result (S2, `signoff run signoff/cbt.toml --out build/signoff/cbt_eco` on the round's
finished database) brought setup from -0.735 ns to -0.049 ns:

.. code-block:: text

   FAIL  slack        38 of 39 items passed
     fail setup/func/slow_1p08V_125C: -0.049193 ns (at least 0), u_peak/fit_beam[1]$_DFFE_PN0P_/Q to
          u_peak/work_a[25]$_DFFE_PN0P_/D; 3 of 15002 endpoints miss, by 0.0633 ns in all
   FAIL  electrical   4 of 19 items passed
     fail slew/func/slow_1p08V_125C: 22 pins over; worst wire4592/A 2.934 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 47 pins over; worst fanout7723/X 468.6 fF (at most 300)
     fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_0_u_writer/data_clk/X 16 (at most 8)
   FAIL  antenna      0 of 1 items passed
     fail nets: 26 nets break an antenna rule: bank_data0[13] on Metal3 at u_read_mux/wire7690/A
          (ratio 212.49, at most 200.00) and 25 more

.. list-table::
   :header-rows: 1

   * - Figure
     - S1 (routed)
     - S2 (ECO round 1)
   * - Setup WNS, func, slow
     - -0.735 ns
     - -0.049 ns
   * - Setup endpoints missing
     - 144
     - 3
   * - Slew, capacitance, fanout pins over (func, slow)
     - 62, 102, 4
     - 22, 47, 4
   * - Antenna nets
     - 0
     - 26
   * - Hold
     - met at every corner
     - met at every corner

The round repaired on its own estimate of the nets it changed, which sign-off's extraction again exceeded,
and the clock split only looked at nets marked as clocks, so the gated roots of the writer's trees were
missed. The rerouted nets were not checked for antennas. The second round therefore adds 20% slew and
capacitance margins, 0.1 ns of setup margin, splits every net driven by a tree buffer, and repairs antennas
after routing, as the flow's own routing stage does.

After the round, the scan shift simulation (`make scan-shift` on the round's 6_final.odb) passed through all
eight chains (930 shift cycles, 0 wrong bits), so the hold buffers on scan inputs kept the chains intact.
S2's DRC deck (its extra rule sets run on one core each) had not finished after more than 80 minutes when the
session ended, so DRC is open; S1's deck run was stopped unfinished to free the cores for the ECO.

A second round (E2) runs with the changes above, from round 1's routed database. It was still in its antenna
repair and routing when the session ended, so it has no sign-off figures yet.

Hand-off views
--------------

flow/handoff.tcl was run by hand on round 1's finished database, one session a corner (typ, slow, fast), as
`make handoff` does after the ECO rounds. It wrote the netlist (9.9 MB), the abstract LEF, the SPEF (52,867 nets)
and a Liberty timing model for each corner; `make handoff` itself, which also copies the GDS and the
constraints, has not been run as a whole.

Rebuild from the committed flow (R2)
------------------------------------

R1's database had been made before the tap script named its buffers apart from their nets, so a clean
checkout of eb09786 was built again to routing in a build folder of its own (`make route`, 8 threads). It
took 62 minutes: placement 10, the tree 3, global route 11 and detailed route 55 (with two antenna rounds).
Every figure that R1 gave came out the same: placed WNS +0.110 ns (`make report-place-timing`), utilisation
52.79%, outline 4.0000:1, and the tree's insertion delay and tap advance below (`make measure-targets` on
4_cts.odb, placement parasitics). Routed setup at sign-off's extraction was again -0.735 ns.

.. code-block:: text

   FIGURE clk insertion delay        min 1.447, mean 1.646, max 1.795 ns over 4713 register leaves
   FIGURE tap advance                min 1.131, max 1.131 ns against the mean clk leaf, target about 1.0 ns

ECO rounds on R2 (E3 and E4)
----------------------------

`make eco` then ran both rounds of flow/eco.tcl as committed at 3717303 on R2's database. Round 1 found all
four clock roots (the writer's three gated roots and ``reg_clk``) and put their sixteen sinks behind two new
buffers each; the last session's split had found no pins on the writer's escaped names and left the root at
fanout 9 where it did work. Its own figures:

.. code-block:: text

   round 1 (E3)                                   round 2 (E4)
   worst slack max -0.735                         worst slack max -0.060
   eco: 8 clock split buffers                     eco: 0 clock split buffers
   Inserted 133 buffers in 213 nets.              Inserted 35 buffers in 97 nets.
   setup final WNS +0.097 (margin 0.1)            setup final WNS +0.102 (margin 0.1)
   Inserted 15 hold buffers.                      Inserted 3 hold buffers.
   eco: 653 nets to route again                   eco: 100 nets to route again
   antennas 27, 6, 2, 1, 0, 0 over five rounds    antennas 8, 3, 0, 0, 0, 0 over five rounds

The rounds took 95 and 82 minutes on 8 threads, extraction and finishing included, most of it in detailed
routing. The antenna loop ran all five rounds both times, because repair_antennas returns 1 even when it finds
nothing, and each extra round cost 6 to 8 minutes of routing. 025c2fb lets check_antennas end the loop.

A sign-off of round 1 alone (`signoff run --only slack,electrical,antenna -D variant=eco1`) gave:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.0597 ns (at least 0), u_reg_port/bundle_addr[1]$_DFFE_PP_/Q to
        u_regs/rdata_hold[10]$_DFFE_PN0P_/D; 1 of 15002 endpoints miss
   fail slew/func/slow_1p08V_125C: 28 pins over; worst u_bank_1_1/u_sram/u_macro/A_DIN[7] 1.579 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 31 pins over; worst fanout7738/X 547.9 fF (at most 300)
   antenna: no net over the limit

The capacitance misses sat on buffers that the round's own repair_design had put in. With only the extraction
read, every net that repair creates falls back to wire-load models (EST-0027 in the round's log), so those
nets looked light, and after routing they were not. Repair also leaves a macro's output alone, so the SRAM
A_DOUT pins over their 64 fF limit stayed. Round 2 repaired the first kind on the new extraction, and made a
few more of them. flow/eco.tcl at 49394eb now estimates every net from placement after the incremental route
starts and reads the extraction over that, so that changed nets are estimated again from placement, and it
buffers each A_DOUT pin over its limit. Run through repair on E3's database, that left one capacitance
violator where there had been 15, and no EST-0027. It has not been routed or signed off.

Two exploratory runs of round 2 on R1's round 1 ran in the shared build folder. The first ended right after
the router's post-processing with no message (its output went to /dev/null and its log is buffered); the
same script, rerun with its output kept, passed that point. The cause is not known. The round now writes a
checkpoint after its first routing and keeps its output in eco.out.

Sign-off after round 2 (S4)
---------------------------

`make signoff` on round 2's database (sign-off configuration of 22d5e50, with the deck's extra rule sets left
out) gave SIGNOFF FAIL with 26 checks passed. Setup, antenna and DRC failed only on their pending rows, under
which nothing was left, and the run record had no row yet; both are mended in the commit that records this
run. The one real miss is electrical:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1378 s
   FAIL  drc          3 of 4 items passed, 1422 s
           fail pending/*: nothing fails under the pending row cbt:drc:*: remove the row
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   OPEN  electrical   12 of 19 items passed, 255 s
           fail capacitance/func/slow_1p08V_125C: 16 pins over; worst fanout7857/X 374.3 fF (at most 300),
                wire7850/X 358.1 fF (at most 300)
           fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst u_bank_1_1/u_sram/u_macro/A_DOUT[48]
                64.68 fF (at most 64)
           fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1],
                scan_out[0], scan_out[1], scan_out[2] and 4 more
   figures: setup_slack_ns=0.034716 hold_slack_ns=0.051845 power_mw=45.988 ir_drop_pct=0.1199 drc_violations=0

.. list-table::
   :header-rows: 1

   * - Figure
     - S2 (R1, ECO round 1)
     - S4 (R2, ECO rounds 1 and 2)
   * - Setup WNS, func, slow
     - -0.049 ns, 3 endpoints
     - +0.035 ns
   * - Hold WNS (fast)
     - met
     - +0.052 ns
   * - Slew, capacitance, fanout pins over (func, slow)
     - 22, 47, 4
     - 0, 16, 0
   * - Antenna nets
     - 26
     - 0
   * - DRC
     - not finished
     - main and wells rules clean; extra rule sets not run
   * - LVS
     - clean
     - clean

The same `make signoff` then ran the project's scripts on the final database. The scan shift passed through
all eight chains (930 shift cycles, 0 wrong bits), the four-state simulation passed, and every target that
measure-targets judges passed. After routing the SRAM tap leads the mean register leaf by 0.82 to 0.85 ns and
each bank's own leaves by 0.71 to 0.81 ns, against 1.13 ns at the tree on placement parasitics. Both trees came out slower once routed and
extracted, the tap more so (A_CLK from 0.52 to 1.32 ns, the mean register leaf from 1.65 to 2.15 ns). Hold on the SRAM inputs (`make sram-hold`, sign-off's extraction):

.. code-block:: text

   A_ADDR    72 pins, worst hold slack 0.122492 ns at slow, 25 hold buffers next to the pins, -0.130 ns without them, budget 17 hold buffers
   A_DIN    512 pins, worst hold slack 0.615822 ns at slow, 0 hold buffers next to the pins, 0.616 ns without them, budget 0 hold buffers
   A_ADDR    72 pins, worst hold slack 0.107005 ns at fast, 25 hold buffers next to the pins, -0.011 ns without them, budget 1 hold buffers

The A_ADDR launch registers (``u_bank_*/addr_q``) sit on register-tree leaves that arrive early, so the
advance that their pins see is smaller than the bank average, and a few need one hold buffer at slow. The
budget by the floorplan method is 17 buffers at slow and 1 at fast. Repair put in 25; it worked at both
corners with a 50 ps margin, which the method does not count.

The extra rule sets of the deck ran on their own (`signoff run --only drc -D variant=eco1`, before the
configuration left them out) on the GDS of R1's first ECO round, which has the same floorplan and nearly the
same cells. Four of the six sets, and the main and wells sets, finished with no marker; the front-end set
(NW, Act, Gat and the rest) and the latch-up set (LU.c) were still running after more than four and a half
hours each, one core each, when the session closed. They are not known on any GDS of this design.

`make handoff` wrote the views from round 2's database, each Liberty model in a session of its own on the
extraction of its corner, with the input driver left out of the constraints it read: cbt.gds, cbt.lef, cbt.v,
cbt.sdc, and cbt_typ, cbt_slow and cbt_fast as .lib and .spef.

A second full run on the same database, with `--record` (S5, `signoff run signoff/cbt.toml -D variant=eco2
--record`), gave the same checks and figures and wrote runs/signoff.csv, which sign-off's record check compares
later runs with. It was started before the pending rows were brought up to date, so it failed on the same three
empty rows as S4.
