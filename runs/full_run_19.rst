Full run 19: the shift ECO's func-critical list at the grade
============================================================

``make -j2 -k signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
4704279 with an empty build folder, at 8 threads, with no stage copied from
another run (21:29 to 00:32, 183 minutes). The commit is release 1.5's flow
(f74edaf) with one change: the shift ECO's list of func-critical nets
(``flow/func_critical.tcl``) was read under the flow's SDC, the 1,000 MHz
grade's, instead of the 900 MHz SDC. The change was not kept: commit 4704279
was reverted, and the flow on main is again that of f74edaf.

.. image:: full_run_19.png

Why it was tried
----------------

The shift ECO times ``shift`` alone, so it leaves its hold margins off the
nets of func paths with less than 150 ps of setup slack at SS, and repairs
those nets only to a margin of 0. In release 1.5 the flow closes against the
grade, but the list was still read under the 900 MHz SDC, whose period is
111 ps longer and whose port budgets are up to 72 ps longer. A func path
within 39 to 150 ps of the grade's limit was therefore off the list and open
to a shift hold buffer of 105 to 130 ps at SS. In full run 18 no such buffer
broke setup at the grade (+20.1 ps), but nothing in the flow prevents it.

What it gave
------------

Up to detailed routing the run repeated full run 18 exactly (global route
-40.1 ps before and +15.3 ps after its repair at SS). The list at the grade
held 1,496 endpoints and 5,261 nets in the first shift ECO round and 1,983
endpoints and 7,186 nets in the second. The first round put in 558 hold
buffers and the second 3. The threshold swaps took 35 cells to a faster
flavour (full run 18: 51). The make ended with exit 0::

   SIGNOFF PASS ivh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ivh_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   ivh_1000 setup/func/SS 0.020848 ns (at least 0), req04_data[0] to g_ingress[4].u_ingress.push_global$_DFF_P_/D
   ivh      setup/func/SS 0.067784 ns (at least 0), prsp09_retry to u_combine.captured_retry[9]$_DFF_P_/D
   hold/func/FF  0.005362 ns, g_ingress[15].u_ingress.entry[179]$_DFF_P_/QN to g_ingress[15].u_ingress.entry[34]$_DFF_P_/SI
   hold/shift/FF 0.002023 ns, prsp10_retry to u_combine.captured_retry[10]$_DFF_P_/D

The ``--release`` runs were started on this build and stopped once the change
was rejected, so they have no result.

.. list-table::
   :header-rows: 1

   * - figure
     - full run 18 (f74edaf)
     - full run 19 (4704279)
   * - fclk setup at SS, 1,000 MHz
     - +20.1 ps (``req15_valid``)
     - +20.8 ps (``req04_data[0]``)
   * - fclk setup at SS, 900 MHz
     - +61.2 ps
     - +67.8 ps
   * - hold at FF, ``func`` and ``shift``
     - +5.4 and +4.9 ps
     - +5.4 and +2.0 ps
   * - three worst ``shift`` hold paths at FF
     - +4.9 ps (``prsp09_valid``)
     - +2.0 (``prsp10_retry``), +3.7 (``prsp01_retry``), +4.9 ps (``prsp09_valid``)
   * - hold buffers
     - 3.96%
     - 3.94%
   * - SLVT share
     - 5.74%
     - 5.74% (2,960 of 51,600 cells)
   * - workload power at TT
     - 26.20 and 28.66 mW
     - 26.20 and 28.66 mW
   * - fclk skew and insertion, routed
     - 67.4 and 317.8 ps
     - 66.6 and 316.6 ps
   * - cell area
     - 8,865.0 um2
     - 8,863.6 um2

Every own check passed on the final database, and each planted-fault run
failed, as in full run 18.

Decision
--------

With the grade's list, ``prsp10_retry`` and ``prsp01_retry`` joined the
func-critical nets and were repaired to a margin of 0 only. The sign-off read
them at +2.0 and +3.7 ps at FF in ``shift``, 3.0 ps and 1.3 ps under the
release's aim of +5 ps, which full run 18 misses by 0.1 ps. The grade's setup
gained 0.7 ps, over an aim of +10 ps that both runs meet. Full run 18 is closer
to the release's targets, so its flow stays. The list's reading under the
900 MHz SDC stays a listed weakness of the flow: a later run of it could put a
shift hold buffer on a func path that is critical at the grade only. Closing
it needs a shift hold repair that sees func setup at the grade on the port
nets, which the ECO's one-mode sessions do not give.
