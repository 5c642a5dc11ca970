First placements
================

The first runs of the whole RTL from synthesis to detailed placement
(``make place place-report``), at depth 4 and six threads. Timing is at SS
with the 5% derates, the 10% SRAM derate, the setup uncertainties and ideal
clocks, on placement parasitics. The SRAMs have only a typical view, so every
figure that touches them is an estimate.

.. image:: place_first.png
   :width: 360

The picture shows the second run: macros, pins and the placement density.

Floorplan
---------

The floorplan is sized from the synthesized area with every flop counted as
its scan twin, because the scan swap follows before placement::

    cells 40078 area 6845.9 um2, macros 8 area 2059.9 um2
    core 141.102 x 116.910 um, die 145.422 x 121.230 um, utilization 53.99%, aspect 1.200

The first attempt stopped in the floorplan script, with replay channels of
16 um and a link channel of 18 um::

    floorplan: gaps [13.10, 14.74, 13.10] around the replay pairs are under 14.0 um

The core is 5 um narrower than the specification's 146 um, because the netlist
is smaller than the 7,500 um2 carried there. We narrowed the replay channels
to 14 um, the specification's figure, and kept 18 um in the link channel,
which also holds the link port registers. The gaps west of, between and east
of the replay pairs are now 14.4, 16.2 and 14.4 um.

Supply connections
------------------

The floorplan check failed on the first placed database::

    FAIL supply: place7023/VDD is on no supply net
    FAIL supply: and 10032 more

Port buffers, tie cells and repair buffers are added after the power grid, and
no stage connected their supply pins. Each placement stage now ends with
``global_connect``, and the check passes.

Timing
------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - fclk WNS (ps)
     - fclk TNS (ps)
     - lclk WNS (ps)
     - time at 6 threads
   * - 1 (netlist of 40,236 cells)
     - global placement
     - -73
     - -9,639
     -
     - 321 s
   * - 1
     - repair
     - 0
     - 0
     -
     - 104 s
   * - 1
     - detailed placement
     - -4.5
     - -20.1 (9 endpoints)
     - +104.5
     - 32 s
   * - 2 (netlist of 40,238 cells)
     - global placement
     - -95
     - -38,216
     -
     - 379 s
   * - 2
     - detailed placement
     - +0.3
     - 0
     - +106.4
     - 32 s

The target of this stage (-56 ps on ``fclk``, -50 ps on ``lclk``) is met in
both runs. Repair resized 79 cells in run 1 and 134 in run 2, most of them
from RVT to LVT, and added under ten buffers. In run 1 legalization gave back
4.5 ps on nine arbiter endpoints and 1.1 ps on ``crsp_se_valid``.

The grant loop's worst path (finding B4) in run 1 ran from the table credit
flag to the ingress copies in the arbiter, 25 cells deep::

    Startpoint: u_arbiter.table_pending$_SDFF_PN0_
    Endpoint: u_arbiter.g_ingress[6].behind_queue[7]$_DFFE_PP_
                        -4.50   slack (VIOLATED)

In run 2 it runs from the link operation flag to the same copies, 20 cells
deep, and meets timing::

    Startpoint: u_arbiter.link_pending$_SDFF_PN0_
    Endpoint: u_arbiter.g_ingress[6].behind_count[2]$_SDFF_PN0_
                        11.29   slack (MET)

Run 2 placed 42,453 cells and 3,138 taps and end caps, with 7,048 um2 of cell
area. With the macros that is 55.1% of the core, against 54.05% at the floorplan.

Constraints
-----------

``make check-constraints`` read both modes on the placed database of run 2,
before and after ``clock_tree_built`` is set, with no name unmatched and no
unconstrained endpoint in func. ``signoff run --early`` on the same database
passed every check that it runs, in 6 minutes at two cores::

    PASS  placement    2 of 2 items passed, 9 s
    PASS  exceptions   3 of 3 items passed, 360 s
    PASS  constrained  19 of 19 items passed, 361 s
            note: timed by set_max_delay alone, with no port budget: frst_n, lrst_n
    PASS  sdc          22 of 22 items passed, 364 s
    figures: timed_endpoints=49412 exceptions=14 excepted_endpoints=132 max_delays_ns=1

Not checked
-----------

- Hold, global routing overflow and DRC are not run at this stage.
- The clock tree is ideal, so the port budgets are counted from a clock arrival
  of 0, and repair stops at zero slack with no margin for the tree.
- The edge registers are not held against their pins by a constraint. Only
  timing-driven placement puts them there.
