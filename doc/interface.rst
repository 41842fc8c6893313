======================
Rutland-CBT interface
======================

The block has two streams on ``clk``, a sample input from the receiver front end on the north edge and a
displacement output to the navigation processor on the south edge, and a register port on its own clock
``reg_clk``. This document specifies what is seen at these ports, fully enough to verify the block from it. How
the block works inside is described in *Rutland-CBT specification*.

Ports
=====

Every input is driven by ``sg13g2_buf_4`` and every output drives 20 fF. A budget is the external delay on that
port, relative to its clock.

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 11 9 49

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget and notes
   * - ``clk``
     - in
     - 1
     -
     - north
     - Core clock, 8.70 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - Core reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - north
     - 3.5 ns
   * - ``smp_first``
     - in
     - 1
     - ``clk``
     - north
     - 3.5 ns
   * - ``smp_data``
     - in
     - 64
     - ``clk``
     - north
     - 3.5 ns
   * - ``smp_ready``
     - out
     - 1
     - ``clk``
     - north
     - 3.5 ns, from a register
   * - ``disp_valid``
     - out
     - 1
     - ``clk``
     - south
     - 3.9 ns, from a register
   * - ``disp_data``
     - out
     - 32
     - ``clk``
     - south
     - 3.9 ns, from a register
   * - ``disp_beam``
     - out
     - 2
     - ``clk``
     - south
     - 3.9 ns, from a register
   * - ``disp_fault``
     - out
     - 1
     - ``clk``
     - south
     - 3.9 ns, from a register
   * - ``disp_ready``
     - in
     - 1
     - ``clk``
     - south
     - 3.9 ns
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - Register clock, 40 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - south
     - Register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - south
     - 18 ns
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - south
     - 18 ns
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - south
     - 18 ns, word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - south
     - 18 ns
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - south
     - 18 ns, from a register
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - south
     - 18 ns, from a register
   * - ``test_mode``
     - in
     - 1
     - ``clk``
     - south
     - 20% of the period, held for a whole test mode, low in functional operation
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - south
     - 20% of the period
   * - ``scan_in``
     - in
     - 8
     - both
     - south
     - 20% of the period of the chain's clock, chain k on bit k
   * - ``scan_out``
     - out
     - 8
     - both
     - south
     - 20% of the period of the chain's clock, chain k on bit k

Chains 0 to 6 shift on ``clk`` and chain 7 on ``reg_clk``. ``scan_en`` and ``test_mode`` are timed from ``clk``
only, and their paths into the ``reg_clk`` domain are bounded like the register crossings. In functional
operation ``test_mode`` and ``scan_en`` are low, ``scan_in`` is ignored and ``scan_out`` carries no meaning.

Sample stream
=============

A word is accepted at a ``clk`` edge at which ``smp_valid`` and ``smp_ready`` are both high. ``smp_ready`` comes
straight from a register, so it never depends on ``smp_valid`` in the same cycle. ``smp_data`` and ``smp_first``
are sampled only at an accepting edge, and the front end may change them in any other cycle.

``smp_data`` holds beam b in bits 16b+15 to 16b, with I in the upper byte and Q in the lower byte, both two's
complement. ``smp_first`` marks the first word of a ping's window, and a window is 2,048 words.

``smp_ready`` is low during a core reset and in the cycle after it, and high in every other state except one. From
the edge that accepts the 2,048th word of a window that will be searched, until the search has read the last word
it needs, it is low. What happens to an accepted word depends on where it falls:

- Before the first ``smp_first`` after a core reset, or after a complete window and before the next
  ``smp_first``, the word is accepted and dropped.
- A word with ``smp_first`` starts a new window at index 0.
- The following words are stored at indices 1 to 2,047. The 2,048th word completes the window.
- A word with ``smp_first`` at an index of 1 to 2,047 ends the running window, which is dropped and counted in
  DROP_COUNT, and starts a new one. The ping before the dropped window is then forgotten, so the new window is
  stored as a first ping and no search follows it. The tracked centre, CENTRE_USED and a CENTRE write not yet
  taken by a snapshot are kept.

The first complete window after a core reset, and the first after a dropped window, are stored without a search.
Every later complete window is searched against the one before it and produces one ping of results.

Displacement stream
===================

A word is transferred at a ``clk`` edge at which ``disp_valid`` and ``disp_ready`` are both high. Once
``disp_valid`` is high, it and ``disp_data``, ``disp_beam`` and ``disp_fault`` stay unchanged until the word is
transferred. The only exception is a core reset, which clears ``disp_valid`` at once. Every ping gives exactly
four words, beams 0, 1, 2 and 3 in that order, and the words of one ping are all transferred before any word of
the next ping is offered.

