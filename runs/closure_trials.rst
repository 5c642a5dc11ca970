Closure trials
==============

Full run 8 left three classes open: clock-pin slew at TT under the ingress
entry clock gates, VDD drop at the east link SRAMs, and request-port setup
that the threshold swaps closed by 0.2 ps. Each was judged here at the
earliest stage that shows it, on full run 8's databases or on trial build
folders from its synthesis, before full run 9 took the fixes.

Static IR drop
--------------

Full run 8's sign-off read::

   VDD  Worstcase IR drop: 2.16e-02 V   Percentage drop : 3.08 %
   u_link.u_tx_rsp_ram.u_ram,VDD,M1,145.0220,48.5280,0.678425

The eight SRAMs draw 48.8 of the 64.7 mW, about 6 mW each (the typical
Liberty power plus the specification's 1.2 or 0.8 mW). Over an 8.36 um wide
link SRAM the core grid left two VDD M5 straps of 0.12 um, so each of its 18
M4 supply bars was fed at two vias, and no VDD M7 strap crossed it.

Each variant below rebuilt the supply grid of full run 8's routed database
from its own ``pdn.tcl`` and solved it with OpenROAD's ``analyze_power_grid``,
with full run 8's per-instance power from its sign-off and the sign-off's
layer resistances. This solve is a trial of our own, not the sign-off's
check. It reproduced full run 8's figures with the grid unchanged.

.. list-table::
   :header-rows: 1

   * - SRAM grid
     - VDD drop
     - VSS drop
   * - none, core M5 straps only (full run 8)
     - 3.08%
     - 1.86%
   * - M5 pairs every 1.08 um over each SRAM
     - 2.54%
     - 1.38%
   * - as above, with M6 pairs every 2.7 um and M7 pairs every 5.4 um joined
       to M8
     - 1.73%
     - 1.22%
   * - as above, M5 pairs every 0.54 um
     - 1.60%
     - 1.22%

The third grid was taken. The fourth gains 0.13 points for twice the M5 over
the SRAMs, which signals crossing the replay row also need.

Clock slew under the entry gates
--------------------------------

The tree builder's log for each ingress entry gate::

   [INFO CTS-0028]  Total number of sinks: 80.
    Level 3
       Sinks per sub-region: 10
       Sub-region size: 20.4000 X 14.0000
   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

A leaf of full run 8, read at TT on its extracted wires, had 9 sinks over
27.5 x 29.4 um with its BUFx12 at one side (16.9 ps at its output), and the
sinks 20 to 30 um away read 55 to 60 ps. The worst sink of that run, 70.4 ps,
sat on another such leaf.

.. list-table::
   :header-rows: 1

   * - trial, from full run 8's placement
     - result
   * - sink clusters of 10 instead of 16
     - the stop criterion stays at 15 sinks for every tree, and the gated
       leaves are unchanged
   * - every clock net cut in two beyond 14 um from its buffer, a copy of the
       buffer on the parent net
     - 1,158 cuts, including trunk nets; fclk source latency 330 to 424 ps,
       so dropped
   * - leaves behind clock gates only: buffer moved to the middle of its sinks,
       cut in two beyond 14 um
     - 944 buffers moved, 91 leaves cut; fclk source latency 321 ps; worst
       clock-pin slew at TT on the placement estimate 45.9 to 41.7 ps (now a
       link leaf), under the entry gates 45.9 to 30.4 ps

The last was taken. The placement estimate reads lower than extracted wires
(45.9 against 70.4 ps on the same leaves in full run 8), so only the change
is judged here.

Port buffers and edge registers
-------------------------------

In full run 8's placement, 252 of 1,280 request data buffers stood more than
30 um from their pins (up to 123.9 um), and snoop output buffers up to 52.5 um.
The fix places every agent and snoop port buffer 1 um inside its pin and the
registers behind it 3 um inside, and holds them during global placement.

.. list-table::
   :header-rows: 1

   * - figure
     - full run 8
     - trial
   * - request data buffers, farthest from the pin
     - 123.9 um
     - 3.7 um
   * - snoop and combined-response buffers, farthest
     - 52.5 um
     - 3.8 um
   * - snoop registers and partial-response capture, farthest
     - not measured
     - 6.1 um (368 registers)
   * - fclk WNS after global placement, ideal clocks
     - -105.3 ps
     - -286.6 ps
   * - fclk WNS after detailed placement, ideal clocks
     - 0
     - -7.5 ps (``u_arbiter.link_pending`` to ``grant_valid``)

The first trial missed 15 ``crsp_se`` registers, which sit behind an
inverter and a synthesis buffer; the search now goes through three cells.
On that trial's global routes, after repair at a setup margin of 0, the
worst fclk path was +0.36 ps, and all 50 worst fclk paths ran inside the
arbiter (``link_pending``, ``table_pending`` and ``push_queue`` to the
arbiter's local copies), with none from a request port. Full run 9 repairs
after the tree and at global route with a setup margin of 15 ps, so that
the sign-off does not rest on the threshold swaps.

fclk skew after full run 9
--------------------------

Full run 9 missed fclk skew (95.2 ps routed, 80.7 ps after the tree). Its
record reads the arrivals by branch: after the tree, the ingress entry and
port branches end at 362.7 and 351.8 ps, against 333.3 and 334.4 ps in full
run 8, while the ungated branches stay at 282 to 335 ps. Two trials followed,
each from full run 9's synthesis and floorplan.

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - only the gated leaves that reach beyond 14 um get their buffer moved
       (251 instead of 944 moved, 100 cut)
     - after the tree, entry branches 301.1 to 362.8 ps, port branches 300.6
       to 351.6 ps, ungated 282.2 to 334.8 ps: the same as full run 9, so the
       moves are not the cause; the run was stopped after the tree
   * - each agent's ingress cells held in a region behind its pins, one eighth
       of the core wide
     - 28 um deep: ``GPL-0301 Utilization 106.640 % exceeds 100%``, since the
       placer keeps every other cell out of the regions; 16 and 22 um deep:
       ``GPL-0305 RePlAce diverged``, with each region's overflow stuck near
       0.2

The late branches come from the spread of each agent's entry flops
(``g_ingress[11]`` from y = 39 to 92 um in full run 9), which grew once the
port buffers and registers were held at the edges. Neither trial changed it.
Full run 10 then left the request port registers to placement, holding only
their buffers at the pins, and fclk skew came to 53.5 ps after the tree and
73.8 ps routed (``full_run_10.rst``).
