==========================
Rutland-CBT specification
==========================

Rutland-CBT is the ping-to-ping coherent bottom tracker of the Doppler velocity log SoC. It stores two
consecutive pings of four-beam complex baseband, cross-correlates them over 64 lags around the delay predicted
from the last velocity, finds the magnitude peak of each beam and takes the carrier phase there. A within-ping
broadband estimate then fixes the whole number of carrier cycles, and the block sends one along-beam displacement
per beam. It is hardened flat as the block ``cbt`` on IHP SG13G2 at 115 MHz, with eight 512x64 single-port SRAMs
(four per ping buffer). At eight lanes it counts 34,455 cells in the plain sizing count and 45,734 in the flow's
own synthesis, as given in section Planned size.

What is seen at the ports and registers is specified in *Rutland-CBT interface*.

Data flow
=========

The front end delivers one 64-bit word per sample time. The echo writer stores each ping's 2,048-word window in
one of two buffers, and the buffers alternate between the current and the previous ping. When a window closes and
the other buffer holds the ping before it, the search sequencer reads both buffers, one word from each per cycle,
and the lanes multiply and accumulate. The peak unit takes the lane sums lag by lag, the phase unit runs CORDIC on
the peak sums and the broadband sums, and the resolver forms the displacement words and the next search centre.

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - Module
     - Function
     - Instances
   * - ``cbt``
     - Top level, wiring and the three reset synchronisers
     - 1
   * - ``cbt_echo_writer``
     - Accepts the sample stream, hunts for ``smp_first``, counts the window, writes the target buffer and holds
       ``smp_ready`` low while a search needs the buffers
     - 1
   * - ``cbt_bank``
     - One bank: the bank-local request register, the SRAM wrapper, the output register at the SRAM pins and the
       AND gating by the registered read flag
     - 8 (``u_bank_B_K``)
   * - ``cbt_sram_512x64``
     - Wrapper of RM_IHPSG13_1P_512x64_c2_bm_bist with every BIST input tied to 0, the bit mask all ones and
       A_DLY at 1
     - 8
   * - ``cbt_search_seq``
     - Ping state, search start, pass and lag counters, read addresses and tags for both buffers, the short pass
     - 1
   * - ``cbt_read_mux``
     - Per buffer an OR across its four gated banks, the swap between current and previous, the operand registers
       and the lag delay line
     - 1
   * - ``cbt_lane``
     - Complex multiply of the current sample by the conjugate of the previous one, 26-bit I and Q accumulate,
       result register
     - ``LANES``
   * - ``cbt_peak``
     - Streaming magnitude peak per beam with both neighbours, parabolic interpolation with a serial divider
     - 1
   * - ``cbt_phase``
     - Iterative CORDIC atan2, shared by the four peak sums and the four broadband sums
     - 1
   * - ``cbt_resolver``
     - Phase integer, displacement, output stream and the tracked search centre
     - 1
   * - ``cbt_regs``
     - Register file in the ``clk`` domain with the configuration snapshot, status, counters and per-beam results,
       and the core side of the register handshake
     - 1
   * - ``cbt_reg_port``
     - The ``reg_clk`` side of the register port
     - 1
   * - ``cbt_sync``, ``cbt_reset_sync``, ``cbt_clock_gate``
     - Two-stage synchroniser, reset synchroniser, wrapper of ``sg13g2_slgcp_1``
     - as needed

``LANES`` is 4, 8 or 12, and 8 is the default. The lanes cover four beams by S = ``LANES``/4 lag slots, and the
lane with index slot x 4 + beam works on that beam at that slot. The default is the lane count whose cell count
lies nearest the estimate of about 32,000 cells, and the first synthesis confirmed 8 (section Planned size). The
CAPABILITY register reports the value built, so the testbench and the latency bound follow it.

Echo buffers
============

Each buffer is a row of four banks. Bank k of a buffer holds samples 512k to 512k+511 of one window at address
sample[8:0], with all four beams in one 64-bit word, so sample[10:9] selects the bank. For example, sample 1,300
of a window lies in bank 2 at address 276.

A write request (``wr_valid``, ``wr_buffer``, ``wr_addr``) leaves the writer from its write register and passes the
bank-local request register on its way to the SRAM. The write data has no register in the bank. It drives A_DIN of
all eight banks straight from the writer and must arrive at the same SRAM edge as its address, so the writer
presents ``wr_data`` one cycle after ``wr_valid`` and ``wr_addr``. A write and a read never address the same buffer
in one cycle, because the writer is held during a search. The bank gives the write priority anyway.

Ping sequence
=============

After ``rst_n`` both buffers are empty and buffer 1 is marked current, so the first window goes to buffer 0. The
writer always fills the buffer that is not current, and at the end of every complete window the roles swap.

First ping
   Words before the first ``smp_first`` after reset are accepted and dropped. The word with ``smp_first`` starts
   a window at index 0, and the window is complete after 2,048 accepted words. The first complete window is only
   stored, because there is no previous ping to correlate with. The writer goes straight back to hunting for the
   next ``smp_first`` with ``smp_ready`` high.

Searched ping
   When the next window completes, the sequencer marks a search as pending and the writer drops ``smp_ready`` at
   the edge that accepts the 2,048th word. The search starts once the post-processing of the previous ping is
   idle, which means its fourth displacement word has been accepted and its tracking update is done. At that
   start the configuration snapshot is taken (window start, centre, gain, threshold, broadband lag and the
   tracking enable), so every register write before it counts for this ping and every later write for the next.
   When the sequencer issues the last read of the short pass it resumes the writer, and ``smp_ready`` rises on
   the next edge. The next window can then be stored while this ping's results are post-processed.

