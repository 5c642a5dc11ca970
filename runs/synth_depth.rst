First synthesis and the ingress depth
=====================================

The first synthesis of the whole RTL, at the RTL's own ``INGRESS_DEPTH`` of 4,
gave 40,086 cells and 11,825 flops (``make synth``, Yosys with ``read_slang``,
ABC mapping for delay at 1,111 ps on the SS LVT and RVT libraries, no adder
map). Later revisions of the RTL gave 40,236 and 40,238 cells and 11,836
flops, plus the eight asynchronous synchronizer flops that stay unscanned::

    40236 8.02E+03 cells
    11836 3.45E+03   DFFHQNx1_ASAP7_75t_L
    Chip area for module '\ivh': 8021.304680

The first netlist's cell area is 5,984 um2 before the scan swap and 6,846 um2
with every flop counted as its ``SDFHx1`` twin, against the 7,500 um2 that the
specification carries. The count is 5% above the specification's 38,200 cells,
mostly because ABC leaves about 2,300 ``BUFx2`` cells and an inverter on many
flop outputs, since ``DFFHQN`` has only ``QN``.

Depth study
-----------

``make depth-study`` synthesizes every allowed depth with the same script into
``build/flow-scratch``. The RTL is not changed; the depth is passed as a
parameter.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - flops
     - cell area (um2)
   * - 2
     - 32,097
     - 9,041
     - 4,639
   * - 3
     - 36,004
     - 10,481
     - 5,386
   * - 4
     - 40,086
     - 11,825
     - 5,984
   * - 5
     - 40,863
     - 13,265
     - 6,476
   * - 6
     - 46,441
     - 14,609
     - 7,134

Depth 5 adds 1,440 flops over depth 4 but only 777 cells, because ABC mapped
the rest of its logic 660 cells smaller. That step comes from the mapper
rather than the RTL, so the placed counts below are taken from placed
netlists and not extrapolated.

Placed estimate
---------------

Depths 4 and 5 were then placed from the same RTL revision (``make place
place-report``, the second with ``SYNTH_PARAMS=INGRESS_DEPTH=5`` into
``build/flow-scratch``). Cells are counted as sign-off counts them, without
taps and end caps.

.. list-table::
   :header-rows: 1

   * - depth
     - synthesized cells
     - placed cells
     - taps and end caps
     - cell area (um2)
     - fclk WNS / TNS (ps)
   * - 4
     - 40,238
     - 42,453
     - 3,138
     - 7,048
     - +0.3 / 0
   * - 5
     - 41,069
     - 43,671
     - 3,206
     - 7,671
     - -8.7 / -81.8

Placement added 1,824 port buffers, 730 tie cells (the SRAM write masks take
one each) and 550 to 580 repair buffers at both depths.

The clock tree and hold repair are still to come. The specification expects
about 400 clock cells and 3,000 hold cells, which brings depth 4 to about
45,900 cells (4% under the plan's 48,000) and depth 5 to about 47,100 (2%
under). Depth 5 stays the nearer one unless the tree and hold repair add more
than about 4,900 cells together, against the specification's 3,400. Depth 6
synthesizes 5,400 cells above depth 5 and would land near 52,500.

Depth 5 therefore comes nearest to 48,000 placed cells, and the RTL's
``INGRESS_DEPTH`` was set to 5 after this run. The floorplan follows the
netlist: at depth 5 the core grows to 145.9 by 121.0 um at 54%.

Not checked
-----------

- The clock tree and hold figures are the specification's estimates, not
  measured.
- Depth 5 was placed once, on one RTL revision. ABC maps its logic 660 cells
  smaller than depth 4's in proportion, so the step from 4 to 5 is smaller
  than the flop count suggests.
