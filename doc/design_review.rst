=========================
Rutland-CBT design review
=========================

The plan was reviewed against the statement of work before any design work, by working concrete cases through it
and recomputing its budgets. Eleven faults were shown (DR1 to DR11). The changes that followed (the programmable
broadband lag, the snapshot at search start and the reset handling of the register port) were reviewed the same
way and gave four more (DR12 to DR15). DR16 was found in the interface check after release 1.0 and is fixed in
release 1.1 by a functional ECO. The plan for release 2.0 (power recovery with release 1.1's function, pins and
outline) was reviewed the same way and gave five more (PR1 to PR5). Its clock tree and gates were reviewed again
once they were planned, which gave TR1 to TR3. Every fix is part of *Rutland-CBT specification* and *Rutland-CBT
interface*. The bench runs named below are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - ``disp_ready`` is held low for longer than a ping. The next ping is searched, the one after closes, and
       its first sums reach the peak unit while the earlier results are still waiting, so two pings mix with no
       fault.
     - high
     - A search starts only after the resolver has sent all four words of the previous ping. A window that
       closes meanwhile waits with ``smp_ready`` low.
     - Bench run stalls
   * - DR2
     - No beam is above threshold, so the tracking mean divides by zero and the centre jumps. The bottom then
       sits far off centre, every beam peaks on an edge and is faulted, and the centre never recovers.
     - high
     - With no beam above threshold the centre holds and LOST_COUNT counts the ping. An edge peak above
       threshold counts with its edge lag, which moves the window back onto the echo.
     - Bench run tracking
   * - DR3
     - The flow platform's copy of the SRAM Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF instead of
       0.064 pF. Every A_DOUT pin breaks it, repair cannot help, and the electrical check fails.
     - high
     - The setup script, the flow and every sign-off configuration use the kit's own SRAM Liberty, and the setup
       script refuses a view whose A_DOUT limit is below 0.064 pF.
     - The setup script's refusal test, and the first placed run (no capacitance violation on A_DOUT)
   * - DR4
     - ``rst_n`` asserts while a read acknowledge crosses back to ``reg_clk``. The core clears its acknowledge
       and read data, the synchroniser still passes the acknowledge, and the master reads a 0 that was never
       stored.
     - medium
     - The core side of the handshake is reset by ``reg_rst_n`` only. An answered request completes with its
       data from before the reset, and a new request waits until the core leaves reset.
     - Bench run core_reset
   * - DR5
     - With tracking on, software writes the centre during a search and the tracking update overwrites it at
       the end of the ping. A write in the same cycle as the update has no defined winner.
     - medium
     - The tracked centre is kept apart from CENTRE. A software write since the last copy wins at the next copy,
       also in the update's cycle, and that ping's update is dropped.
     - Bench runs tracking and registers
   * - DR6
     - At 4 lanes the search takes twice the 8-lane bound that was locked. With no delay word the short pass
       cannot form its sums. At 12 lanes the passes reach lag +33, so +31 is no longer an edge.
     - medium
     - The bounds follow the lane count read from CAPABILITY. At 12 lanes the slots above +31 are masked. The
       short pass no longer needs a delay word (see DR12).
     - Model self-test (identical results at 4, 8 and 12 lanes), bench run latency
   * - DR7
     - The broadband lag register is set to 2 while the datapath forms only lag 1, so the estimate is halved and
       a displacement of 7.30 cycles comes out as 3.30 with no fault.
     - medium
     - The lag was fixed at one sample and the gain carried the scaling. This fix is replaced by DR12.
     - Bench run broadband, model self-test
   * - DR8
     - The lag delay line gives the smaller lags their words one or two cycles after the four-cycle point, so an
       assertion of four cycles on every lane operand fails, or is weakened without notice.
     - medium
     - The bound runs from the read address to the lane operand register. The delay line behind that register
       reuses words already read, and the assertion sits on the register.
     - Read-depth assertion in every bench run, and its planted fault tests/faults/extra_read_stage.patch,
       which must fail it
   * - DR9
     - A pass that starts at n = 0 gives the delayed lags samples 1 to 512 while their neighbours sum 0 to 511,
       a ripple as large as the peak's curvature.
     - low
     - A pass runs n from -(S-1) to 511 and discards the current words for n < 0, so every lag sums exactly
       n = 0 to 511.
     - Bench run limits (window start 0 and 1,536, impulse echo), model self-test
   * - DR10
     - ``reg_rst_n`` during a search empties both buffers under one rule and leaves the core running under
       another, so two pings are lost.
     - low
     - Only ``rst_n`` empties the buffers. ``reg_rst_n`` alone leaves the core untouched.
     - Bench run port_reset
   * - DR11
     - The SRAM input hold at the slow corner is up to 1.14 ns. With a 0.5 ns clock tap and a 0.35 ns
       clock-to-output, A_DIN misses hold by about 0.3 ns.
     - low
     - The SRAM clock tap is about 1.0 ns ahead at slow. The hold-buffer budget comes from the slow tables at the
       tree's real clock slew, and hold is repaired at both corners.
     - Run S4 (runs/route.rst): after routing the banks' clocks arrive 0.82 to 0.85 ns ahead of the mean
       register leaf at slow, and the worst SRAM input hold slack is 0.122 ns at slow and 0.107 ns at fast with
       sign-off's extraction, with 25 hold buffers against a budget of 17; sign-off's hold check at every corner
   * - DR12
     - The broadband lag is fixed at one sample. The gain then multiplies the lag-one phase noise by the ping
       interval, and an error of 1/4,096 turn already gives the wrong phase integer without a fault.
     - high
     - BB_LAG is programmable from 1 to 512. The short pass reads the current buffer twice per term, at n and
       n-D on alternate cycles, in 2 x 512 cycles.
     - Bench run broadband, model self-test
   * - DR13
     - The configuration is copied at the window's end. While a stalled output holds a ping's results, the next
       window closes and replaces the configuration that the waiting ping still uses.
     - medium
     - The snapshot is taken at search start, after the previous ping's fourth word and tracking update.
     - Bench run stalls
   * - DR14
     - ``reg_rst_n`` asserts while a write crosses to the core. A port whose request registers are reset can
       present a cleared or half-cleared request, which writes a register that was never addressed. During a
       read, a core side that enters reset first can clear the read data that the port still takes.
     - medium
     - The port's request registers have no reset and do not load during the port reset. ``reg_rst_n`` is
       synchronised on assertion as well as release in each clock domain, so the core's write strobe, the clock
       gate enables and the bundle load change only at their own clock's edges. The written register ends at
       the old or the new value, the write fires at most once, and a repeated identical write is harmless.
       The read-data hold register has no reset either, so a read that the port still acknowledges after the
       core side has entered reset carries the value read.
     - Bench run port_reset (including ``reg_rst_n`` just after a read is taken); the handshake bench (reset
       inside a write, strobes only at ``clk`` edges)
   * - DR15
     - ``rst_n`` asserts in the cycle in which a read is performed, so the read data mixes old and reset bits.
     - medium
     - ``rst_n`` is synchronised on assertion as well as release, and register access stops one cycle before
       the core reset asserts. A read returns the old value or the reset value.
     - Bench run core_reset
   * - DR16
     - A driver polls STATUS once for idle and reads bits [2:0] as 0 in the cycle in which the peak unit hands
       over to the phase unit, or the phase unit to the resolver. It reprograms the block while the ping is still
       processed. The sequencer's start condition reads the same gap, so only timing keeps the next search from
       starting inside it.
     - high
     - STATUS[1] also includes the done pulses of the peak and phase units, so it stays at 1 from the start of a
       search to the end of the resolver. The change is one OR gate in front of ``post_busy``, added to release
       1.0's layout by the ECO in flow/busy_fix.tcl.
     - Bench run status_poll (fails on release 1.0's RTL, planted as fault busy_gap) and the post-processing
       busy assertion
   * - PR1
     - A new gate on the status group whose enable is one cycle late moves a STATUS busy edge by a cycle.
       ``equiv`` and ``rtl`` compare release 2.0's netlist with its own RTL and pass, and the status poll case
       reads each handoff once, so it can miss the moved edge.
     - high
     - Only exact enables. Release 2.0's final netlist is also proved against release 1.1's RTL, with clock
       gates proved as enables, and any register that differs is listed with the reason its value is never
       seen.
     - Scratch sign-off run of ``rtl`` and ``equiv`` against release 1.1's RTL on release 2.0's final netlist
       (``make release-1-1-proof``). On A2's routed database, on A5b's final one and on A6's (the clean run of
       fb9d4da, proved in A6s on the same database) only the 512 bank output registers differ, which the
       specification's gate table explains. On C3's (the clean run of 691896b, with the register file fixes)
       the registers of those fixes differ too, each listed with its reason in the README's target table.
   * - PR2
     - A gate judged at placement with sign-off's power check fails, because that check needs a routed and
       extracted database. A plain ``report_power`` clocks every gated register at the constraint's rate, so no
       gate shows a saving. A longer ping lowers the power at the same energy, and the ping bound leaves 954
       cycles.
     - high
     - A project estimate from a netlist simulation of the locked workload, calibrated once against release
       1.1's 46.07 mW and labelled an estimate. Energy is a target too, and the ping and latency cycles stay
       release 1.1's.
     - Calibration line in the power record, and ``workload_energy_nj`` and the bench cycles in the README's
       target table. The estimate could not build A1's and A2's netlists (a simulator fault, mended in
       bd6bc2c's clock gate model), so A2 was judged by sign-off's power check after routing. A5's tree gave
       32.952 mW estimated (``make power-estimate`` on A5's base/4_cts, 72d66ce), with the bench's cycles
       unchanged.
   * - PR3
     - A gate for a bank read register near a strip end takes its enable and ``scan_en`` across 1.5 to 1.9 mm,
       timed at the gate's early clock pin, and the worst such check has +0.119 ns. Operand isolation would put a
       gate on the +0.103 ns worst path for about 5% of idle lane cycles.
     - medium
     - Every enable is launched from a register of the same unit one cycle ahead, and no logic goes between
       the operand registers and the multipliers. SCE and GATE slack is reported at placement.
     - Placed-timing report of every SCE and GATE pin (``make report-place-timing``). After A2's tree the worst
       was -0.041 ns (``scan_en`` to the operand gate's SCE, which sign-off holds at 0 in func), and no GATE pin
       failed. After A5's tree the worst SCE is -0.039 ns on the same gate and the worst GATE +1.591 ns
       (``u_regs/u_config_gate``).
   * - PR4
     - A shallower tree or smaller clock buffers shorten the 2.08 to 2.40 ns insertion that the SRAM clock taps
       lead by about 1.0 ns. A_ADDR and A_DIN need up to 1.14 ns of hold at slow, so hold buffers on 608 inputs
       would follow inside a fixed outline.
     - medium
     - The SRAM clock advance and an A_CLK slew of at most 0.35 ns are hard limits on any tree change, and a new
       tree structure goes through this review first.
     - ``make sram-hold`` at both corners after the clock tree and in the final run. A2: A_ADDR hold +0.942 ns
       at slow and +0.342 ns at fast with no hold buffers, A_CLK slew 0.047 ns, but an advance of 1.45 to 1.54
       ns, which is listed as open. A6's final database (clean run of fb9d4da): advance 1.030 to 1.112 ns,
       A_CLK slew 0.048 ns, A_ADDR hold +0.499 ns at slow and +0.191 ns at fast with one hold buffer next to
       the pins. C3's (clean run of 691896b): advance 0.956 to 1.028 ns, A_CLK slew 0.049 ns, A_ADDR hold
       +0.320 ns at slow and +0.089 ns at fast with 9 hold buffers next to the pins.
   * - PR5
     - A clean run of release 1.1's commit beside the new lock fails ``lock`` after four hours, because that
       commit's tb/ is release 1.0's bench. An extra-rule DRC run at 12 threads leaves ten cores idle, since the
       command runs at most four KLayout jobs on a die this size.
     - low
     - Release 1.1 is rebuilt under a parent lock that holds only the limits, and the extra-rule run uses
       ``-j 5`` beside one other run.
     - Verdict of the release 1.1 clean run (R1: SIGNOFF PASS), and the extra-rule run's record: ``-j 5``
       beside A5b alone, on its round 1 GDS, stopped before the front-end set, LU.c, LU.c1 and LU.d1 finished;
       then ``-j 5`` on A6's GDS beside A6, and for part of the time beside other runs too (A6s's proof,
       hand-off and release run, two CI runs): LU.d1 finished as well, and the front-end set, LU.c and LU.c1
       were stopped after 148 minutes (runs/power.rst). Then ``-j 6`` on the trial's GDS of the register file
       fixes (equal to C3's but for header time stamps) beside C3 and its follow-up runs: the front-end set
       finished with 0 markers after 128 minutes, and LU.c and LU.c1 were stopped without a result after 4 h
       34 min (runs/register_fix.rst)

   * - TR1
     - If the tree builder treats a new gate as one more leaf, the gate's registers lag the free leaves by the
       gate and one more buffer (about 0.7 ns at slow, 1.05 ns for a bank output gate spread along 800 um of
       data pins). The operand path out of the bank output registers then loses about 0.37 ns.
     - high
     - The builder balances through every gate, taking each gate's branch delay as the gate's insertion delay.
       The branches are measured after the tree is built.
     - Register clock arrival by branch in ``make report-place-timing PLACE_TIMING_STAGE=4_cts``. On release
       2.0's first tree every gated branch's mean lay within -0.37 and +0.10 ns of the free leaves (release
       1.1: -0.13 and +0.02 ns).
   * - TR2
     - The lane result registers behind their second gate load the accumulator at the edge at which it reloads.
       At fast their clock lags by about 0.27 ns against a minimum clock-to-output of 0.13 ns, so hold fails on
       416 flops, and shift hops from free flops into the bank output registers fail the same way.
     - medium
     - The same balancing, and hold repair at both corners in both modes, with the hold buffers counted
       against the power they cost.
     - Hold at fast in sign-off's func and shift modes, and the hold buffer count of each run in the power
       record
   * - TR3
     - The SRAM clock advance is taken against the mean register leaf of each bank. With 64 of a bank's 78
       flops behind the output gate, that mean moves with the gate, while the request registers that launch
       A_ADDR and the enables can sit elsewhere, so the figure can read well above the hold that the inputs
       really have.
     - medium
     - SRAM input hold is judged on the hold slack of every SRAM input at both corners, which does not depend on
       which leaves the advance is taken against.
     - ``make sram-hold`` at both corners on the routed database. A2: A_ADDR hold +0.942 ns at slow and
       +0.342 ns at fast.
   * - TR4
     - A2's SRAM clock advance after routing was 1.45 to 1.54 ns against the mean register leaf, not about
       1.0 ns: the gates deepened the register tree (mean leaf 2.56 ns) while the sg13g2_buf_16 tap root and
       rows brought A_CLK to 1.02 to 1.11 ns. Adding tap delay costs the read path the same time and the SRAM
       inputs' hold at fast.
     - medium
     - Tap root and rows back to sg13g2_buf_8 and a delay line of three sg13g2_buf_8 ahead of the root (about
       0.43 ns by A2's stage delays). A2's read path had +2.31 ns at slow on sign-off's extraction and its
       A_ADDR hold +0.342 ns at fast, so both keep a margin; hold repair at both corners stays in the flow.
     - ``make measure-targets`` and ``make sram-hold`` at both corners on the routed database. A3 (3fc599d),
       round 1's routed database with the flow's extraction: advance 0.990 to 1.111 ns; ``make sram-hold`` has
       not run on A3.
   * - TR5
     - The tree builder left registers on trunk nets beside the next level's buffers. On A2 the clock pin of
       ``u_writer/store_q``, 584 um from its sg13g2_buf_8, had 190 ps of slew at typical against 150 ps.
     - medium
     - After the tree, a register on a clock net that also drives a clock buffer or gate, and more than 100 um
       from the net's driver, moves onto a new sg13g2_buf_4 beside it (flow/clock_trunk_sinks.tcl). On A2's
       tree that rule finds 8 registers; leaf nets are left alone.
     - Sign-off's clock slew check. A3 (3fc599d) moved 8 registers onto their own leaf driver; no sign-off check
       has run on A3, so the clock slew is not yet judged.
   * - TR6
     - The tree builder can hang a leaf far from the buffer above it. In C4 (35f2587) an sg13g2_buf_8 drove four
       leaves, the farthest 1,300 um away, and the bank 0_3 request registers behind it arrived 0.543 ns after
       the mean register arrival at slow, against sign-off's 0.5 ns for registers on port paths.
     - medium
     - Each ECO round grows by one size the first tree buffer above the leaf of any ``clk`` register more than
       0.4 ns after the mean at slow, for up to three passes, leaving buffers that hang on a clock gate alone
       (flow/eco.tcl, 1ef7c20).
     - Sign-off's clocks check. C5, the clean run of 1ef7c20: port skew 0.423 ns at slow, with ``rdata_hold``
       behind ``u_hold_gate`` now the latest register.

Later fixes replaced parts of earlier ones. The programmable lag of DR12 removes the fixed one-sample lag of DR7
and the one-word delay line that DR6 required for the short pass at 4 lanes. The snapshot at search start (DR13)
changes DR5's rule from a write since the last window's end to a write since the last copy.