Dropped window
   A word with ``smp_first`` that arrives while a window is still short of 2,048 words ends that window. The
   short window is dropped, DROP_COUNT counts it, the sequencer forgets the previous ping, and the new window
   starts at index 0 in the same buffer. The new window is then treated as a first ping, so no search follows
   it. The tracked centre, CENTRE_USED and a CENTRE write not yet taken by a snapshot are kept.

Stalled output
   The search only starts when the resolver has sent all four words of the previous ping. If ``disp_ready`` stays
   low, the next window closes, waits in its buffer and keeps ``smp_ready`` low. Results of two pings therefore
   never mix, and because the snapshot is taken at search start, a stalled ping keeps its own configuration to
   the end.

Delay search
============

A search runs P = ceil(64/S) passes (64, 32 and 22 passes at 4, 8 and 12 lanes). Pass p covers the lag slots
L0 to L0+S-1 with L0 = -32 + pS. In every cycle of a pass the sequencer reads the current buffer at index start+n
and the previous buffer at index start+n+centre+L0+S-1, where start is the window start and centre the search
centre of the snapshot. The operand register of the previous word is followed by a delay line of S-1 words, and
slot s takes the word delayed by S-1-s loads, so slot s pairs the current sample at start+n with the previous
sample at start+n+centre+L0+s. A pass runs n from -(S-1) to 511, the current words read for n < 0 only fill the
delay line and are not accumulated, and every lag therefore sums exactly the 512 terms n = 0 to 511. A pass takes
512+S-1 cycles, and passes follow each other without a gap.

An index outside 0 to 2047 produces no SRAM read, and the word is zero. At 12 lanes the last pass covers lags 31
to 33, and its slots above +31 are skipped by the peak unit, so the peak unit sees exactly the lags -32 to +31 at
every lane count. At the end of each pass the lanes move their sums to the result registers and start the next
pass at once. The results of a pass are read out to the peak unit during the following pass.

The short pass forms the broadband estimate, the autocorrelation of the current ping at the lag D given by
BB_LAG (1 to 512 samples). It reads only the current buffer and takes two cycles per term. In cycle A it reads
the word at start+n into the current operand, and in cycle B it reads the word at start+n-D into the previous
operand, for n = 0 to 511. Only the lanes of slot S-1 accumulate, on the B cycles, so the short pass takes
2 x 512 cycles at every lane count and needs no delay line. Reading the lagged word again is cheaper than holding
up to 512 words in a delay line.

The lag matters because the resolver multiplies the broadband phase by the ratio of the ping interval to D. At
D = 1 and a 2,048-sample interval that ratio is 2,048, and a phase error of only 1/4,096 turn in the lag-one sum
already moves the estimate by half a carrier cycle, which picks the wrong integer. Software sets D as long as the
largest expected Doppler allows (the phase over D samples must stay within half a turn) and sets GAIN to match.

Read pipeline
=============

The read address is the sequencer's registered sample index. It reaches the lane operand register in exactly four
cycles. Bank select and the fan-out to the lanes across the strip share the last cycle, because the SRAM access
fills the one before it.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Edge
     - Register
     - Path in the cycle before it
   * - 1
     - Bank-local address and enables (12 bits a bank)
     - From the sequencer across the strip, up to 1.8 mm
   * - 2
     - The SRAM's own input latch
     - Local, inside the bank's footprint
   * - 3
     - Bank output register, 64 bits at the SRAM pins
     - SRAM access, 6.3 to 6.7 ns at the slow corner, so no logic is allowed here
   * - 4
     - Lane operand register
     - AND gating by the read flag, the OR across the row, the swap between current and previous, and the route
       to the operand registers at the centre of the strip

The lag delay line behind the operand register reuses words that have already been read, so it is not part of the
read path. The read-depth assertion in ``cbt_read_mux`` checks, for every read the sequencer issued, that the
one-hot bank flag of exactly that bank arrives with the word at edge 4, and that no flag arrives for a read that
was not issued. A pipeline stage added anywhere between the address register and the operand register fails it.

Each lane registers its product one edge after the operand register, accumulates on the next, and moves the sum
to its result register on the edge after the last term. The accumulate is a one-cycle loop with a 26-bit adder.

Latency
=======

The latency runs from the edge that accepts a window's last word to the edge that accepts the ping's fourth
displacement word, with ``disp_ready`` high. Its bound is given in *Rutland-CBT interface*, section Latency. The
estimate below adds the passes, the short pass with the pipeline fill (search start, four read cycles, product,
accumulate, dump) and the post-processing (the last peak update, four interpolations, eight CORDIC operations,
the resolver and four output words).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Step
     - 4 lanes
     - 8 lanes
     - 12 lanes
   * - Passes, P x (512+S-1)
     - 64 x 512 = 32,768
     - 32 x 513 = 16,416
     - 22 x 514 = 11,308
   * - Short pass 2 x 512, with fill
     - 1,034
     - 1,034
     - 1,034
   * - Post-processing
     - about 300
     - about 300
     - about 300
   * - Total
     - about 34,100
     - about 17,750
     - about 12,640
   * - Margin against the bound
     - about 710
     - about 680
     - about 670

