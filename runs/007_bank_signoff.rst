Bank sign-off
=============

The bank of run 006 was signed off by a whole run of ``signoff run
signoff/tsb_bank.toml --record``, with the top's testbench driving it where it
stands (``dut.u_bank0`` to ``dut.u_bank7``). Every check passed:

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS tsb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +66.4 / +194.3 / +237.7 ps
   * - hold slack, func, SS / TT / FF
     - +11.3 / +7.8 / +4.6 ps
   * - clock latency, skew, port skew (SS)
     - 182.4 ps, 12.7 ps, 7.3 ps
   * - clock slew at register pins (TT)
     - 37.3 ps
   * - static IR drop, VDD
     - 0.641% (4.48 mV)
   * - power on the workload
     - 18.77 mW, 7.69 mW of it in the SRAMs
   * - placed cells, utilization
     - 35,809, 66.1%
   * - router violations, DRC markers beyond a stock block's
     - 0, 0
   * - coverage, lines and branches
     - 100%, 98.5%
   * - mutants, all and control
     - 90%, 80%

Not judged here: the SRAM's timing and power rest on its typical-only view, so
paths through it and the IR figure are estimates. The ASAP7 LVS traces metal
and vias to the cells' pins and extracts no devices. Utilization is above the
specification's 62% (listed in the pending list as ``bank_utilization``).
