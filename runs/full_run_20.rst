Full run 20
===========

``make -j2 -k signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
037bc6f with an empty build folder, at 8 threads, with no stage copied from
another run (01:45 to 04:57, 192 minutes). This is the first step of release 1.6: the
``shift`` SDC gives the request and partial-response inputs the 60 ps minimum
of ``func`` against the mean ``scan_clk`` arrival (``constraints/agents.sdc``),
and the shift ECO repairs every input against its own SDC minimum less its
port margin, then restores those minimums for its second pass (design review
T1). The RTL and every other stage are release 1.5's. A rebuild of full run 18
(commit e386174, whose flow is that of f74edaf), trials and two helper runs
shared the machine, so the stage times are longer than full run 18's. The
make ended with exit 2, because one own check failed (below). The sign-off
gave::

   SIGNOFF PASS ivh: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ivh_1000: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   ivh_1000 setup/func/SS 0.020357 ns (at least 0), g_ingress[14].u_ingress.dequeue$_SDFF_PN0_/QN to u_bus.bus_entry[37]$_SDFF_PP0_/D
   ivh      setup/func/SS 0.08391 ns
   hold/func/FF  0.005836 ns, g_ingress[14].u_ingress.port_data[78]$_DFF_P_/QN to g_ingress[14].u_ingress.entry[318]$_DFF_P_/D
   hold/shift/FF 0.005836 ns, the same path

The lock check was not applicable because the clone lay outside the
project's folder. ``signoff run ... --only lock`` of both configurations in
the project's folder, on the same limits, passed 3 of 3 items each. One own
check failed in the run: ``hold-share-fails`` stopped with an ``IndexError``
in its planted fault, which put a buffer behind the ``scan_in`` ports of the
placed database, where the chains are not yet stitched and those ports have no
load. Commit 19b6602 hangs such a buffer on the port alone. Run by hand on this
run's placed database with that commit's script, the check failed as planted
(8.31% against 8%) and counted buffers at every source. Every other own check
passed, each also failing on its planted fault.

.. image:: full_run_20.png

Hold buffers by source
----------------------