With the front end offering a word every cycle and ``disp_ready`` high, a ping takes the window, the passes and
the short pass, because the writer is resumed at the last short-pass read and the post-processing overlaps the
next window. That is about 2,048 + 16,416 + 1,024 = 19,490 cycles at 8 lanes, and about 35,840 and 14,380 cycles
at 4 and 12 lanes, each about 1,000 cycles inside the ping bound.

Arithmetic
==========

Every value below is two's complement unless called unsigned. ``>>>`` is an arithmetic shift, which rounds
towards minus infinity. The reference model computes exactly these formulas, and the RTL matches it bit for bit.

Lanes
-----

A lane multiplies the current sample c by the conjugate of the previous sample p, with 8-bit I and Q:

.. code-block:: text

   pi = cI*pI + cQ*pQ
   pq = cQ*pI - cI*pQ

Each 8 x 8 product lies between -16,256 and +16,384, so ``pi`` lies between -32,512 and +32,768 and ``pq``
between -32,640 and +32,640. Both are registered in 17 bits. A lag sums exactly 512 products, so no sum exceeds
512 x 32,768 = 2^24 in magnitude. That bound is reached (every sample -128-128j in both pings gives exactly
+2^24 in I), and a 25-bit accumulator would overflow on it, so the accumulators are 26 bits. The lanes need no
rounding and no saturation.

Magnitude
---------

.. code-block:: text

   mag = max(|I|, |Q|) + ((3 * min(|I|, |Q|)) >> 3)

The result is unsigned, 27 bits wide. It lies between 0.97 and 1.07 of the true modulus. The largest possible
value is 2^24 + (3 x 16,711,680) >> 3 = 23,044,096, which is below 2^25, so the field cannot overflow. A beam's
low fault is ``mag < THRESHOLD`` at its peak.

Peak and interpolation
----------------------

The peak unit receives each beam's lags in increasing order, pass by pass and slot 0 to S-1 within a pass. Lag -32
initialises the best entry with a left neighbour of 0. A lag replaces the best entry only when its magnitude is
strictly greater, so the first of equal maxima wins. The left neighbour is the magnitude of the lag before the
best, and the right neighbour is the magnitude of the lag after it. An edge fault is a best lag of -32 or +31.

After lag +31 of every beam, the subsample offset is interpolated from the parabola through the three magnitudes:

.. code-block:: text

   num   = right - left
   den   = 2 * (2*best - left - right)
   delta = 0                                            if edge or den == 0
         = sign(num) * min(128, floor(|num|*256/den))   otherwise
   fine_lag = lag*256 + delta                           (Q8.8, 16 bits)

For an interior peak the best magnitude is strictly above its left neighbour and at least its right one, so den
is positive and the quotient cannot exceed 128 (half a lag). The clamp and the zero test are kept as guards. The
division is a restoring divider with one quotient bit a cycle. For example, neighbours of 900 and 700 around a
best of 1,000 give num = -200 and den = 800, so delta = -64 and the peak lies a quarter lag below the best lag.

Phase
-----

The phase unit computes atan2 of the four peak sums and the four broadband sums by CORDIC vectoring. The order of
the eight operations is free. A phase is a signed 16-bit fraction of a turn (1/65,536 turn a bit).

.. code-block:: text

   x = I, y = Q (sign-extended to 28 bits), z = 0
   if x < 0:  x = -x,  y = -y,  z = 32768
   for i = 0..15:
       if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + T[i]
       else:       x, y, z = x - (y >>> i), y + (x >>> i), z - T[i]
   phase = z mod 65536, read as signed 16 bits

The table is T[i] = floor(atan(2^-i) / (2 pi) x 65,536 + 0.5):

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - T[i]
     - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1
     - 1
     - 0

The table sums to 18,182, so z stays within 32,768 + 18,182 = 50,950 and a 17-bit signed register holds it.
The CORDIC gain of 1.647 raises a 26-bit input to at most 1.647 x sqrt(2) x 2^24, which fits the 28-bit x and y.
A zero sum takes the ``y >= 0`` branch in every step and gives the phase 18,182.

Resolver
--------

For each beam, in the order 0 to 3:

.. code-block:: text

   est  = (bb_phase * GAIN) >>> 8          16-bit signed x 24-bit unsigned Q16.8, 40-bit product, 32-bit result
   diff = est - peak_phase                 33 bits
   k    = (diff + 32768) >>> 16            rounded half up, clamped to -32767..32767
   disp = k * 65536 + peak_phase           32 bits, Q16.16 carrier cycles

The product is formed in two cycles: the two 16 x 12 halves of GAIN are multiplied in the first and summed
with the upper half shifted by 12 in the second, which gives exactly the 40-bit product. The clamp keeps
``disp`` within 32 bits. The fault bit of the word is the beam's edge fault or its low fault.
GAIN is the ping interval divided by the broadband lag, both in sample times, so that ``est`` is the ping-to-ping
phase predicted from the broadband estimate. Its reset value of 2,048.0 suits a 2,048-sample interval at lag 1.

For example, take a true displacement of 7.30 cycles, a 2,048-sample interval and BB_LAG = 4, so GAIN = 512.0
(0x020000). The broadband phase is 7.30 x 4/2,048 turn, 934 in phase units, and ``est`` = 934 x 512 = 478,208.
The peak phase is 0.30 turn (19,661), so ``diff`` = 458,547, k = 7, and the word is 7 x 65,536 + 19,661 =
0x00074CCD, which reads as 7.3000 cycles.

