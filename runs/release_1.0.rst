Release 1.0
===========

Release 1.0 is commit 49ff8b5, from which full run 10 built the block in one
``make signoff`` from a clean clone. Every figure of the README's table of
targets comes from that run unless it names another.

Verdict
-------

``signoff run signoff/ivh.toml -j 6 -D build=build/ivh --release`` on full
run 10's build folder::

   PASS  clocks       13 of 13 items passed, 1412 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ivh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off of the run itself (without ``--release``) gave ``SIGNOFF PASS
ivh: 28 passed`` in both modes, and every own check passed on its final
database.

Hand-off views
--------------

``make handoff`` writes them into ``build/ivh/handoff/`` from the final
database. Full run 10's files:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size (bytes)
   * - routed database
     - ``ivh.odb``
     - 134,115,641
   * - GDS
     - ``ivh.gds``
     - 90,808,352
   * - DEF
     - ``ivh.def``
     - 79,817,322
   * - abstract LEF
     - ``ivh.lef``
     - 317,193
   * - netlist, and netlist with supplies
     - ``ivh.v``, ``ivh_power.v``
     - 7,151,511 and 21,939,743
   * - SPEF
     - ``ivh.spef``
     - 104,256,214
   * - constraints of ``func`` and ``shift``
     - ``ivh_func.sdc``, ``ivh_shift.sdc``
     - 874,276 and 865,360
   * - Liberty models of ``func`` and ``shift`` at SS, TT and FF, each
       written in a session of its own corner
     - ``ivh_func_ss.lib`` to ``ivh_shift_ff.lib``
     - 1.28 to 1.32 MB each
   * - hold-buffer report
     - ``ivh_hold_share.rpt``
     - 465

``make handoff-read`` read every view of this run once as the integrator
would, with no unexplained warning, and each planted fault of ``make
handoff-read-fails`` failed.

What stands
-----------

- One mutant survivor, which inverts the write clock of the inbound response
  SRAM. No output changes while both clocks run, and the bench may not reach
  inside the design. The mutant check itself passes (29 of 30, 20 of 20).
- Thin margins: func setup at SS +2.2 ps after 6 threshold swaps, hold
  +5.1 ps at FF, fclk insertion 341.5 ps against 350.
- Full run 9 (commit 7b43eee), the first clean run of this flow, passed the
  sign-off and its ``--release`` (``SIGNOFF PASS ivh: 29 passed``) but missed
  fclk skew with 95.2 ps. Its record gives the cause.