``disp_data`` is the along-beam displacement in carrier cycles as a signed Q16.16 number, where one cycle is half
a wavelength. It is the resolved phase integer k plus the carrier phase at the peak, which lies from -0.5 up to
but not including +0.5 of a turn. The integer bits therefore equal k only when that phase is zero or positive. For
example, 0x00074CCD is 7.3000 cycles (k = 7, phase 0.3), and 0x0006B333 is 6.7000 cycles, which the block sends
for k = 7 and a phase of -0.3. 0xFFFD8000 is -2.5 cycles (k = -2, phase -0.5).

``disp_fault`` is set when the beam's correlation peak lies on the first or last lag of the search (lag -32 or
+31), or when the peak magnitude is below THRESHOLD. A faulted word still carries the value computed from that
peak, and software decides whether to use it.

``disp_ready`` may stay low for any time. While the four words of a ping are waiting, the next window can still
be stored. If that window closes too, it is held and ``smp_ready`` stays low until the fourth word of the waiting
ping has been transferred and the next search has read the buffers.

Latency
=======

With S = ``LANES``/4 (CAPABILITY[7:0]/4), the block must meet two bounds:

- From the edge that accepts a searched window's 2,048th word to the edge that transfers that ping's fourth
  word, with ``disp_ready`` high: at most 512 x ceil(64/S) + 2,048 cycles.
- Over back-to-back pings, with the front end offering a word in every cycle and ``disp_ready`` high: at most
  512 x ceil(64/S) + 4,096 cycles a ping on average.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Latency bound
     - Ping bound
   * - 4
     - 34,816
     - 36,864
   * - 8
     - 18,432
     - 20,480
   * - 12
     - 13,312
     - 15,360

Register port
=============

The port is synchronous to ``reg_clk``. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a
write, ``reg_wdata``, and holds them steady until ``reg_ack`` is high. ``reg_ack`` is high for exactly one
``reg_clk`` cycle, and for a read ``reg_rdata`` is valid in that cycle. For a write ``reg_rdata`` is 0 with the
acknowledge. ``reg_rdata`` keeps its value until the next acknowledge. The master may present the next request in
the cycle after ``reg_ack``, and the port takes it once both handshake levels have returned to low.

The access crosses to ``clk`` and back, so its length is not fixed. Either clock may run slower than specified,
in any ratio to the other. Only the access length changes. At the specified clock periods ``reg_ack``
rises at the third ``reg_clk`` edge after the edge at which the port takes the request, and the port takes the
next request six cycles after the previous one, because the acknowledge level must be seen to fall first. A late
synchroniser resolution adds a cycle to either. The master must wait for ``reg_ack`` and not count cycles.

Register map
============

Addresses are word addresses. A read of an unmapped address returns 0. A write to a read-only or unmapped
address is acknowledged and has no effect. No register changes on a read, and writing the same value twice has
the same effect as writing it once. Unused bits read as 0 unless noted.

