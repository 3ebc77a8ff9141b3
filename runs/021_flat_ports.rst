Flat timing of the port paths
=============================

Run 021 is ``make flat-timing`` on run 019's layout, the top with its eight
banks flat, in both modes at SS and FF. Until this run the check counted the
port budgets from the mean clock arrival over every register of the session,
the banks' included, and set paths to and from ports aside, because they did
not mean what the top's sign-off means by them (run record 013, -3.9 ps of
hold on layout 014).

Cause and fix
-------------

The top's SDC takes each budget's reference from ``at_mean_arrival``, which
picks the register nearest the mean arrival of the clock at the registers it
sees. At the top's sign-off each bank is a macro, so the mean is over the
top's own registers. Flat, 51,136 of the 62,422 register cells that ``clk``
reaches are in the banks, where the clock arrives earlier, and the mean moved
13.4 ps earlier at SS and 6.6 ps at FF:

.. list-table::
   :header-rows: 1

   * - ``clk`` mean arrival
     - SS
     - FF
   * - flat, over every register, the banks' included (earlier reference)
     - 499.3 ps
     - 293.4 ps
   * - flat, over the top's own registers (this run)
     - 512.7 ps
     - 300.0 ps
   * - top's sign-off, banks as macros
     - 510.8 ps
     - 300.1 ps

The sign-off figures are from ``signoff run signoff/tsb_top.toml --only
slack`` on the same layout, which takes its mean over 11,286 ``clk`` and 63
``ring_clk`` registers, the same counts that the flat session reaches with the
banks' clocks cut. It passed again with the figures of run 020 (setup
+8.5 ps, hold +7.3 ps, 1,770 s at ``-j 2``). The two sessions still differ in their parasitics, which
sign-off extracts afresh, and in the banks' clock pins, which sign-off reads
from the banks' timing views. Their means are 1.9 ps apart at SS and 0.1 ps at
FF, against 11.5 and 6.7 ps with the earlier reference. For ``ring_clk`` the
flat and sign-off means are 160.9 and 158.9 ps at SS.

The check now cuts each bank's clock at the input of its root buffer
(``clkbuf_0_clk``) while it reads the SDC, and restores it before it times any
path. It fails if a clock still reaches a bank register while cut, and if any
budget that ``write_sdc`` gives back has no reference register or one inside a
bank. All 4,208 budgets in ``func`` and 4,212 in ``shift`` count from a top
register (``u_row_path.u_translation_sequencer.g_slot[6].page[8]`` for
``clk`` at SS). Every negative slack, port paths included, now fails the mode
and corner unless the pending list names ``flat_timing``. The new planted case
``flat_timing_port`` gives ``l2_wr_valid`` 1,000 ps of output delay, and the
check fails on it::

    flat_timing: func SS port paths worst setup slack -359.0 ps, u_drain_return.l2_wr_valid$_SDFF_PP0_/QN to l2_wr_valid
    flat_timing:   setup -359.0 ps, port path, u_drain_return.l2_wr_valid$_SDFF_PP0_/QN to l2_wr_valid
    flat_timing: FAIL: negative slack in func at SS, and .../flat_timing_port/pending lists no flat_timing row

The earlier code would have passed that case, since it counted the port path
aside. ``flat_timing_unlisted`` still fails without the row and passes as
pending with it.

Results
-------

Every mode and corner passes. Slack in ps, worst of each kind:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, between registers
     - hold, between registers
     - setup, port paths
     - hold, port paths
   * - ``func``, SS
     - +12.1
     - +15.8
     - +3.6
     - +16.7
   * - ``func``, FF
     - +359.8
     - +8.7
     - +206.5
     - +10.4
   * - ``shift``, SS
     - +9,074.6
     - +15.8
     - +3,646.3
     - +16.7
   * - ``shift``, FF
     - +9,422.3
     - +8.7
     - +4,187.2
     - +8.7

The worst port paths are the L2 write data outputs for setup in ``func``
(``l2_wr_data[330]`` at SS), ``lsu_query_line[10]`` into the forwarding
queue for hold, ``rst_n`` into a bank's write clock gate for setup in
``shift``, and ``ring_rst_n`` into the ring reset synchronizer for hold in
``shift`` at FF. The same layout timed with the earlier reference:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS, earlier reference
     - setup WNS, top's registers
     - hold WNS, earlier reference
     - hold WNS, top's registers
   * - ``func``, SS
     - -10.4 (3 output ends, set aside)
     - +3.6
     - +2.6
     - +15.8
   * - ``func``, FF
     - +197.1
     - +206.5
     - +3.3
     - +8.7
   * - ``shift``, SS
     - +3,658.9
     - +3,646.3
     - +2.6
     - +15.8
   * - ``shift``, FF
     - +4,193.2
     - +4,187.2
     - +3.3
     - +8.7

What was not checked
--------------------

The flat session reads one corner at a time, with the flow's parasitics of
both levels. The sign-off run above judged only its slack check, and the
register nearest the mean differs between the two sessions
(``u_row_path.u_translation_sequencer.xlate_slot[2]`` at sign-off at SS),
because the arrivals differ by the figures above.
