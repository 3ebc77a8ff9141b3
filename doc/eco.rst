Functional ECO of the top
=========================

The stage described here runs at commit 2d95994, and the current RTL, which
holds the patch, is laid out by the ordinary flow.

A functional ECO changes release 1.0's routed top in place. Release 1.0's RTL,
scripts and databases stay as they are, so that make still rebuilds the
release, and the banks are not touched. The RTL and bench change is a unified
diff in ``eco/``, against release 1.0's ``rtl/``, ``tb/`` and ``model/``, which
make applies to a copy under ``build/tsb_top_eco/src``. The design file
``eco/design.json`` names that copy, with the same top and bench.

Running it
----------

With one or more ``eco/*.patch`` files in the checkout, ``make eco`` builds the
ECO'd top in ``build/tsb_top_eco``. To try a patch that is kept elsewhere, give
its path::

   make eco ECO_PATCH=/path/to/change.patch THREADS=6

Without a patch every ECO target stops at once, and ``make signoff``,
``make handoff`` and the CI list run release 1.0's steps alone.

.. list-table::
   :header-rows: 1

   * - make target
     - result
   * - ``eco-source``
     - the patched copy of the sources; fails where the patch changes a file
       of the bank partition
   * - ``synth-eco``
     - the patched top synthesized with the top's own script, settings and
       constraints, the banks as black boxes
   * - ``eco-patch``
     - the netlist patch of release 1.0's routed top, proved equal register by
       register to the patched netlist
   * - ``eco``
     - the ECO'd top (``final.odb``, ``final.def``, ``final.v``,
       ``final.spef``) and ``changes.txt``
   * - ``gds-eco``, ``abstract-eco``
     - GDS streamed as the release's, LEF and Liberty at SS, TT and FF
   * - ``handoff-eco``
     - the hand-off views in ``build/handoff/tsb_top_eco``, beside release
       1.0's, under the top's own name

The layout stages save a database each, and make starts again from the first
stage whose inputs changed.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - ``patch``
     - opens release 1.0's routed top, takes the fill out, adds the patch's
       registers and cells, moves the patched pins, sweeps the gates that then
       drive nothing, places the new cells with every other cell locked, clocks
       and links each new register, writes the chain list, takes the wires off
       the changed nets and routes them on the grid
   * - ``route``
     - routes the opened nets on the tracks and mends antennas and router
       violations
   * - ``repair``
     - repairs slew, load, setup and hold with every cell and net outside the
       patch held, then setup again with the cells of the paths that still miss
       set free, legalizes the new and resized cells alone and routes their
       nets again
   * - ``final``
     - fills, connects the supplies and writes the finished database and
       netlists, as the release's final stage

Finding the changed registers
-----------------------------

The equivalence tool compares release 1.0's routed netlist with the patched
netlist register by register. Synthesis keeps every register's name and
layout never renames one, so each register pairs with its own. The proof
names the register inputs, clock gate enables, bank inputs and outputs that
differ. A comparison of cones was not taken, because the timing-driven
synthesis maps much of the logic differently after a small change (of the
patched netlist's gates, 16,839 have no twin of the same structure in release
1.0's), so nearly every cone would count as changed.

``scripts/eco_cones.py`` then builds the patch. It simulates both netlists
from the same start values and from the witnesses of the proof. The start
values are random, and some blocks of patterns are biased towards 0 or 1, so
that wide ORs and full counts are reached too. The script then works in four
steps:

1. It drives each net that the proof's diagnosis names from its new function,
   where that mends points and breaks none.
2. It tries each new net that two or more wrong points read and that the
   routed top lacks against the routed net nearest to it in value, in the
   same way. This finds a changed term (such as the row path's stall) where
   it is made, so that the cones behind it stay as they are.
3. A point whose new value is its old value with some cases cleared (a read
   that now gives zero past the end of an array) gets one AND gate with a net
   that holds exactly the cases kept. Where no such net exists, a two-input
   gate of the point's start points is built for it.
4. It rebuilds the cone of every point still wrong. A net of the patched
   netlist whose values match a net of the routed top is taken from there, so
   only gates without a twin are added.

The patched routed netlist is proved against the patched netlist before any
layout starts. A failing proof feeds its points, nets and witnesses into a
next round, and the cones of the points that it names are then copied gate by
gate, because a net taken by value was wrong there.

A register that the patch adds keeps the name that synthesis gives it. The
patch stage places it as the scan flop that the scan swap takes for its flop
(``SDFHx1`` for ``DFFHQNx1``), at the middle of its data input and output. It
is clocked from the leaf of the nearest flop whose clock comes from the same
port or clock gate, and the log names that flop, its leaf and the root. It is
linked into the chain of its clock where the chain grows least, between a
flop (or the buffer before it) and the next flop, and it takes that flop's
scan enable net. The stage then follows every chain of the top from its scan
input port to its scan output port and writes the chain list
``build/tsb_top_eco/scan_chains.txt``, which the scan shift reads. A patch
that removes a register stops the ``eco-patch`` step, because its flop would
have to leave its chain.

The new cells are placed where the pins that they join pull them, over
several passes, so that a string of new cells lies along the line between its
placed ends. A net into a register's data pin pulls its driver as hard as all
of the driver's inputs together, so that a wide gate at the end of a path sits
at the register.

Checks of the ECO'd top
-----------------------

The ECO has its own sign-off configuration, ``signoff/tsb_top_eco.toml``. It
includes the top's limits unchanged, reads the patched design file and the
patched netlist, and compares the final layout with release 1.0's routed top
in its ``[frozen]`` table. Ports, pins, pin order, outline and placement are
kept. The exceptions are the cells that the patch removes, the cells that the
repair of the late paths removes or moves, and the resized drivers that
legalization moves, as ``build/tsb_top_eco/changes.txt`` lists them, so you
must write that list again from every new patch's run.

The project's own checks run on the ECO'd top as on the release's, under
targets ending in ``-eco``: ``equiv-eco`` (the ECO's netlist against the
patched RTL), ``flat-timing-eco``, ``check-targets-eco``, ``check-pins-eco``,
``scan-check-eco``, ``reset-x-eco`` and ``layout-check-eco``. The scan shift
reads the chain list that the patch stage writes, so that it covers every
register that the patch adds. ``make signoff`` runs the ECO's sign-off and checks
after both levels of the release. ``make ci`` runs the ECO stage after the
release's layout, with its layout check, early sign-off, equivalence, scan
shift and reset test, and ``make ci-eco`` runs those steps alone. The
function checks of the patched RTL (``signoff run signoff/tsb_top_eco.toml
--only lock,design,bench,mutants,coverage``) are not in CI while the
``stride`` run fails its 2-row tile check (``signoff/pending``).