.. list-table::
   :header-rows: 1
   :widths: 10 18 7 33 12 20

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Notes
   * - 0x00
     - CAPABILITY
     - RO
     - [7:0] ``LANES``, [15:8] passes ceil(64/S)
     - 0x00002008 at 8 lanes
     - 0x00004004 at 4, 0x0000160C at 12
   * - 0x01
     - CONTROL
     - RW
     - [0] TRACK
     - 0
     - Tracking enable
   * - 0x02
     - WINDOW_START
     - RW
     - [10:0] first sample of the bottom window
     - 0
     -
   * - 0x03
     - CENTRE
     - RW
     - [11:0] search centre in samples, signed, read sign-extended
     - 0
     - See Collisions
   * - 0x04
     - GAIN
     - RW
     - [23:0] unsigned Q16.8
     - 0x080000
     - 2,048.0
   * - 0x05
     - THRESHOLD
     - RW
     - [26:0] lowest peak magnitude without a low fault
     - 0
     -
   * - 0x06
     - BB_LAG
     - RW
     - [9:0] broadband lag in samples, 1 to 512
     - 1
     - Only bits [9:0] of a write are used. 0 stores 1, and 513 to 1,023 store 512
   * - 0x08
     - STATUS
     - RO
     - [0] search busy, [1] post-processing busy, [2] search pending, [3] previous window held (a complete
       window that the next complete window is searched against, cleared by a dropped window), [4] buffer 1
       current
     - 0x00000010
     - See below for [1]
   * - 0x09
     - CENTRE_USED
     - RO
     - [11:0] search centre of the ping whose results are shown, read sign-extended
     - 0
     -
   * - 0x0A
     - CENTRE_TRACKED
     - RO
     - [11:0] tracked centre, read sign-extended
     - 0
     -
   * - 0x0B
     - DROP_COUNT
     - RO
     - [15:0] windows dropped
     - 0
     - Wraps
   * - 0x0C
     - LOST_COUNT
     - RO
     - [15:0] pings with no beam above threshold
     - 0
     - Wraps, counts before the ping's words are sent
   * - 0x0D
     - PING_COUNT
     - RO
     - [15:0] pings whose fourth word was transferred
     - 0
     - Wraps
   * - 0x10 + b
     - PEAK_b
     - RO
     - [15:0] fine lag Q8.8, signed, [24] edge fault, [25] low fault
     - 0
     - Beam b = 0 to 3
   * - 0x14 + b
     - MAG_b
     - RO
     - [26:0] peak magnitude
     - 0
     -
   * - 0x18 + b
     - PHASE_b
     - RO
     - [15:0] peak phase, [31:16] broadband phase, signed, 1/65,536 turn
     - 0
     -
   * - 0x1C + b
     - DISP_b
     - RO
     - Displacement, Q16.16 as on ``disp_data``
     - 0
     -

The fine lag in PEAK_b is relative to CENTRE_USED. The result registers CENTRE_USED, PEAK_b, MAG_b, PHASE_b and
DISP_b all change together with PING_COUNT, at the ``clk`` edge after the one that transfers a ping's fourth word,
so a single read always returns a field of one complete ping. Software that reads several of them and needs
them from the same ping reads PING_COUNT before and after and repeats the set if it changed. The arithmetic
behind them is given in *Rutland-CBT specification*, section Arithmetic.

CENTRE_TRACKED and LOST_COUNT do not wait for the words to be transferred. LOST_COUNT changes before the ping's
first word is offered, and CENTRE_TRACKED at the second ``clk`` edge after the one at which ``disp_valid`` rises for
that word. While ``disp_ready`` holds a ping's words, both therefore show that ping from then on, and PING_COUNT
still shows the one before.

STATUS follows a ping as shown below. Bits [2:0] read 0 only when the block is idle, so a single read of 0 in
those bits means that no window waits and that every ping has been processed and its words transferred.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10

   * - Step
     - [2] pending
     - [1] post busy
     - [0] search busy
   * - Window complete, search not yet started
     - 1
     - 0 or 1
     - 0
   * - Search (the peak unit collects each pass)
     - 0
     - 1
     - 1
   * - Peak fit, phase and resolver, words offered on ``disp_*``
     - 0
     - 1
     - 0
   * - After the fourth word and the tracking update
     - 0
     - 0
     - 0

STATUS[0] falls at the eighth ``clk`` edge after the edge at which ``smp_ready`` rises at the end of the search,
and STATUS[1] at the edge that transfers the ping's fourth word.

STATUS[1] is the OR of the busy flags of the peak, phase and resolver units and of the done pulses with which
the peak and phase units start the next unit. It therefore stays at 1 from the start of a search until the
resolver has finished, including the cycle of each handoff in between. STATUS[2] rises in the cycle after a
window's last word is taken, also while STATUS[1] is still 1 from the ping before. A read that the core performs
in that one cycle on an idle block therefore still shows bits [2:0] at 0, and the next read shows the window.

The configuration registers (CONTROL, WINDOW_START, CENTRE, GAIN, THRESHOLD, BB_LAG) take effect through a
snapshot taken when a search starts. A search starts after the previous ping's fourth word has been transferred
and its tracking update is done. The snapshot is taken at the third ``clk`` edge after the edge that accepts the
window's last word, or at the second edge after the edge that transfers the previous ping's fourth word if that is
later. At the snapshot the search centre is chosen as follows:

- If CENTRE has been written since the last snapshot, the search uses the CENTRE value, and the tracked centre is
  set to it.
- Otherwise the search uses the tracked centre.

CENTRE_TRACKED therefore shows the new search's centre from the snapshot on, and CENTRE_USED shows it once the
ping's results are published.