Tracking
--------

While the snapshot's TRACK bit is set, the resolver computes the next search centre from the integer peak lags
of the beams without a low fault. An edge peak above threshold counts with its edge lag, so a bottom that has
moved off the window pulls the centre back towards it.

.. code-block:: text

   m      = number of beams without a low fault
   mean   = floor((2*sum(peak_lag) + m) / (2*m))      rounded half up
   centre = clamp(centre_used + mean, -2048, 2047)

With m = 0 the centre holds and LOST_COUNT counts the ping. For example, lags of +3, +4 and +4 with the fourth
beam below threshold give mean = floor(25/6) = 4. The tracked centre is kept apart from the CENTRE register, and
the rules for a software write against an update are given in *Rutland-CBT interface*, section Collisions.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Clock
     - Functional mode
     - Shift mode
     - Clocks
   * - ``clk``
     - 8.70 ns (115 MHz)
     - 50 ns (20 MHz)
     - Every unit except ``cbt_reg_port``
   * - ``reg_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - 50 ns
     - ``cbt_reg_port`` and its reset synchroniser

The setup uncertainty is 260 ps on ``clk`` and 1.0 ns on ``reg_clk``, and the hold uncertainty is 50 ps on both.
Timing is checked at the slow corner (1.08 V, 125 C) and at the fast corner, with 5% OCV. Setup limits at the slow
corner, and hold is repaired at both.

``clk`` enters at the centre of the north edge, and its tree is balanced from the centre of the strip. ``reg_clk``
enters at the centre of the south edge and clocks only the port. The SRAM clock pins are tapped ahead of the
register leaves, as described in SRAM clock tap below.

Only two levels cross between the clocks, each through a ``cbt_sync``: the request level into ``clk`` and the
acknowledge level back into ``reg_clk``. The request bundle (address, write enable, write data) and the read-data
hold register are held steady while the levels are up, and they are used at least two destination cycles after
they change. Their paths are therefore constrained with a maximum delay of one period of the destination clock
and never cut, so the flow still keeps them short.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 28 28

   * - Synchroniser
     - Clock
     - From
     - Behaviour
     - Resets
   * - ``u_core_reset``
     - ``clk``
     - ``rst_n``
     - Three stages without reset. Assertion and release are both synchronous, at the third ``clk`` edge, and
       the early output leads by one edge both ways.
     - Every ``clk`` unit except the core side of the handshake
   * - ``u_handshake_reset``
     - ``clk``
     - ``reg_rst_n``
     - Three stages without reset. Assertion and release are both synchronous, at the third ``clk`` edge
     - The request synchroniser and acknowledge level in ``cbt_regs``
   * - ``u_port_reset``
     - ``reg_clk``
     - ``reg_rst_n``
     - Three stages without reset. Assertion and release are both synchronous, at the third ``reg_clk`` edge
     - ``cbt_reg_port``

``test_mode`` bypasses all three, so that the reset pins act on the flops directly during scan test.

A core reset alone returns the core to idle with both buffers empty and every register at its reset value. It
leaves the core side of the handshake running, so a register crossing is never cut in half. A register access
fires only while both the early and the final core reset are high. It therefore stops one cycle before the core
reset asserts, so no access meets the edge at which the register file is cleared, and a request that arrives
during the reset waits until the core leaves it. This is why ``rst_n`` is synchronised on assertion as well as
release, and why it must be held low for at least four ``clk`` cycles with ``clk`` running.

A port reset alone returns both sides of the handshake to idle and leaves the core, its registers and both
streams untouched. The core side of the handshake drives the write enables and clock gates of registers that
``reg_rst_n`` does not reset, and the port side drives the load of the request bundle. Each side therefore enters
and leaves reset at an edge of its own clock, so none of these enables changes between edges. The bundle
registers have no reset and do not load during the port reset, because the core side enters its reset on its
own clock and may still perform the access that was due. A write that meets the reset is then either performed
once as requested or not performed at all, and never written from a cleared or half-cleared bundle. This is why
``reg_rst_n``, like ``rst_n``, must be held low for at least four cycles of each clock with both clocks
running.

The read-data hold register (``rdata_hold``) has no reset either. The core side can enter reset up to three
``reg_clk`` cycles before the port, and the port may by then have sampled the acknowledge level of a read that
the core side performed. It then acknowledges the read at its next edges and loads ``reg_rdata`` from the hold
register, which must still carry the value read. Only an access loads the hold register, and the port takes it
only after that access's acknowledge, so its value before the first access is never seen. What each reset looks
like at the ports is tabled in *Rutland-CBT interface*, section Resets.

Scan and clock gating
=====================

The design has full scan with eight chains. Chain 7 holds the ``reg_clk`` domain, and chains 0 to 6 hold the
``clk`` domain, balanced in length. No chain starts or ends on a synchroniser stage. Shift runs at 20 MHz
on both clocks. The SRAMs are not in the chains, and their contents are undefined after a scan test, because the
bank registers shift random enables into them.

Every clock gate is a ``cbt_clock_gate`` around ``sg13g2_slgcp_1``, whose SCE pin takes ``scan_en``, so scan
shift opens them all. The gates are:

- one per lane, open from the first read of pass 0 to at least eight cycles after the last short-pass read,
- three in the writer, on the word register, the write register and the write data, each open for the word
  that moves into it,