The hold-buffer report now splits the input ports into the agents' request
and partial-response inputs, the link inputs, the scan inputs and the other
inputs (design review T3). We read it on the database of every stage that
adds hold buffers, for a rebuild of full run 18 and for this run (the loop of
``make hold-share-stages``, run by hand with commit 19b6602's script). The
rebuild ended with the figures of full run 18 (51,614 cells, 8,865.0 um2,
3.96%), so its columns stand for that run.

.. list-table:: Hold buffers after each stage (full run 18 rebuilt / full run 20)
   :header-rows: 1

   * - stage
     - agent inputs
     - link inputs
     - scan inputs
     - SRAM inputs
     - scan chains
     - other
     - total share
   * - post-tree repair (func)
     - 2 / 2
     - 67 / 67
     - 0 / 0
     - 213 / 213
     - 522 / 522
     - 144 / 144
     - 1.12% / 1.12%
   * - shift repair after the tree
     - 1,408 / 4
     - 67 / 67
     - 10 / 10
     - 213 / 213
     - 522 / 522
     - 178 / 175
     - 2.80% / 1.18%
   * - global route (func)
     - 1,398 / 113
     - 68 / 68
     - 10 / 10
     - 236 / 238
     - 807 / 819
     - 273 / 328
     - 3.24% / 1.86%
   * - shift repair on global routes
     - 1,456 / 113
     - 68 / 68
     - 14 / 16
     - 236 / 238
     - 807 / 819
     - 287 / 333
     - 3.33% / 1.87%
   * - shift ECO, first round
     - 2,007 / 324
     - 68 / 68
     - 16 / 19
     - 236 / 238
     - 822 / 826
     - 291 / 338
     - 3.96% / 2.13%
   * - shift ECO, second round and final
     - 2,008 / 324
     - 68 / 68
     - 16 / 19
     - 236 / 238
     - 823 / 827
     - 291 / 338
     - 3.96% / 2.13%

Detailed route and the clock ECO add none. The other inputs (test and reset)
carry 2 or 3 buffers in every row and are left out of the table. The 60 ps
minimum removed 1,404 of the 1,408 agent-input buffers of the shift stage.
Global route then put 109 on agent inputs for ``func`` hold at SS and FF, on
port registers that sit late on their branch, which the shift buffers had
covered before. The shift ECO's first round put 211 more on agent inputs with
its 15 ps port margin, on nets with more than 150 ps of ``func`` slack. The
agents' inputs end at 33.1 um2 (0.38 points, aim 0.2) and the total at 2.13%
(aim 2.0%).

Each of those 211 is an ``HB4xp67``, which adds about 36 to 40 ps at FF and
105 to 130 ps at SS. On the final database and the hand-off SPEF, under the
``shift`` SDC with one corner a session, the inputs that took them have 47.5,
44.8 and 40.5 ps of hold slack at the least at SS, TT and FF (medians 102.7,
83.1 and 70.0 ps), while the least over all 1,328 agent inputs is 19.9, 23.0
and 22.3 ps. At FF most of them would keep over 20 ps without their buffer.
Most sit on agents 1, 10 and 2 (64, 43 and 40 buffers).

The ECO's own view explains them. Its session, read again on this run's clock
ECO output up to its repair, loads all three corners and picks one reference
register for the port budgets. At SS that register
(``g_ingress[9].u_ingress.entry[74]``) is clocked at 301.7 ps, 25.5 ps before
the mean of 327.2 ps that the sign-off's SS session counts from. Against
the ECO's 45 ps minimum the 211 inputs showed -4.9 to +4.4 ps of hold slack,
the worst over the three corners, under its 5 ps margin. The one read in
full, ``prsp01_retry`` into ``u_combine.captured_retry[1]`` (clocked at
356.1 ps), missed by 3.7 ps at SS. Each took an ``HB4xp67``, which adds over
100 ps at SS to mend a few. A repair that counts each
corner's inputs from that corner's own mean would spare them.

Timing
------

With the port cells gone the grade's worst path moved from ``req15_valid``
to stage B's bus multiplexer, and no request or partial-response input path
is left under +40 ps at 1.000 ns. Our own read of the final database with the
hand-off SPEF (``runs/path_classes.tcl``, paths under 40 ps)::

   class: stage B bus multiplexer    endpoints    16 worst    20.4 ps  cells 757.0 ps (94%) wires  49.7 ps ( 6%)
   class: other                      endpoints     2 worst    22.2 ps  cells 727.7 ps (94%) wires  46.7 ps ( 6%)
   class: link                       endpoints     9 worst    25.1 ps  cells 749.8 ps (91%) wires  78.4 ps ( 9%)
   class: grant loop (stage A)       endpoints    71 worst    25.6 ps  cells 837.1 ps (98%) wires  17.6 ps ( 2%)

.. list-table:: Five worst fclk paths by class at 1.000 ns (own read)
   :header-rows: 1

   * - class
     - full run 18 rebuilt
     - full run 20
   * - request inputs
     - +13.3, +13.4, +13.5, +18.5, +18.9
     - none under +40 ps
   * - partial-response inputs
     - +15.3, +16.2, +18.3, +18.6, +22.0
     - none under +40 ps
   * - stage B bus multiplexer
     - +22.4, +22.6, +22.9, +23.1, +23.6
     - +20.4, +21.1, +24.5, +25.0, +25.6
   * - grant loop (stage A)
     - +28.6, +29.3, +29.6, +30.3, +31.0
     - +25.6, +28.2, +30.0, +30.3, +30.6
   * - link
     - none under +40 ps
     - +25.1, +31.3, +33.3, +35.2, +36.8

The threshold ECO swaps setup up to 20 ps only, so the margin that the port
classes gained went to no other class. Hold at FF is now set in both modes by
the same internal path, which neither SDC change touches.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - full run 18
     - full run 20
   * - fclk setup at SS, 1,000 MHz and 900 MHz
     - +20.1 and +61.2 ps
     - +20.4 and +83.9 ps
   * - hold at SS, TT, FF, ``func``
     - +20.6, +11.3, +5.4 ps
     - +16.5, +9.7, +5.8 ps
   * - hold at SS, TT, FF, ``shift``
     - +20.6, +11.3, +4.9 ps
     - +16.5, +9.7, +5.8 ps
   * - hold buffers
     - 3,445, 3.96%
     - 1,817, 2.13%
   * - on agent inputs
     - 2,008, 2.31 points
     - 324, 0.38 points
   * - SLVT share
     - 5.74%
     - 5.97%
   * - leakage at TT
     - 1.207 mW
     - 1.208 mW
   * - workload power at TT, 1.111 and 1.000 ns
     - 26.20 and 28.66 mW
     - 26.17 and 28.63 mW
   * - retry run power at TT, 1.111 and 1.000 ns
     -
     - 29.36 and 32.27 mW, replay SRAMs 31.9% and 32.3%
   * - fclk skew and insertion, routed
     - 67.4 and 317.8 ps
     - 69.0 and 320.8 ps
   * - lclk skew and insertion, routed
     - 14.5 and 126.5 ps
     - 13.9 and 126.2 ps
   * - IR drop, 900 and 1,000 MHz
     - 0.86% and 0.96%
     - 0.86% and 0.96%
   * - mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - cells and cell area
     - 51,614, 8,865.0 um2
     - 49,985, 8,698.0 um2

The workload power and IR figures are estimates on the SRAMs' typical-only
views. The cell area fell by 167.0 um2, of which 165.6 um2 are hold buffers.
The power fell by 0.03 mW, because the agent inputs toggle little in the
workload. The leakage did not fall and the SLVT share rose, since the
threshold ECO took the grade's bus multiplexer paths to 20 ps with SLVT,
and no stage yet takes cells back. Those are the recovery items of the
release.

The retry run (``make power-retry``, ``tests/cases/ivh_retry_power_tb.sv``)
drives every agent with 85% of the snoops answered retry, so the replay
queues fill, and counts 3,319 replay SRAM writes and 3,338 reads in 4,000
``fclk`` cycles at 1.111 ns. It read this run's hand-off netlist and SPEF at
TT. Its totals add the specification's 1.2 and 0.8 mW per replay and link
SRAM (1.34 and 0.85 mW at the grade), as the sign-off's power does. It is an
estimate and an upper case, not a workload: the queues are full for the whole
window.

Not checked here: the grade's Liberty models and the capture case of the
hand-off read came in commit 74af5b9 and were read on this run's final
database by hand (``handoff-read`` and ``handoff-read-fails`` passed), not by
this run's ``make signoff``.
