Mutant survivors
================

The mutant check (`signoff run signoff/cbt.toml --only bench,mutants`, at 0ea18a6) caught 43 mutants and left
seven. Before that commit eight survived; the stalls and broadband runs then gained reads of CENTRE_TRACKED,
which catch mutant 103 (the tracking-update condition inverted in ``cbt_regs``):

.. code-block:: text

   READ 0x0a returned 00000001, expected 00000000

Signoff's own prover hit its 20 s limit on each survivor, so none of them is proved equivalent by the tool. They
were read from the code instead, with these conclusions. Line numbers are those of 0ea18a6.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Mutant
     - Why no test at the ports sees it
   * - ``cbt_phase.sv:101``, ``busy && loading`` stuck at 0
     - In a loading cycle the iteration branch would write only at ``iteration == 15``, but ``iteration`` is 0
       whenever ``loading`` is 1: it resets to 0, the load branch writes 0, and ``loading`` is set only at
       ``start`` while idle or with the wrap from 15 to 0. Equivalent.
   * - ``cbt_peak.sv:147``, ``peak_mag`` without reset
     - The first TRACK of every beam is at lag -32 after ``search_start``, where ``new_best`` is true whatever
       ``peak_mag`` holds, so it is written before anything reads it. Equivalent.
   * - ``cbt_peak.sv:237``, ``lag <= LAST_LAG`` stuck at 1
     - The mask drops lags 32 and 33, which only the 12-lane last pass produces. At 8 lanes the state after lag
       31 is FIT_SETUP, and TRACK is not entered again before ``search_start``. Unreachable at 8 lanes.
   * - ``cbt_peak.sv:270``, FIT_SETUP match inverted (``edge_fault``)
     - ``edge_fault`` of the beam being fitted is then recomputed in the other states from the same final
       ``peak_lag``, one edge before FIT_CHECK reads it, and the rewrites after the fit are no-ops until the next
       search, by which time the fault has been sent and copied. Equivalent.
   * - ``cbt_read_mux.sv:81``, ``tag_d1`` without reset
     - During reset ``tag_d1`` loads the sequencer's reset tags, so at release it differs only in
       ``cur_from_1``, which steers the operand mux under a load enable that is 0 then. Equivalent.
   * - ``cbt_read_mux.sv:81``, ``tag_d1[10]`` (``ld_prev``) stuck at 1
     - ``op_prev`` then loads every cycle. Outside a search the rows are gated to 0 and pass 0 refills the delay
       line with accumulation off; on short-pass A cycles the previous buffer is not read, and no lane
       accumulates from ``op_prev`` there. Equivalent.
   * - ``cbt_read_mux.sv`` (release 2.0), ``u_prev_gate`` enable stuck at 1 (survivor 27 of A2's draw)
     - ``tag_d3.ld_prev`` drives nothing but this gate's enable, so the mutant differs from the ``tag_d1[10]``
       mutant above only in the two cycles after reset release, before a stuck ``tag_d1`` bit reaches
       ``tag_d3``. In those cycles ``rd_data`` of every bank is 0, because ``sel_q`` resets to 0 and is set
       only by a read, so ``op_prev`` loads its own reset value. From then on both mutants load ``op_prev`` in
       every cycle, which the row above argues is not seen. Equivalent, by the same reading; not proved.

The bench runs at 8 lanes only, so the 12-lane mask is not exercised in sign-off.

Since reg_rst_n is synchronised on assertion (45fe2dd), the core side of the handshake can still perform an
access while the port is in reset, and the port must hold its bundle through that reset. The survivor
``start`` stuck at 1 on the bundle load is then no longer unseen by a compliant master, and the port_reset run
has a case for it (5aa69c0): with ``clk`` slowed to 100 ns, a write presented during the port reset and
withdrawn before the release must change nothing. `signoff run signoff/cbt.toml --only mutants,coverage` at
5aa69c0 caught it and left the seven above, 26 of 30 over all modules and 17 of 20 in control logic, with lines
at 97.6% and branches at 95.6%.
