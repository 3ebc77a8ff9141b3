First synthesis
===============

Both levels were synthesized at full size (``ENTRIES`` = 64) at the mission
clock of 937.5 ps, with ``make synth-bank`` and ``make synth-top``. The slow
corner's LVT and SLVT libraries were read, with the run-time SRAM view. Every
register is kept by name, flops without a scan twin are barred, and the top
reads the bank as a black box. The synthesis tool and its version are listed in
the tools guide.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``tsb_bank``
     - ``tsb_top``
   * - cells
     - 31,589
     - 37,838
   * - flops
     - 6,373
     - 11,104
   * - macros
     - 19 SRAMs
     - 8 banks
   * - clock gates
     - 5
     - 42
   * - LVT cells
     - 29,962
     - 35,874
   * - SLVT cells
     - 1,608 (5.1%)
     - 1,956 (5.2%)
   * - area (um2)
     - 5,979, of which 1,430 in SRAMs
     - 6,049
   * - estimated slack (ps)
     - +5.1
     - +0.2
   * - wall time, 4 threads
     - 3.6 s
     - 5.2 s

The top's RTL was still changing during the run. The counts above are from the
last run, and the first, a few minutes earlier, gave 38,648 cells and 11,107
flops. Eight banks and the top together hold about 290,500 synthesized cells.

Bank size against the plan
--------------------------

The plan sets ``ENTRIES`` within 32 to 64 so that a bank comes nearest 36,000
placed cells. Synthesis leaves 89 wide nets and the clock tree to layout, and
layouts of this kit have added 10 to 20% in buffers and repair, so 31,589 cells
should place at roughly 35,000 to 38,000. Halving ``ENTRIES`` would remove about
half of the entry flops and CAM, far below the target, so 64 stays the value
nearest 36,000. The first layout of this netlist bears that out. Its placed DEF
holds 33,601 cells before the clock tree, and its final DEF 38,934, besides
taps, fill and the 19 SRAMs.

The scan swap replaces each ``DFFHQNx1`` (0.2916 um2) by ``SDFHx1``
(0.3645 um2), which adds about 465 um2 to the bank. Its cells then take about
5,010 um2 against the 4,600 um2 that the plan assumed. With the macros, the
bank's 10,195 um2 outline is 63% full before any layout buffer, against the
62% target.

Worst paths
-----------

In the bank the two latest paths by the estimate are the merge and parity path
into the parity macro, and the CAM compare of a forwarding query.

::

   Path from wr_mask_q[6]$_DFF_P_/QN to u_sram.u_macro18/wd_in[14]: ... slack 5.109
   186.876   64.4054   230.789    63  DFFHQNx3_ASAP7_75t_SL (wr_mask_q[6]$_DFF_P_)
   491.064    1.7067    81.461     1  FAx1_ASAP7_75t_L (_35399_)
   808.200    0.7811    61.479     1  FAx1_ASAP7_75t_L (_35402_)
   Path from fwd_tag_q[5]$_DFF_P_/QN to address_mask_q[12]$_DFF_P_/D: ... slack 6.683

The word enable register drives 63 pins, and the parity of each word is built
as a chain of four full adders. In the top the latest path runs from the
rotator's first stage through the bank port scheduler to a bank input:

::

   Path from u_row_path.u_row_rotator.s1_line[30]$_DFFE_PP_/QN to u_bank6/fwd_valid: ... slack 0.189
   is needed at 593.475

Without a timing view of the bank, synthesis takes bank inputs to be due at
0.6 of the period. The constraints guide budgets 515 ps from a top register to
a bank input for the spine alone, but this path spends about 470 ps in the
scheduler before it reaches the spine. Once the bank's timing view exists, this
path is expected to miss by a few hundred ps unless the scheduler's decision is
registered before the spine or moved into the bank.

What was not checked
--------------------

Hold, layout and equivalence were not run. The ``report_checks`` slack of
synthesis (-464 ps in the bank) has no buffers on wide nets, and is not a
figure of the design. Two warnings of the top's synthesis are open in the RTL: a
read that can pass the end of the 6-entry row input queue
(``tsb_row_input.sv``), and values that stay unknown from power-up in the order
queue (``tsb_order_queue.sv``).
