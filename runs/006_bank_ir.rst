Bank static IR drop
===================

The whole sign-off run of the bank after run 005 passed every check but the
static IR drop on VDD, which read 1.0556% against the specification's 1.0%
share for a partition:

::

   FAIL  ir           1 of 2 items passed, 941 s
           fail drop/VDD: 1.0556 % (at most 1), 7.39 mV at u_sram.u_macro9 (7.315, 3.12)

Cause and fix
-------------

Sign-off feeds VDD over the whole length of the M6 straps, which are the
bank's supply pins, so the drop builds up on the way down: the M5 straps (0.12
um wide at a 5.4 um pitch) and the SRAM's own M4 bars. The worst point sits in
the west SRAM column, where each macro draws its 0.4 mW through the M5 straps
that cross it. The M5 straps are now 0.216 um wide, the next width the grid
allows, at the same pitch and positions, so signal tracks and the top's
alignment are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - M5 0.12 um
     - M5 0.216 um
   * - VDD drop (sign-off)
     - 1.0556% (7.39 mV)
     - 0.641% (4.48 mV)
   * - bank power on the workload
     - not read
     - 18.77 mW, of which 7.69 mW in the 19 SRAMs
   * - setup WNS at the final stage (flow)
     - +61.5 ps
     - +56.9 ps
   * - cells
     - 35,857
     - 35,809

The drop figure comes from ``signoff run signoff/tsb_bank.toml --only
power,ir``. It rests on the SRAM's 0.4 mW per instance and on a run without
cell delays, so it is an estimate.