- one on the configuration registers and snapshot, open for a register write or the snapshot,
- one on the per-beam result registers and the centre they belong to, open when a ping's fourth word is accepted,
- one in each post-processing unit, open while that unit works.

Release 2.0 adds the gates below on registers that release 1.1 clocked in every cycle but loaded rarely. Each gate
closes only in cycles where its registers would load their own value, or where nothing reads them before their
next load, so the ports, STATUS and every register read behave exactly as in release 1.1. Every enable is launched
one cycle ahead by a flop of the unit that owns the gate, either directly or through one small gate of that
unit's flops. Shift opens these gates through SCE like all the others, and the bank and the read mux have a
``scan_en`` input for that reason.

.. list-table::
   :header-rows: 1
   :widths: 14 14 20 16 36

   * - Unit
     - Gate
     - Enable
     - Registers gated
     - Why the enable is exact
   * - ``cbt_bank``, each of the 8 banks
     - ``u_dout_gate``
     - ``read_pending_q``
     - ``dout_q``, 64 flops a bank
     - The word reaches the row OR only through the AND with ``sel_q``, and ``sel_q`` is ``read_pending_q`` one
       cycle later. ``sel_q`` is therefore high only after an edge at which ``dout_q`` was loaded, and a stale
       word is never passed on.
   * - ``cbt_lane``, each lane
     - ``u_dump_gate``, clocked from the lane gate's output
     - ``dump_q``
     - ``result_i``, ``result_q``, 52 flops a lane
     - The result registers loaded only when ``dump_q`` was high. Because the gate hangs behind the lane gate, it
       is closed whenever the lane is.
   * - ``cbt_read_mux``
     - ``u_cur_gate``
     - ``tag_d3.ld_cur``
     - ``op_cur``, 64 flops
     - The register held whenever the flag was low. The gate replaces that hold mux, so the bank-to-operand path
       loses a mux and nothing is added between the operand registers and the lane multipliers.
   * - ``cbt_read_mux``
     - ``u_prev_gate``
     - ``tag_d3.ld_prev``
     - ``op_prev[0]`` to ``op_prev[S-1]``, 128 flops at eight lanes
     - The previous word and the lag delay line behind it moved only when the flag was high.
   * - ``cbt_regs``
     - ``u_hold_gate``
     - ``req_seen & !ack_level``, from the request synchroniser's second stage and the acknowledge level
     - ``rdata_hold``, 32 flops
     - ``rdata_hold`` loads only on an access, which is this condition qualified by both core reset phases. The
       reset phases come from ``u_core_reset`` and stay in the register's hold condition, so the gate is open
       for every load.

At eight lanes this is 19 gates over 1,152 flops. Three groups that also toggle rarely stay on the free clock. The
bank request registers (``addr_q`` and the three enables) load from the writer and the sequencer across the
strip, and no register of the bank knows a request a cycle ahead. In ``cbt_regs``, DROP_COUNT, LOST_COUNT,
PING_COUNT and the tracked centre (``tracked``) load on pulses from other units (``window_drop`` from the writer,
``cfg_copy`` from the sequencer, ``lost``, ``ping_done`` and ``track_update`` from the resolver). Registering such
a pulse inside ``cbt_regs`` would move the load by one cycle, and a register read could see that. The
sequencer's pass base (``prev_base``, 14 flops) has no flop that knows its load a cycle ahead, and a new one
registered from the next-state logic would save too little to be worth a register that only an invariant keeps
right.

Planned size
============

The statement of work estimated the block at about 32,000 cells. The first synthesis corrected the planned size,
and the specification carries the two measured counts at eight lanes in the table below as the planned size. The
plain count at eight lanes lies nearest the estimate (25,037 cells at four lanes and 44,031 at twelve), so eight
lanes stay the default. The locked ``cells`` setting of sign-off is a bound on growth, not the size target.

.. list-table::
   :header-rows: 1
   :widths: 18 30 12 12 28

   * - Count
     - Run
     - Cells
     - Flip-flops
     - Method
   * - Sizing count
     - Sizing run at b970bb0, recorded in *First synthesis and lane count*
     - 34,455
     - 4,692
     - Plain Yosys run on the flattened RTL with the default ABC script. No scan, buffering or clock tree.
   * - Flow synthesis
     - Synthesis of rebuild R2 at eb09786
     - 45,734
     - 4,796
     - The flow's own script, with the hierarchy kept. Its flip-flops become scan flops one for one at the
       floorplan.

The sizing count includes the eight SRAMs as cells without area, and the flow's count leaves them out. The flow's
synthesis keeps every unit as a module of its own, so its statistics give the count by unit. The table below is
written from R2's statistics report by scripts/synth_unit_table.py, and its cells are standard cells only.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Unit
     - Instances
     - Cells
     - Flip-flops
     - Buffers
   * - ``cbt``
     - 1
     - 9
     - 0
     - 8
   * - ``cbt_echo_writer``
     - 1
     - 322
     - 234
     - 2
   * - ``cbt_bank``
     - 8
     - 2,003
     - 624
     - 66
   * - ``cbt_sram_512x64``
     - 8
     - 16
     - 0
     - 0
   * - ``cbt_search_seq``
     - 1
     - 910
     - 110
     - 36
   * - ``cbt_read_mux``
     - 1
     - 1,259
     - 228
     - 63
   * - ``cbt_lane``
     - 8
     - 23,296
     - 1,128
     - 1,064
   * - ``cbt_peak``
     - 1
     - 6,774
     - 1,085
     - 558
   * - ``cbt_phase``
     - 1
     - 2,802
     - 210
     - 214
   * - ``cbt_resolver``
     - 1
     - 5,347
     - 391
     - 301
   * - ``cbt_regs``
     - 1
     - 2,627
     - 700
     - 192
   * - ``cbt_reg_port``
     - 1
     - 323
     - 75
     - 20
   * - ``cbt_sync``, ``cbt_reset_sync``, ``cbt_clock_gate``
     - as needed
     - 46
     - 11
     - 2
   * - Total
     -
     - 45,734
     - 4,796
     - 2,526

