Full run 2
==========

The second run of the frozen RTL, started as one ``make signoff`` at eight
threads (commit 114c478, with the shift stage after global route as in
eb31ae8). It carried the fixes that full run 1 called for: a bump column over
the east link macros, the ``scan_en`` buffer tree, SRAM clock pins far from
their leaf on a buffer of their own, a func budget for the scan inputs, shift
hold repaired again on the global routes, and the threshold-swap ECO as the
last stage. The flow reached a routed, filled database, and then the ECO
stage crashed, so the run stopped before the hand-off and the sign-off.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - minutes
   * - power grid
     - VDD fed at 23 points on M9, VSS at 25 (bump sites over the die edge
       now count)
     - 1.2
   * - placement
     - as in full run 1
     - 8
   * - clock tree, scan chains, repair at SS, TT and FF
     - as in full run 1
     - 10
   * - hold in shift, placement estimate
     - ``scan_en`` tree of 1,277 buffers, then 1,271 hold buffers
     - 3.3
   * - global route and func repair
     - no overflow, setup +0.2 ps, 397 hold buffers at a 10 ps margin
     - 9.7
   * - hold in shift, global routes
     - 554 hold buffers
     - 2.7
   * - detailed route
     - 0 violations after 7 iterations (19,852, 2,761, 1,948, 45, 3, 3, 0),
       504,468 um
     - 39
   * - threshold-swap ECO
     - crashed in OpenSTA (``sta::PathExpanded::expand``)
     -

Diagnosis
---------

- **Shift hold buffers on request inputs.** The threshold-swap stage's own
  extraction read func setup at SS as::

     g_ingress[9].u_ingress.push_global$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1322.96 1401.74  -78.78 (VIOLATED)

  The path runs from ``req09_data[0]`` through two ``HB4xp67`` (104.7 and
  118.2 ps at SS) to the port buffer and the decode of ``push_global``. The
  shift SDC held every input to a 0 ps minimum, 60 ps below the request and
  partial-response inputs in func, and the shift hold stage after global route
  added the buffers after the last func repair. The same outside registers
  drive these ports in both modes, so the shift SDC now keeps their 60 ps
  minimum, as the hold budget of the specification already assumed. The
  route-stage port margin of 15 ps now applies only to inputs at 0 ps (scan
  and link inputs). A first try with a 15 ps margin on every shift path had
  found 4,048 endpoints and stopped at the buffer limit (``RSZ-0060``).
- **ECO crash.** A pin slack query inside the swap loop updated the timing
  graph, and the next read of a path found before it crashed. The stage now
  reads the pins of all paths of a round first. Rerun on this run's filled
  database, it gave::

     [INFO FLW-0080] 31 cells took a faster flavour for setup
     [INFO FLW-0081] 0 cells took a slower flavour for hold
     tns max 0.00
     tns min 0.00

- **fclk skew.** The own clock report on this run's database after the tree
  (placement estimate) gave ``CHECK clock-skew-fclk 83.0 80 FAIL``, latest
  sink ``g_replay[1].u_replay.u_sram.u_macro/wclk`` at 379.7 ps. Its own
  ``BUFx4`` took 58 ps to drive the SRAM clock pin's 25 fF. With a
  ``BUFx12`` on the same database the report gave ``CHECK clock-skew-fclk
  65.9 80 pass`` (lclk 32.8 to 13.9 ps), and the tree stage now places a
  ``BUFx12``.

Full run 3 carries all three fixes.
