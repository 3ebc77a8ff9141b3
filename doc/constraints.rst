Clatskanie-TSB constraints
==========================

The engine is timed in two modes at two levels, each with its own SDC file in
``constraints/``. Times in these files are in ps and loads in fF, as the ASAP7
libraries define them. The same files drive synthesis, the layout flow and
sign-off, so a budget that you change here changes every step.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - file
   * - ``tsb_top``
     - ``func``
     - ``constraints/tsb_top.func.sdc``
   * - ``tsb_top``
     - ``shift``
     - ``constraints/tsb_top.shift.sdc``
   * - ``tsb_bank``
     - ``func``
     - ``constraints/tsb_bank.func.sdc``
   * - ``tsb_bank``
     - ``shift``
     - ``constraints/tsb_bank.shift.sdc``

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period in ``func``
     - period in ``shift``
     - levels
   * - ``clk``
     - ``clk``
     - 937.5 ps
     - 10,000 ps
     - top and bank
   * - ``ring_clk``
     - ``ring_clk``
     - 10,000 ps
     - 10,000 ps
     - top

Every clock has 28 ps of setup and 8 ps of hold uncertainty in both modes.
Cells and nets are derated by 5% early and late. The SRAM macro
(``fakeram7_64x28``) has only a typical view, so its cell delays are derated by
10% instead. The derates and the uncertainty leave about 865 ps of the core
period for logic and wires.

In ``func`` the two clocks are asynchronous. In ``shift`` the tester drives both
at the shift rate from one edge, so they are timed as related clocks. Every
chain stays within its own clock domain, and the paths that cross between the
clocks have no hold check in ``shift`` (see Exceptions).

Modes
-----

The mode is set by case analysis on the two test ports.

.. list-table::
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
     - effect
   * - ``scan_en``
     - 0
     - 1
     - the scan multiplexers select functional data or the chain, and the clock
       gates are forced open in shift
   * - ``scan_mode``
     - 0
     - 1
     - the reset synchronizers drive the resets, or pass the reset ports
       straight through

The resets are never held by case analysis, so each is timed in some mode.

Top level port budgets
----------------------

The budgets are the specification's, and each counts from the mean clock
arrival at the registers (``at_mean_arrival`` of the sign-off command's SDC procedures). Every
input has a minimum delay of 0, every input (clocks too) is driven by
``BUFx2_ASAP7_75t_L``, the specification's driver, and every output carries
4 fF. The clock ports' wires cross the north bank row on M7, about 90 um, so
the clock tree stage puts a buffer of each clock's own at the spine's edge
below its port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay in ``func``
   * - ``mx_*``
     - ``clk``
     - 330 ps
   * - ``lsu_*``, ``tlb_*``
     - ``clk``
     - 420 ps
   * - ``l2_*``
     - ``clk``
     - 470 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4,000 ps
   * - ``scan_in``, ``scan_out`` bits 0 to 35
     - ``clk``
     - 234.375 ps
   * - ``scan_in``, ``scan_out`` bit 36
     - ``ring_clk``
     - 2,500 ps

The scan ports have no budget in the specification. In mission mode they get a
quarter of the period of their chain's clock outside, since the chip places the
scan pins beside its own scan registers and the pins are idle in mission mode.
The rest of the period is left to the wires of the bank chains, which start in
banks at the far ends of the spine and leave at the middle of the north edge. In ``shift`` every port has half the shift period (5,000 ps)
outside, on ``ring_clk`` for the ring ports, ``ring_rst_n`` and chain 36, and on
``clk`` for the rest.

The mean is taken over the top's own registers. At the top's sign-off each
bank is a macro, so none of the banks' registers count. When you time the top
flat with its banks, their registers are ordinary cells of the session and
would pull the mean towards the banks' earlier clock arrival (on layout 019 at
SS, 499.3 ps over every register against 512.7 ps over the top's own). The
flat timing check therefore cuts each bank's clock at its root buffer while it
reads these files and restores it before it times any path, so its port
budgets count from the same registers as at sign-off.

Bank port budgets
-----------------

The bank is driven only by the top. Every bank input is launched by a top
register and crosses the spine, and every bank output leaves a bank register
and reaches a top register through the return multiplexers. The bank's input
and output delays are therefore the share of the cycle that the top spends on
such a path. The figures below are estimates at the slow corner, and placed
timing of both levels replaces them.

.. list-table::
   :header-rows: 1

   * - part of a top to bank path (input)
     - time
   * - clock to output of the top register
     - 90 ps
   * - up to 230 um of repeated spine on M4 and M6, at about 1.3 ps per um
     - 300 ps
   * - broadcast to eight banks
     - 60 ps
   * - 5% derate on the above
     - 25 ps
   * - total outside the bank
     - 475 ps

.. list-table::
   :header-rows: 1

   * - part of a bank to top path (output)
     - time
   * - up to 230 um of repeated spine
     - 300 ps
   * - 8:1 return multiplexer
     - 90 ps
   * - setup of the top register
     - 30 ps
   * - 5% derate on the above
     - 20 ps
   * - total outside the bank
     - 440 ps

Both are rounded up to 55% of the period, 515 ps, for inputs and outputs
alike. That leaves 937.5 - 28 - 515 = 394.5 ps inside the bank. An input needs
under 100 ps there (input buffer and setup of the input register near the pin).
An output needs about 240 ps (clock to output of the read register, up to
100 um inside the partition and the output buffer). The margin stays inside the
bank, where it covers the difference between the bank's clock latency and the
top's.

Every bank input, ``rst_n`` included, uses this budget, because the bank's reset
comes from a register of the top's reset synchronizer. In ``shift`` every bank
port has half the shift period outside. The spine buffers are modelled by
``BUFx2_ASAP7_75t_L`` at the inputs and 4 fF at the outputs. Because a timing
view would count the driving cell into every arc, the layout flow writes the
bank's views from a copy of the SDC without the ``set_driving_cell`` lines.

Exceptions
----------

Each exception has its reason beside it in the SDC file. There are no false
paths or clock groups that remove a bound.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_case_analysis`` on ``scan_en`` and ``scan_mode``
     - both
     - selects the mode, as above
   * - ``set_max_delay 937.5 -ignore_clock_latency`` from ``rst_n`` and from
       ``ring_rst_n``, with ``set_false_path -hold``
     - ``func``
     - each reset port reaches only the first stage of its two-flop reset
       synchronizer. No clock launches it, so it has no hold check, and the
       bound keeps its wire to the synchronizer within one core period.
   * - ``set_max_delay 937.5 -ignore_clock_latency`` between ``clk`` and
       ``ring_clk`` in both directions, with ``set_false_path -hold``
     - ``func``
     - the ring node crosses by a request and acknowledge handshake through
       two-flop synchronizers. The request and response words are held until
       the other side has seen the synchronized handshake, through a core
       reset too. A bound of one core period makes the words settle before
       the synchronized request or acknowledge that qualifies them. Hold
       between unrelated clocks means nothing.
   * - ``set_false_path -hold`` between ``clk`` and ``ring_clk`` in both
       directions
     - ``shift``
     - no chain crosses between the clocks, and the crossing paths reach only
       functional inputs that ``scan_en`` deselects. Timed as related clocks,
       they missed hold by 322 ps, because the ``clk`` tree reaches them about
       370 ps after the ``ring_clk`` tree. Their setup stays timed over the
       shift period.

In ``shift`` the resets are timed as inputs of the tester like any other port,
because ``scan_mode`` passes them straight to the registers.