The plan gave no estimate by unit, only the total, so the comparison with the estimate is made on the whole
block. The sizing count lies 2,455 cells (8%) above the estimate and the flow's count 13,734 cells (43%) above
it. The eight lanes hold half of the flow's count, and the peak unit and the resolver another quarter. With the
SRAMs left out of both, the flow's count lies 11,287 cells above the sizing count. The buffers of the table,
which the flow's synthesis inserts and its floorplan stage removes before placement, account for a fifth of that.
The rest comes from the flow's mapping script on a hierarchy that is not flattened and from the RTL changes
between b970bb0 and R2, and the flow's count has 104 more flip-flops. The two runs were not compared unit by
unit.

Floorplan
=========

Sizes
-----

Every size follows from the cell area, and the only number that the first synthesis changes is that area. We
write A_cell for the synthesised standard-cell area, estimated at 0.55 mm2 until trial synthesis.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Quantity
     - Derivation
     - Value at A_cell = 0.55 mm2
   * - One SRAM
     - 784.48 x 191.34 um
     - 0.1501 mm2
   * - A_macro
     - 8 SRAMs
     - 1.2008 mm2
   * - A_core
     - (A_cell + A_macro) / 0.53
     - 3.303 mm2
   * - Die height h
     - 4:1 die with a core margin of m = 10 um, solving (4h - 2m)(h - 2m) = A_core
     - 921 um
   * - Die
     - 4h x h
     - 3,685 x 921 um
   * - Core
     - (4h - 2m) x (h - 2m)
     - 3,665 x 901 um
   * - Channel between the rows
     - core height - 2 x 191.34 um
     - 519 um
   * - Spare width in a row
     - core width - 4 x 784.48 um - 200 um
     - 327 um

The core is then rounded up to whole rows (3.78 um) and sites (0.48 um). The rows of banks need 3,338 um of
width plus their keep-outs, so below an A_cell of about 0.3 mm2 the rows set the width and the utilisation falls
below 53%. The cells fill the channel to about 29% (0.55 mm2 in 3,665 x 519 um), which leaves room for the read
buses and the hold buffers.

The flow sizes the die from the synthesised netlist by the same rule. In R2 the cells without the synthesis
buffers took 0.600 mm2, which gave 52.79% utilisation on a core of whole rows and sites. The outline that
resulted is given in *Rutland-CBT integration notes*, section Outline.

Placement
---------

.. code-block:: text

   north:   clk  rst_n  smp_*                 (middle gap only)
   +--------------------------------------------------------------------------+
   | [b0.0 R0] [b0.1 R0]   gap   [b0.2 R0] [b0.3 R0]     buffer 0, pins south |
   |   bank registers along the row's pin edge                                |
   |   writer   sequencer   read mux and lanes   peak  phase  resolver        |
   |   bank registers along the row's pin edge    regs   reg port             |
   | [b1.0 MX] [b1.1 MX]   gap   [b1.2 MX] [b1.3 MX]     buffer 1, pins north |
   +--------------------------------------------------------------------------+
   south:   disp_*  reg_*  reg_clk  reg_rst_n  scan_*  test_mode   (middle gap only)

Buffer 0 stands in one row against the north core edge and buffer 1 against the south edge, bank 0 to the west in
both. Buffer 0 is placed unmirrored (R0), so its pins on the macro's lower edge face the channel, and buffer 1 is
mirrored about the x axis (MX) so that its pins face north into the channel. A gap of 200 um in the middle of each
row carries that edge's pins straight into the channel, so no signal crosses a macro. The spare width of a row goes
to the keep-outs between the banks and at the row ends. Each bank's request register sits at its address and
control pins (around x = 390 um of the macro), and its output register runs along the data pins. The read mux, the
operand registers and the lanes sit at the centre of the channel, where the read buses of both rows meet. Macros,
pins, keep-outs and the grid are placed by script from queries on the design, never by the macro placer.

Pins
----

The north edge has 69 signal pins and the south edge 132, 201 in all. They lie only in the middle gap, on the
vertical layers Metal2 and Metal4. At four routing tracks a pin (1.92 um) a 200 um gap offers 104 places per
layer, 208 in all, which holds the south edge with room to spare.

Power grid
----------

The grid uses Metal1 to Metal5 and TopMetal1, and TopMetal2 is left to the chip. Metal1 rails follow the cell
rows. Vertical TopMetal1 straps, a VDD and a VSS strap every 75.6 um, run the full height of the core. They are
the block's supply pins, and the rails join them through via stacks where they cross. Horizontal Metal5 straps,
a VDD and VSS pair every 37.8 um (ten rows), run over the SRAMs, where they cross the SRAMs' vertical Metal4
supply pins (VDD!, VDDARRAY! and VSS!) and join them, since the macros block Metal1 to Metal4. They also join the
TopMetal1 straps above. Metal5 straps were planned across the channel as well, but there they run parallel to
the rails, and the grid generator then counts every row between two of them as a channel that it cannot repair,
so the channel's rails rely on the TopMetal1 via stacks alone. The stacks are 75.6 um apart along each rail, and
the drop analysis shows whether that is enough. VDDARRAY! is connected to VDD.