While the snapshot's TRACK bit is set, the ping's tracking update then replaces the tracked centre, unless CENTRE
has been written since the snapshot or no beam is above threshold. CENTRE itself always reads back what software
wrote. The snapshot copies every configuration register at one ``clk`` edge, and the tracking update is also a
single edge. What happens when a register access reaches the core in the same cycle is given in Collisions.

Resets
======

``rst_n`` resets the core and ``reg_rst_n`` resets the register port. Each can be asserted alone. ``rst_n`` is
synchronised on both edges: the core enters reset at the third ``clk`` edge after ``rst_n`` falls and leaves it
at the third edge after ``rst_n`` rises, give or take one edge for synchroniser resolution. ``rst_n`` must be held
low for at least four ``clk`` cycles with ``clk`` running. ``reg_rst_n`` is synchronised on both edges too, once in
each domain: the core side of the handshake enters reset at the third ``clk`` edge after ``reg_rst_n`` falls and
the port at the third ``reg_clk`` edge, and each leaves it at the third edge of its own clock after ``reg_rst_n``
rises, give or take one edge. ``reg_rst_n`` must be held low for at least four cycles of each clock with both
clocks running.

The Bench column here and in Collisions names the testbench run (``+test=NAME``) that shows the outcome. The
handshake bench is a second, smaller testbench that watches the core side of the handshake inside the design.

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - Event
     - Outcome
     - Bench
   * - ``rst_n`` alone
     - Both buffers are emptied, and every register, counter and the tracked centre take their reset values.
       ``smp_ready`` and ``disp_valid`` are low from the core reset until it ends, and a displacement word not
       yet transferred is lost. Words accepted between the fall of ``rst_n`` and the core reset are discarded.
       The register port keeps running. A request whose access was performed before the core reset completes
       with its data from before the reset, and a write in it is then overwritten by the reset value. A request
       that reaches the core later waits, unacknowledged, and is performed when the core leaves reset.
     - ``core_reset``, ``collisions``
   * - ``reg_rst_n`` alone
     - When the port enters reset, ``reg_ack`` and ``reg_rdata`` go to 0, and both sides of the handshake are
       idle once both have entered it. A request whose access the core performed before its side entered reset
       keeps its effect. Its acknowledge is discarded, unless it comes before the port enters reset. The core,
       its registers and both streams continue unchanged. No request is taken while the port is in reset.
     - ``port_reset``, ``collisions``
   * - A transfer in the first cycle after the core reset ends
     - ``smp_ready`` rises one cycle after the core reset ends. A word offered from the first cycle is accepted
       at that point and dropped unless it carries ``smp_first``, which starts the first window. A register
       request that waited during the reset is performed in that first cycle and reads the reset values. A
       request that arrives later is performed as in normal operation.
     - Every run (a word without ``smp_first`` is offered as ``rst_n`` rises), ``core_reset``, ``collisions``
   * - A transfer in the first cycle after the port reset ends
     - A request presented as ``reg_rst_n`` rises waits for the port's synchroniser and is taken at the first
       edge after it, then performed as in normal operation. It reads the core's registers unchanged. If the
       core side of the handshake leaves reset later, the request waits for it as well.
     - Every run (the first access reads CAPABILITY this way), ``port_reset``, ``collisions``
   * - Both resets together
     - Each domain behaves as when reset alone, and the order in which they are released is free. If the port
       is released first, a request taken then waits for the core as in the row above for ``rst_n``.
     - Every run (both are pulsed at the start, and ``rst_n`` is released first), ``collisions`` (``reg_rst_n``
       released first)

Collisions
==========

Where two requests can meet on one register, buffer or port, the outcome is as follows.

Register access against the snapshot and the tracking update
-------------------------------------------------------------

The snapshot is taken at one ``clk`` edge, and so is the tracking update. A register access is performed at one
edge too, the one at which the core side of the handshake fires. A write there updates the register at that edge,
and a read returns the value the register held in the cycle before it. If both fall on the same edge, the outcome
is as follows. Note that a write in the snapshot's own cycle misses that snapshot, while a CENTRE write in the
update's own cycle beats the update. The event is the snapshot for the first two result columns and the tracking
update for the last two. The snapshot shows in CENTRE_TRACKED when CENTRE has been written since the last one.
CENTRE_USED is not timed against either event, because it changes with the ping's results.

