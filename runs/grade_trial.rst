Trials at the 1,000 MHz grade
=============================

Before changing anything for the 1,000 MHz grade we timed release 1.4 against
the grade's constraints, first on full run 17's final database and then with
release 1.4's RTL and flow run afresh against ``constraints/ivh_1000_func.sdc``.
A second trial differs only in letting placement repair use SLVT. Both trials
started from full run 17's synthesis, floorplan, scan and grid, whose inputs
they share, at 8 threads. Failing endpoints are grouped by
``runs/path_classes.tcl``. Its cell share includes the wire load of each
stage, and its wire share is the RC delay between pins.

.. image:: grade_trial.png

Release 1.4's database at 1.000 ns
----------------------------------

Full run 17's final database with its hand-off SPEF, at SS under the grade's
SDC, has 849 failing ``fclk`` endpoints::

   class: stage B bus multiplexer    endpoints    55 worst   -90.2 ps  cells 854.2 ps (92%) wires  75.2 ps ( 8%)
   class: grant loop (stage A)       endpoints   663 worst   -84.4 ps  cells 926.2 ps (97%) wires  24.8 ps ( 3%)
   class: link                       endpoints    63 worst   -68.6 ps  cells 886.3 ps (99%) wires  10.3 ps ( 1%)
   class: other                      endpoints    64 worst   -67.3 ps  cells 913.7 ps (99%) wires   7.1 ps ( 1%)
   class: request inputs             endpoints     2 worst    -8.7 ps  cells 411.7 ps (98%) wires   7.2 ps ( 2%)
   class: partial-response inputs    endpoints     2 worst    -4.6 ps  cells 246.5 ps (99%) wires   3.0 ps ( 1%)

No replay SRAM output fails. The stage B and grant-loop paths are built of
small LVT and RVT cells with large slews (an ``AND5x1`` at 90 ps, a ``BUFx2``
driving 12 loads at 160 ps). The worst stage B path has 75 ps of RC delay in
930 ps, so it is bound by its cells and not by the 80 words that cross the
die. We therefore changed no RTL. The port input paths are short apart from
their hold cells. ``prsp15_retry`` passes its port buffer (29 ps) and two
``HB4xp67`` (106 and 111 ps) before its capture register, and
``req01_valid`` carries two as well (110 and 114 ps).

First trial: release 1.4's flow at the grade
--------------------------------------------

The flow of commit 0aeb9c5 with the grade's SDC, run to the final database in
``build/trial``:

.. list-table::
   :header-rows: 1

   * - stage
     - ``fclk`` WNS at SS (ps)
     - what repair did
   * - placement repair, LVT and RVT only
     - -228.4 to -58.7
     - 376 threshold swaps, 136 upsized
   * - after the tree, placement estimate
     - -48.5 to +15.0
     - 231 threshold swaps, 15 upsized, 860 hold buffers
   * - shift hold after the tree
     - hold -47.0 to +5.0
     - 1,321 hold buffers, at the port capture registers first
   * - global route
     - -34.7 to +15.5
     - 249 threshold swaps, 410 hold buffers, no overflow
   * - final database, hand-off extraction
     - -9.9
     - 59 threshold swaps after routing

Before its repair, the global route read 263 failing endpoints: the link
(56, worst -34.7 ps), stage B (3, -31.1 ps), other logic (7, -29.0 ps), the
grant loop (192, -18.3 ps) and the partial-response inputs (5, -15.9 ps).
Repair at the stage met all of them with 15 ps to spare. Detailed routing
ended with 0 violations, and the clock ECO measured 66.2 ps of routed fclk
skew and changed nothing.

On the final database only the port inputs stay under 20 ps::

   class: request inputs             endpoints    10 worst    -9.9 ps  cells 337.0 ps (92%) wires  27.8 ps ( 8%)
   class: partial-response inputs    endpoints    15 worst    -5.6 ps  cells 223.8 ps (99%) wires   3.2 ps ( 1%)

Their hold cells are the cause (design review S1). The threshold swaps after
routing change a cell only where the other check keeps 30 ps, which the
shift hold of these inputs does not. The final database has 5.68% SLVT cells
and 3.77% hold buffers, of which 2.34 points sit on the port inputs
(2,047 cells).

Second trial: SLVT from placement repair
----------------------------------------

With SLVT allowed in placement repair, placement met the grade on its
estimate (+0.1 ps) with 227 threshold swaps and 32 upsized cells, where LVT
and RVT alone ended at -58.7 ps. After the tree the estimate read -40.5 ps
before repair (against -48.5 ps), and global route -40.1 ps before its repair
and +15.3 ps after it, with 167 swaps and 405 hold buffers::

   class: other                      endpoints    26 worst    15.3 ps
   class: link                       endpoints    21 worst    15.3 ps
   class: grant loop (stage A)       endpoints   118 worst    15.4 ps
   class: partial-response inputs    endpoints     3 worst    15.4 ps
   class: stage B bus multiplexer    endpoints     2 worst    17.0 ps
   class: request inputs             endpoints     3 worst    19.6 ps

Shift hold after the tree took 1,452 buffers against 1,321, since the faster
cells shorten some shift paths. We took this change into the flow, because
global route then judges a design that already holds the grade.

Port capture clocks
-------------------

The plan explains the inputs' hold need by the ``lclk`` registers pulling the
mean ``scan_clk`` arrival early. On full run 17's final database in ``shift``
at FF we measured the 517 ``lclk`` registers at 149.3 ps, 42.6 ps ahead of the
12,975 ``fclk`` registers (191.9 ps). That moves the mean of all 13,492
registers by 1.6 ps only (190.3 ps). The 1,424 port capture registers lie at
178.3 to 212.4 ps. Equal ``scan_clk`` arrival over both domains would
therefore not remove the need.

In the first trial right after the tree, most capture registers lay 15 ps
before to 10 ps after the ``fclk`` mean at SS (midway between early and late
arrival), and 51 at 10 to 24 ps after it. After the tree's repair their late
arrival lay 0 to 44 ps after the mean, most of them 5 to 35 ps. At that point
the worst shift hold at FF was ``prsp08_valid``, whose register was clocked
44 ps after the reference register. We tried moving each late capture register one level up its
branch onto the net of its leaf buffer, in the clock stage, on the first
trial's tree (``FLW-0028`` in a copy of ``flow/clock_tree.tcl``). It moved 411
registers and then 125 more, but the parent nets' added load delayed their
other sinks, and the spread grew to 30 ps before to 45 ps after the mean. We
did not take it.

What was not done
-----------------

No RTL change was tried, since no class is bound by its wires. The lift of
the capture registers was judged on the placement estimate only. The
``shift`` hold of the port inputs with the hand-off SPEF at FF could not be
read outside the sign-off, since a session with the SPEF and
``at_mean_arrival`` did not end within 400 s.