The static IR drop must stay below 3% per rail from the TopMetal1 pins to every cell and SRAM pin. The project
has one level, so this limit is the block's own and nothing of it is shared out between levels. The analysis
feeds the supply only where the chip's TopMetal2 straps will cross the TopMetal1 pins, at the pitch given in
*Rutland-CBT integration notes*, section Supply.

Power
=====

On the locked workload at typical, in functional mode at 8.70 ns, release 1.1 draws 46.07 mW (sign-off run S10),
or 40,128 nJ over the workload's 871 us. The table splits that figure by class and unit. Sign-off gives each
register one figure. The clock pin column is the project's estimate on the same database, where each flop's
internal power is computed a second time with only its clock pin active, and the data column is the rest of
sign-off's register figure.

.. list-table:: Release 1.1 on the workload, mW (S10). Registers are split by the estimate's share of clock pins.
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Unit
     - Register clock pins
     - Register data
     - Combinational
     - Total with gates and leakage
   * - Lanes (8)
     - 3.77
     - 1.79
     - 6.78
     - 12.37
   * - Banks (8), registers and logic
     - 2.57
     - 0.56
     - 0.47
     - 3.60
   * - Read mux
     - 0.89
     - 0.52
     - 0.37
     - 1.77
   * - Sequencer
     - 0.44
     - 0.13
     - 0.04
     - 0.61
   * - Peak, phase and resolver
     - 0.43
     - 0.05
     - 0.06
     - 0.55
   * - Register file and port
     - 0.55
     - 0.01
     - 0.00
     - 0.56
   * - Writer
     - 0.29
     - 0.12
     - 0.00
     - 0.42
   * - Top-level cells and reset synchronisers
     - 0.03
     - 0.01
     - 1.13
     - 1.17

The remaining classes are the clock tree (cells and the switching of clock nets, 18.06 mW), the 16 clock gates
(0.04 mW), the SRAMs (6.96 mW, almost all of it in the two banks that each search reads) and leakage (0.01 mW).
The clock tree is the largest part, and the register clock pins come next. Half of all register clock edges are
gated off, but the banks, the read mux, the sequencer and the port are clocked in every cycle, and the lanes'
gate is open for 87% of the workload. The SRAMs draw no clock power when neither enable is set (kit Liberty), so
nothing is gained by gating their clock.

Release 2.0 takes two steps, with these savings estimated from the table before any layout run:

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - Change
     - Reason
     - Estimated saving, mW
   * - Bank output registers behind their read flag (8 gates, 512 flops)
     - Each bank is read in about 10% of cycles on average, so 90% of their clock edges and of the tree below
       them go.
     - 3.6
   * - Lane result registers behind the dump flag (8 gates, 416 flops)
     - They load once a pass, and the lane gate is open 87% of the time.
     - 2.8
   * - Operand registers on their load flags (2 gates, 192 flops)
     - They load in every search cycle, so only the 13% idle time is saved.
     - 0.2
   * - Read-data hold register (1 gate, 32 flops)
     - It loads once per register access.
     - 0.2
   * - Clock tree of ``sg13g2_buf_8`` and ``sg13g2_buf_4`` (Clock tree below)
     - The tree draws 18.06 mW, and a plain report on release 1.1's placement halved its clock group.
     - about 7
   * - Extra hold buffers for the gated branches' skew
     - Gated branches sit a few hundred ps off the free leaves.
     - -0.2

Together that is about 13 mW, against the 4.7 mW (to 41.4 mW) that release 2.0 aims for. The changes are judged
after the clock tree with the project's power estimate (``make power-estimate``), a simulation of the workload on
the stage's netlist read into OpenROAD at typical. It is calibrated once, with one factor of 46.067 / 46.693, on
S10's database, where every class came within 7% of sign-off's figure. Its totals are estimates until sign-off's
power check has judged the routed database. The ping and latency cycles stay release 1.1's (19,526 and 17,616),
so that energy falls with power.

Clock tree
==========

The register tree of ``clk`` is built by the flow's tree builder from the centre of the strip, with leaf
clusters of eight sinks, the fanout limit of the cell library. Trunk repeaters stand every 200 um and are
``sg13g2_buf_8``, and every leaf driver is an ``sg13g2_buf_4``. A clock gate is a sink of the tree above it and
the root of its own branch, so a closed gate stops every buffer below it.

Release 1.1 used the builder's own choice, ``sg13g2_buf_16`` for every buffer with a repeater every 100 um. Its
tree held 1,372 of them and drew 18.1 mW of the block's 46.07 mW on the workload (sign-off run S10). On release
1.1's placement, the smaller tree cut the clock group of a plain ``report_power`` (slow corner, every clock at
its constraint's rate) from 17.1 to 7.8 mW, with the same worst slack before repair (-0.22 against -0.24 ns).
Its latest leaf arrives at 2.23 ns instead of 2.42 ns.