.. list-table::
   :header-rows: 1
   :widths: 22 17 27 17 17

   * - Access edge
     - CENTRE_TRACKED read against the snapshot
     - CENTRE write against the snapshot
     - CENTRE_TRACKED read against the update
     - CENTRE write against the update
   * - One cycle before the event
     - Previous centre
     - Used by this search
     - Snapshot's centre
     - Update dropped
   * - Same edge as the event
     - Previous centre
     - Used by the next search
     - Snapshot's centre
     - Update dropped
   * - One cycle after the event
     - Written centre
     - Used by the next search
     - Updated centre
     - Update kept until the next snapshot

In every row the CENTRE value written is used by the next search if not by this one, and a CENTRE write between
the snapshot and the update always drops the update. The other configuration registers are copied by the same
edge as CENTRE, so a write to any of them in the snapshot's cycle also applies from the next search, although the
run below uses CENTRE alone. The ``collisions`` run shows this table. It holds back the last word of a window to move the snapshot, or the update
that follows some 17,600 cycles later at 8 lanes, one ``clk`` cycle at a time against a register access started
on a fixed ``reg_clk`` edge, over five offsets. At each offset it makes one ping with a read and one with a write.
For the snapshot's read, CENTRE is written before the ping.
The read and the write reach the core at the same edge, so the run compares the two and does not depend on the
crossing's own latency.

Other collisions
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Case
     - Outcome
     - Bench
   * - CENTRE written more than once since the last snapshot
     - The last value written is used.
     - ``registers``
   * - Any configuration register written during a search
     - The register takes the value at once and reads it back, and the value applies from the next search.
     - ``registers``, ``stalls``
   * - A configuration register written while the ping before is still held by ``disp_ready``
     - The search waits for the held words, so the write is in time for its snapshot.
     - ``stalls``
   * - A result register (CENTRE_USED among them) or PING_COUNT read while the next ping is post-processed or its
       words wait
     - The previous ping is returned. The new ping appears in all of them together after its fourth word.
     - ``collisions``, ``stalls``, ``result_centre``
   * - CENTRE_TRACKED or LOST_COUNT read while a ping's first word waits on ``disp_ready``
     - The value already includes that ping when read from the third edge after the first word is offered.
     - ``collisions``
   * - STATUS, CENTRE_TRACKED or a counter read at the edge at which it changes
     - The value from before the change is returned, and a read one edge later returns the new one. Because the
       port is asynchronous to ``clk``, the order is free from the master's side.
     - ``collisions``
   * - STATUS read at a handoff inside the post-processing
     - STATUS[1] reads 1. The read sees the unit that finishes or the one that starts.
     - ``status_poll``
   * - ``reg_rst_n`` asserted during a write
     - The register ends at the old or at the new value, and the write is performed at most once. If the master
       repeats the request after the reset, the same write can be performed again, which is harmless.
     - ``port_reset``, handshake bench
   * - ``reg_rst_n`` asserted during a read
     - The read is acknowledged only if the acknowledge comes before the port enters reset, and no acknowledge
       of it appears after the reset. An acknowledge that comes carries the value read. A repeated read returns
       the current value.
     - ``port_reset``, ``collisions``
   * - ``rst_n`` asserted during a read
     - The read returns the value from before the reset or the reset value, depending on whether the access was
       performed before the core reset or waited until after it.
     - ``core_reset``
   * - ``rst_n`` asserted during a write
     - The write is acknowledged, and the register ends at its reset value or, if the access waited until after
       the reset, at the written value.
     - ``core_reset``
   * - A register request during a core reset
     - It waits, unacknowledged, and is performed in the first cycle after the core leaves reset.
     - ``core_reset``, ``collisions``
   * - ``rst_n`` asserted while a displacement word waits on ``disp_ready``
     - ``disp_valid`` falls with the core reset, the word is lost, and no word of that ping follows.
     - ``collisions``
   * - ``smp_first`` on the 2,049th word
     - The window of 2,048 words is complete, and the word starts the next window. If the buffers are busy, the
       word waits with ``smp_ready`` low and is accepted when it rises.
     - ``workload``
   * - ``smp_first`` on the 2,048th word
     - The running window has only 2,047 words and is dropped. The word starts a new window, which is stored as
       a first ping.
     - ``collisions``
   * - ``smp_first`` earlier in a window
     - As on the 2,048th word.
     - ``limits``, ``broadband``
   * - A window closes while the previous ping's words are still held by ``disp_ready``
     - The new window is kept, its search waits, and ``smp_ready`` stays low until the held words have been
       transferred and the search has read the buffers.
     - ``stalls``
   * - A window arrives while a search reads the buffers
     - ``smp_ready`` is low, so the words wait. The writer and the search never use one buffer in the same
       cycle.
     - ``workload``, ``stalls``
