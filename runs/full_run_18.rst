Full run 18
===========

``make -j2 -k signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
f74edaf with an empty build folder, at 8 threads, with no stage copied from
another run (17:26 to 20:24, 178 minutes). This is release 1.5: the flow
closes against the 1,000 MHz grade's SDC, placement repair may use SLVT, and
``make signoff`` judges the final database under both sign-off
configurations. The RTL is release 1.4's. For part of the run the first grade
trial's last stages and a CI rehearsal shared the machine. The make ended with exit 0::

   SIGNOFF PASS ivh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ivh_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   ivh_1000 setup/func/SS 0.020139 ns (at least 0), req15_valid to g_ingress[15].u_ingress.ready$_SDFF_PN1_/D
   ivh      setup/func/SS 0.061198 ns (at least 0), prsp12_retry to u_combine.captured_retry[12]$_DFF_P_/D
   hold/func/FF 0.005354 ns, g_ingress[15].u_ingress.entry[179]$_DFF_P_/QN to g_ingress[15].u_ingress.entry[34]$_DFF_P_/SI
   hold/shift/FF 0.00492 ns, prsp09_valid to u_combine.captured_valid[9]$_SDFF_PN0_/D
   ivh_1000 total 28.66 mW on the run test=workload, mode func, corner TT
   ivh_1000 period/fclk the workload test=workload runs fclk at 1 ns, and the mode func signs it off at 1 ns

Stage times at 8 threads (seconds): synthesis 28, floorplan to grid 42,
global placement 167, placement repair and legalization 68, clock tree 46,
stitch 3, post-tree repair 502, shift repair 102, global route 816, shift
repair on the global routes 126, detailed route 1,479, fill 19, clock ECO
rounds 874 and 732, shift ECO rounds 1,142 and 978, threshold swaps 191.

.. image:: full_run_18.png

Through the flow
----------------

Up to global route the run repeated the second grade trial exactly
(``grade_trial.rst``): placement met the grade's estimate with 227 threshold
swaps, and global route read -40.1 ps at SS before its repair and +15.3 ps
after it, with no overflow. Detailed routing ended with 0 violations. The
first clock ECO round measured 72.5 ps of routed fclk skew and lifted three
gates, and the second measured 66.8 ps and changed nothing. The threshold
swaps after the shift ECO took 51 cells to a faster flavour.

On the final database the grade's worst paths are the port inputs, as in the
first trial, but all above +13 ps in our own read with the hand-off SPEF::

   class: request inputs             endpoints     5 worst    13.3 ps  cells 326.2 ps (90%) wires  34.3 ps (10%)
   class: partial-response inputs    endpoints     4 worst    15.3 ps  cells 218.1 ps (99%) wires   3.1 ps ( 1%)
   classes: 9 failing endpoints under 20 ps

The sign-off's own extraction read +20.1 ps on ``req15_valid``. Their hold
cells are still there (2,095 hold buffers on port inputs, 2.40% of the cell
area), so the cause of design review S1 is not removed. Read on the shift
ECO's own SPEF, which is extracted before that stage adds its cells,
``req07_data[0]`` showed -56.2 ps, so a figure read between stages must come
from a fresh extraction.

Before and after
----------------

Full run 17 is release 1.4 (commit 0aeb9c5). Own checks ran on the final
database, the figures of the sign-off come from its report.