The shorter insertion was expected to take from the SRAM clock advance (SRAM clock tap below), so the first
routed attempt (A2, ba64d3a) had ``sg13g2_buf_16`` tap root and row drivers. On release 1.1's placement, before
repair and with placement parasitics, the mean register leaf had arrived 0.87 ns after the A_CLK pins with them.
Release 2.0's netlist behaved the other way: its gated branches deepened the register tree, and A2's routed
advance was 1.45 to 1.54 ns. The tap root and rows are therefore ``sg13g2_buf_8`` again, behind a delay line of
three ``sg13g2_buf_8`` at the centre of the strip (about 0.43 ns by A2's stage delays at slow).

The tree builder can leave a register on a trunk net beside the next level's buffers, up to a millimetre from
the driver; on A2 one such clock pin had 190 ps of slew at typical against the 150 ps limit. After the tree, a
register on a clock net that also drives a clock buffer or gate, and more than 100 um from the net's driver, is
moved onto a new ``sg13g2_buf_4`` beside it (flow/clock_trunk_sinks.tcl).

The builder can also hang a leaf far from the buffer above it. In run C4 one ``sg13g2_buf_8`` drove four leaves,
the farthest 1,300 um away, and the bank 0_3 request registers behind that leaf arrived 0.543 ns after the mean
register arrival at slow, where sign-off allows 0.5 ns for registers on port paths. Each ECO round therefore
finds every ``clk`` register more than 0.4 ns after the mean at slow and grows the first tree buffer above its
leaf driver by one size, up to ``sg13g2_buf_16``, in up to three passes (flow/eco.tcl). A buffer driven by a
clock gate is left alone, because its larger input slows the gate by more than the buffer gains.

SRAM clock tap
==============

The SRAM clock pins are tapped about 1.0 ns ahead of the register leaves at the slow corner. The SRAM captures
A_ADDR and A_DIN well after its clock edge (the slow tables give them a negative setup and a hold of about
1.14 ns at a clock slew of 0.35 ns). If the launching registers sat on the same clock arrival, about a nanosecond of
hold delay would be needed on each of the 608 inputs of the eight banks. With the tap, the input launched by a
register leaf arrives 1.0 ns plus its clock-to-output delay (about 0.35 ns) after the SRAM's edge, which covers
the hold of up to 1.14 ns and the 50 ps uncertainty. The read path gains the same 1.0 ns, which it needs because
the access alone takes up to 6.7 ns of the 8.70 ns period before OCV, uncertainty and the output register's
setup. The input paths lose 1.0 ns, but A_ADDR and A_DIN have negative setup and the control inputs come from
registers next to the pins, so they have time to spare.

At the fast corner the tree's insertion delays shrink and so does the advance, while the hold falls to about
0.44 ns. Hold is repaired at both corners. The clock-tree run records the arrival at every A_CLK pin against the
register leaves of its bank, and the hold slack on every SRAM input, at both corners.

Hold buffers on SRAM inputs
===========================

The hold that the SRAM needs depends on the clock slew at A_CLK, so the budget is taken from the slow-corner hold
tables at the tree's real clock slew. For A_ADDR, for instance, the table rises from 0.85 ns at a sharp clock edge
to 1.38 ns at a 0.6 ns slew. For each input group (A_ADDR, A_DIN, A_MEN, A_WEN, A_REN) the budget is formed as
follows:

1. Take from the clock-tree run the slew and the arrival at each bank's A_CLK, and the arrival at the leaves of
   the registers that drive the group.
2. Look up the slow-corner hold at that clock slew and at the data slew of the driving net, and add the 50 ps
   hold uncertainty.
3. Subtract the clock advance, the minimum clock-to-output delay of the launching register and the minimum wire
   delay. A positive remainder is the delay that buffers must add on that pin.
4. Divide by the slow-corner delay of the hold buffer at its load to get buffers per pin, and sum over the pins.
5. Check the same pins at the fast corner, and check that the added delay leaves the setup of the input path
   positive at slow.

The method was fixed here before the clock tree was built, and the clock-tree step was asked to keep the slew at
every A_CLK pin at or below 0.35 ns, where the 1.0 ns advance covers the A_ADDR and A_DIN hold on its own.

At the clock tree (run R1, f144b5c, placement parasitics) the slew at A_CLK was at most 0.044 ns and the advance
1.13 ns on the mean register leaf, well inside the slew that the method assumed. The budget was not worked
through before the tree; hold repair at both corners was left to size the buffers. It has since been computed
by the method on the final database of run S4 (22d5e50) with sign-off's extraction (`make sram-hold`). For each
pin we take the hold slack without the hold buffers on its path, and divide any shortfall by the delay of one
such buffer at that corner. After routing the advance is 0.82 to 0.85 ns on the mean register leaf, and the
A_ADDR registers (``addr_q`` in each bank) sit on leaves that arrive early, so a few address pins fall short
at slow. The control and data inputs need no buffer at either corner.

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 18 14 12 12

   * - Group
     - Pins
     - Hold slack, slow
     - Hold slack, fast
     - Without buffers, slow
     - Budget, slow / fast
     - Buffers placed
   * - A_ADDR
     - 8 x 9
     - 0.122 ns
     - 0.107 ns
     - -0.130 ns
     - 17 / 1
     - 25
   * - A_DIN
     - 8 x 64
     - 0.616 ns
     - 0.307 ns
     - 0.616 ns
     - 0 / 0
     - 0
   * - A_MEN, A_WEN, A_REN
     - 8 x 3
     - 0.461 ns
     - 0.216 ns
     - 0.461 ns
     - 0 / 0
     - 0

Repair placed eight more than the budget. It worked at both corners with a 50 ps margin, which the method leaves
out.
