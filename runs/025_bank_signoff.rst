Bank sign-off at the larger partition
=====================================

Run 025 is a whole ``signoff run signoff/tsb_bank.toml -j 4`` on the bank of
run 022 (136.080 x 85.860 um, first M6 strap at 7.965 um), at commit 0cb841c, in 38 minutes 52 seconds. Every check passed but one::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        1 of 1 items passed
    FAIL  record       30 of 33 items passed
            fail core_area_um2: 11684, recorded as 10850 (within 217)
            fail die_area_um2: 11684, recorded as 10850 (within 217)
            fail wire_length_um: 3.2786e+05, recorded as 2.9998e+05 (within 6e+03)
    SIGNOFF FAIL tsb_bank (not signed off): 28 passed; failed: record

The record check holds each figure to the one that the last recorded run
(run 020, the smaller partition) wrote to ``runs/signoff.csv``. The outline
and the wire length follow from the larger partition, so the figures are
recorded again with the sign-off of the final layout (``make signoff
SIGNOFF_FLAGS=--record``), which is still to be run.

Static IR drop
--------------

The IR check passed, but with little room::

    drop/VDD  0.97229 % (at most 1), 6.81 mV at u_sram.u_macro9 (7.315, 3.12)
    drop/VSS  0.363 % (at most 1), 2.54 mV at u_sram.u_macro18 (128.765, 2.736)

Both points lie at the lowest SRAM of a column, against the south edge. The
first M6 strap had moved from 6.075 to 7.965 um with the larger partition, so
the first VDD strap stood 13.365 um above the south edge. The other offset that
keeps the mirrored rows' straps on one grid at the top, 2.565 um, puts the first
VSS strap 2.565 um and the first VDD strap 7.965 um above the edge. The bank was
rebuilt with it and the IR check run alone (``--only ir``)::

    drop/VDD  0.55029 % (at most 1), 3.85 mV at clkbuf_macro_12 (17.01, 43.47)
    drop/VSS  0.46471 % (at most 1), 3.25 mV at port_buffer3122 (48.465, 85.32)

.. list-table::
   :header-rows: 1

   * - figure
     - run 020 (6.075 um)
     - run 025 (7.965 um)
     - run 025 rebuilt (2.565 um)
   * - IR drop, VDD
     - 0.654%
     - 0.972%
     - 0.550%
   * - IR drop, VSS
     - 0.544%
     - 0.363%
     - 0.465%
   * - bank setup, flow
     - +56.9 ps
     - +75.2 ps
     - +60.0 ps
   * - bank hold, flow (func; shift)
     - +8.7 ps
     - +6.6 ps
     - +4.3 ps; +1.1 ps

Other figures of the whole run on the 7.965 um layout: setup +83.1 ps at SS,
hold +3.6 ps at FF (sign-off), power 18.9 mW at TT. The whole sign-off was not
repeated on the 2.565 um layout in this run: only its IR check was.
