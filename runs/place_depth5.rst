Placement at depth 5 with the replay boost
==========================================

The first full run at the RTL's new ``INGRESS_DEPTH`` of 5, with the arbiter's
boost for retries that bypassed the replay SRAM (``make place place-report``,
six threads). Timing is at SS with the 5% derates, the 10% SRAM derate, the
setup uncertainties, ideal clocks and placement parasitics.

.. image:: place_depth5.png
   :width: 420

Floorplan and size
------------------

::

    41386 8.56E+03 cells
    core 146.286 x 121.230 um, die 150.606 x 125.550 um, utilization 53.97%, aspect 1.200
    cells 44068 taps 3210 cell_area 7730.6

The netlist grew by 1,148 cells over depth 4 and placement holds 44,068 cells
without taps, before the clock tree and hold repair. The core is within 0.3 um
of the specification's 146 by 122 um estimate.

Timing
------

.. list-table::
   :header-rows: 1

   * - run
     - fclk WNS / TNS (ps)
     - fclk failing endpoints
     - lclk WNS / TNS (ps)
   * - depth 5, before the boost (``synth_depth.rst``)
     - -8.7 / -81.8
     - not recorded
     - +135.8 / 0
   * - depth 5, with the boost
     - -4.0 / -5.8
     - 3
     - +104.6 / 0
   * - depth 5, after the link generation fix (``make place-ci``)
     - -2.3 / -4.2
     - 3
     - +105.4 / 0

The last run was made on the RTL with the link generation fix, which adds
12 flops (41,449 cells after synthesis, 43,992 placed without taps, core
146.3 by 121.2 um at 54.00%). The stage target (-56 ps on ``fclk``, -50 ps on
``lclk``) is met in both runs. All three
failing endpoints are in the arbiter. The grant loop's worst path (finding B4)
starts at the registered link grant and ends in an ingress copy, 20 cells deep::

    Startpoint: u_arbiter.link_pending$_SDFF_PN0_
    Endpoint: u_arbiter.g_ingress[8].behind_write[2]$_SDFFE_PN0P_
       66.21 ^ u_arbiter.link_pending$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
      ...
     1046.70   data arrival time
     1042.72   data required time
       -3.98   slack (VIOLATED)

The path runs through the credit flags, eligibility, the level maximum, the
rotating pick and the update of the ingress copies. No SLVT cell is used yet,
so swapping the 20 cells of this cone is the first remedy if the clock tree
takes margin.

Not checked
-----------

- Hold, global routing, DRC and the clock tree are not run at this stage.
- The edge registers are held near their pins by timing-driven placement only.
