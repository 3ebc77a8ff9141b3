Supply vias within the rules, and sign-off at both levels
==========================================================

Run 015's rule deck failed the top on two rules, both in supply vias that the
grid generator makes (run record 015). Run 019 rebuilt both levels with the
supply via changes of commit 37b4a53, and run 020 is the whole
``signoff run`` of that layout at both levels. The RTL, constraints and the
rest of the flow are those of run 014.

Cause and fix
-------------

The 247 M4.W.3 markers are the M4 pads of the bank's M4-M5 vias onto the
SRAMs' supply bars. Each marker is a pair of edges 0.216 um apart and 96 nm
long, for example at (550.26, 249.48) in the top, which is (129.49, 23.66) in
``u_bank7`` (mirrored) and (11.93, 4.99) in ``u_sram.u_macro15``: the
crossing of an M5 strap with the SRAM's VDD bar at 4.992 to 5.088 um. The
SRAMs have no layout, so the deck sees the via pad alone, 216 by 96 nm, four
times the minimum width. The grid generator sizes the pad to the whole
crossing whatever the via, as floorplans of the bank showed:

.. list-table::
   :header-rows: 1

   * - macro connect
     - M4 pad
   * - default, two rows of cuts (run 014)
     - 216 x 96 nm
   * - ``-max_rows 1`` (layout 018)
     - 216 x 96 nm (36 nm enclosure)
   * - ``-min_width_layers M4``
     - 216 x 96 nm
   * - ``-fixed_vias VIA45`` or the wide rule left out
     - 216 x 96 nm, three small cuts

The bank's floorplan now cuts each such pad after the grid is built
(``trim_bar_vias``): one row of cuts and 11 nm of enclosure, a 46 nm pad,
which the rule allows. It trimmed 760 vias. For V6, the top's M6 to M9
stacks leave the wide via rule out (``-dont_use_vias``), as in layout 018.

Layout (run 019)
----------------

Every stage's figures equal those of layout 018 (bank +56.9 ps, hold
+8.7 ps; top -80.0 ps routed, +5.9 ps after the routed repair, +4.1 ps
final, hold +9.6 ps), with 0 router violations, 0 wiring faults and 0
unconnected supply pins at both levels. The trimmed vias changed no signal
route.

Sign-off (run 020)
------------------

``signoff run signoff/tsb_bank.toml -j 4 --record``::

    SIGNOFF PASS tsb_bank: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure, ``tsb_bank``
     - run 011
     - run 020
   * - setup slack, func, SS
     - +66.3 ps
     - +66.3 ps
   * - hold slack, func, FF
     - +9.4 ps
     - +9.4 ps
   * - static IR drop, VDD / VSS
     - 0.641% / 0.544%
     - 0.654% / 0.544% (VDD 4.58 mV at an SRAM)
   * - power at TT
     - 18.83 mW
     - 18.83 mW
   * - port skew (SS), clock slew (TT)
     - 7.9 ps, 36.7 ps
     - 7.9 ps, 36.7 ps

One row of V4 cuts in place of two raised the bank's drop by 0.013 points.
The bank's deck draws 36 of its 126 windows. Three more draws
(``--only drc --seed 2``, ``3`` and ``4``) passed as well.

``signoff run signoff/tsb_top.toml -j 8 --record`` (9,817 s), with the
pending row ``tsb_top:drc`` taken out::

    PASS  drc          3 of 3 items passed, 2962 s
          note: the deck ran on 314 of the die's 1568 windows; --seed draws others
    SIGNOFF PASS tsb_top: 29 passed; not applicable: frozen, antenna, rebuilt,
      faults, record

The first try of this run still held that row and was stopped after its
rule deck passed, because a pending row under which nothing fails fails the
check. The deck drew the same 314 windows as run 015, and no marker of a
judged rule remains.

.. list-table::
   :header-rows: 1

   * - figure, ``tsb_top``
     - run 015
     - run 020
   * - setup slack, func, SS / TT / FF
     - +15.6 / +142.0 / +193.4 ps
     - +8.5 / +173.5 / +215.5 ps
   * - hold slack, func, SS / TT / FF
     - +9.8 / +5.9 / +3.9 ps
     - +17.2 / +13.4 / +9.1 ps (shift at FF +7.3 ps)
   * - clock latency at SS, skew, port skew
     - 481.9, 26.8, 13.6 ps
     - 510.8, 29.4, 14.0 ps
   * - clock slew (sign-off's figure)
     - 39.5 ps
     - 39.9 ps
   * - static IR drop, VDD / VSS
     - 1.26%
     - 1.40% / 1.20% (VDD 9.82 mV in ``u_bank5``)
   * - power at TT
     - 201.9 mW
     - 201.2 mW
   * - rule deck markers of judged rules
     - 2,034
     - 0
   * - mutants, all and control; coverage
     - 93.3%, 95.0%; 100%, 99.45%
     - 93.3%, 95.0%; 100%, 99.45%

The stacks' plain V6 cuts (32 by 32 nm, six a stack) carry less than the
wide rule's bars, so the top's drop rose by 0.14 points, within its 2.0%
share. The project's checks on the same layout (``make check-targets``)
passed at the top (channels 6.048 um, SLVT 15.4%, reserved M7 33.86%, clock
skew 34.9 ps) and failed only the bank's utilization.

Bank utilization
----------------

The bank's routed utilization is 66.2% (check_targets on run 019), against
62%. Two ways to fewer cells were tried in a scratch build, neither landed:

- Clock gates inferred in synthesis (709 ``ICGx1``): 4% less cell area at
  synthesis, 65.1% routed, and 7 router violations left. The entry store's
  36-bit page registers keep a two-way choice behind their gate.
- Registers without the same-polarity rule: the same netlist, cell for cell.

Scan flops (0.073 um2 more than the plain flop, 6,373 of them) and the
inverters on their QN outputs (4,518) hold most of the growth from synthesis
to layout. The partition has to grow by about 7% to meet 62%, and with the
2:1 outline the die grows with it, which lengthens the spine's paths
(layouts 016 and 017 in run record 015).