.. list-table::
   :header-rows: 1

   * - figure
     - full run 17
     - full run 18
   * - fclk setup at SS, 900 MHz
     - +20.8 ps
     - +61.2 ps
   * - fclk setup at SS, 1,000 MHz
     - -90.2 ps (own read)
     - +20.1 ps
   * - worst 900 MHz path
     - ``dequeue`` to ``u_bus.bus_entry[54]``
     - ``prsp12_retry`` to ``u_combine.captured_retry[12]``
   * - hold at FF, ``func`` and ``shift``
     - +5.3 and +5.0 ps
     - +5.4 and +4.9 ps
   * - SLVT share
     - 5.31%
     - 5.74% (2,962 of 51,614 cells)
   * - leakage at TT
     - 1.199 mW
     - 1.207 mW
   * - workload power at TT
     - 26.12 mW at 1.111 ns
     - 26.20 mW at 1.111 ns, 28.66 mW at 1.000 ns
   * - fclk skew and insertion, routed
     - 62.9 and 310.6 ps
     - 67.4 and 317.8 ps
   * - lclk skew and insertion, routed
     - 7.0 and 120.9 ps
     - 14.5 and 126.5 ps
   * - SRAM pins from their latest launch flop, SS and FF
     - 17.5 and 15.1 ps
     - 22.1 and 14.4 ps
   * - clock-pin slew at TT
     - 47.81 ps
     - 31.83 ps
   * - hold buffers
     - 3.68%
     - 3.96% (ports 2.40 points)
   * - IR drop, VDD and VSS
     - 0.79% and 0.87%
     - 0.86% and 0.73% (900 MHz), 0.96% and 0.81% (1,000 MHz)
   * - cells and cell area
     - 51,130, 8,841.0 um2
     - 51,614, 8,865.0 um2

Five worst ``fclk`` paths by class at 1.000 ns, read with
``runs/path_classes.tcl`` on the final databases and their hand-off SPEF
(full run 17 from ``grade_trial.rst``):

.. list-table::
   :header-rows: 1

   * - class
     - full run 17
     - full run 18
   * - stage B bus multiplexer
     - -90.2, -89.3, -87.3, -86.7, -84.9
     - none under +20 ps
   * - grant loop (stage A)
     - -84.4, -81.0, -81.0, -80.8, -80.7
     - none under +20 ps
   * - link
     - -68.6, -66.6, -61.9, -61.5, -58.2
     - none under +20 ps
   * - request inputs
     - -8.7, -5.5
     - +13.3, +13.4, +13.5, +18.5, +18.9
   * - partial-response inputs
     - -4.6, -3.1
     - +15.3, +16.2, +18.3, +18.6

The power at the grade is the same workload run at 1.000 ns (9,594 fclk
cycles in 9,594 ns). ``make sram-toggles`` on the grade's power run read
9,593 fclk and 9,592 lclk cycles in its window, and every SRAM clock pin rose
once for each access, as on the 900 MHz run. The extra SLVT cells raised the
leakage by 0.008 mW.

Own checks
----------

Every own check passed on the final database, and each planted-fault run
failed: four-state, scan shift (16 chains of 841 and 842 flops), hold share
3.96%, SLVT share 5.74%, clock report (fclk 65.3 ps and 302.9 ps after the
tree's repair), SRAM clock report (offsets 22.1 ps at SS and 14.4 ps at FF,
slew 32.1 ps at SS and 23.3 ps at TT), SRAM toggles at both grades, the
floorplan check with its pending ingress-band row, and the hand-off read.

What failed or went unchecked
-----------------------------

- The shift hold at FF is +4.9 ps, 0.1 ps short of the release's aim of
  +5 ps. It is met.
- The port inputs' hold cells stand, so S1 is open: the grade closed with
  them. Why this run's port paths ended 20 ps better than the first trial's
  was not traced.
- The floorplan check's ingress bands are missed as before (row
  ``ingress-bands`` of ``signoff/pending``).
- The Liberty models were written under the 900 MHz SDC only.
- The shift ECO read its list of func-critical nets under the 900 MHz SDC, so
  a func path within 39 to 150 ps of the grade's limit was open to a shift hold
  buffer of 105 to 130 ps. This run's grade setup (+20.1 ps) shows no such
  miss. Full run 19 (``full_run_19.rst``) read the list at the grade and ended
  at +2.0 ps of shift hold at FF, so that change was not kept.
