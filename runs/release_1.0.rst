Release 1.0
===========

Release 1.0 is commit 7b43eee, from which full run 9 built the block in one
``make signoff`` from a clean clone. Every figure of the README's table of
targets comes from that run unless it names another.

Verdict
-------

``signoff run signoff/ivh.toml -j 5 -D build=build/ivh --release`` on full
run 9's build folder::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ivh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars passed with nothing open in the sign-off's own checks. The
sign-off of the run itself (without ``--release``) gave ``SIGNOFF PASS ivh:
28 passed`` in both modes. The project's own checks are outside these
verdicts, and one of them, fclk skew, is missed (below).

Hand-off views
--------------

``make handoff`` writes them into ``build/ivh/handoff/`` from the final
database. Full run 9's files:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size (bytes)
   * - routed database
     - ``ivh.odb``
     - 134,615,611
   * - GDS
     - ``ivh.gds``
     - 91,722,818
   * - DEF
     - ``ivh.def``
     - 80,227,030
   * - abstract LEF
     - ``ivh.lef``
     - 317,193
   * - netlist, and netlist with supplies
     - ``ivh.v``, ``ivh_power.v``
     - 7,177,606 and 21,932,669
   * - SPEF
     - ``ivh.spef``
     - 105,208,145
   * - constraints of ``func`` and ``shift``
     - ``ivh_func.sdc``, ``ivh_shift.sdc``
     - 910,708 and 897,072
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

Misses that stand
-----------------

- fclk skew is 95.2 ps once routed (80.7 ps after the tree), against 80 ps.
  Insertion is 324.0 ps. The record of full run 9 and the closure trials give
  the cause and the two trials that did not close it.
- One mutant survivor, which inverts the write clock of the inbound response
  SRAM. No output changes while both clocks run, and the bench may not reach
  inside the design.
- Full run 9's own floorplan check failed on its final database because its
  trace from the partial-response pins stopped at the port hold buffers. The
  trace was corrected at commit 415d07c and passes on that database.

The design is therefore not signed off.
