Full run 22
===========

``make -j2 -k handoff`` in a fresh clone of commit d7ee4bb beside the
project's folder, with an empty build folder, at 8 threads, with no stage
copied from another run, started at 19:49. This run carries the mends of three
design faults of main (commit 09bcc0e) in one new layout, to be followed by
``make -j2 -k signoff SIGNOFF_FLAGS=--record`` at both grades. The flow and
every setting are those of commit 037bc6f (full run 20).

The run had not finished when work stopped. It had passed detailed routing
(0 violations) and both rounds of the clock ECO, and was in the first round of
the shift ECO. Neither grade is signed off on the mended RTL, and the stages
that remain are both shift ECO rounds, the threshold swaps, the final
database, GDS, the hand-off views and the sign-off. Every
stage saved its database, so a later run of the same commit with the same
build folder starts from the last one.

A CI rehearsal and a sign-off of the bench and mutants shared the machine, so
the stage times are longer than full run 20's. An earlier clone of commit
68d98a1, whose boost rule is described below, was stopped in detailed routing
when that rule was set back, and none of its stages was used.

.. image:: full_run_22.png

Faults and their mends
----------------------

The lclk side's reset reached running ``fclk`` registers without an ``fclk``
edge. ``u_link.u_fclk_lclk_reset`` is cleared asynchronously by
``lclk_side_rst_n``, and its output fed ``in_reset`` and the ``fclk`` side's
FIFO reset directly. The table entries, the response credits, the session
state, the grant permissions, the ``fclk`` pointers and ``rx_op_read_q`` keep
running through a reset of the ``lclk`` domain alone and took the fall as data
or synchronous reset, so one ``fclk`` edge could split a two-bit entry state or
the two branches of the response count. The mend passes the synchronizer's
output through two more ``fclk`` flops (``u_link.u_fclk_lrst_sync``) before
anything else sees it. The four synchronizers that carry ``lclk`` state into
``fclk`` get a third stage, so the pointers that the ``lclk`` side's reset
clears reach ``fclk`` logic one edge after ``in_reset`` at the earliest, and
no register of more than one bit samples the asynchronous fall. ``lrst_n``
must now stay low for 1.5 ns (three ``fclk`` periods less two ``lclk``
periods, with margin), which the integration note states.

A lowered ``AGE_STEP`` left a head at its level until its 8-bit count wrapped,
because the rise and the completion wait ended on equality with the step's
last count. Both now end at or past it.

``tx_op_no_overflow`` fired on legal input at 900 MHz. The floor of the
outbound operation FIFO was cleared only when the synchronized freed count
equalled the purge point, and ``fclk`` samples the count, which steps once per
``lclk`` cycle, less often than it changes. The floor now clears once the count
has reached or passed the purge point, both counted back from the write
pointer. The floor feeds only this rule, so the netlist does not change with
it. The other comparisons in ``fclk`` on counts from ``lclk`` were read:
``credit_step`` steps one at a time towards the freed count and never needs
equality at a given sample, and ``tx_op_drained`` compares with the write
pointer, which the freed count cannot pass. Neither needs a change.

Checks before and after the mends
---------------------------------

The locked testbench's new steps, run with ``make sim`` on main's RTL and on
the mended RTL:

.. list-table::
   :header-rows: 1

   * - run
     - main (09bcc0e)
     - mended (d7ee4bb)
   * - ``livelock``, ``AGE_STEP`` lowered from 100 to 32
     - fails: placed 279 cycles after the write (bound 156)
     - passes: placed 69 cycles after the write
   * - ``link_stall``, 40 flush rounds behind a stalled ``lnk_tx_op``
     - fails: ``tx_op_no_overflow`` at 7,390 ns
     - passes
   * - ``replay_order``, ``replay_latency_higher_heads_cycles``
     - 76
     - 76 (goal at most 7, missed, row of ``signoff/pending``)

The sign-off's crossings check cannot show the reset fault. On full run 20,
built from main's RTL, it passed with the entry for ``lclk_side_rst_n``
limited to the two stages of ``u_fclk_lclk_reset``, while the netlist fed
hundreds of running ``fclk`` register pins from the second stage: the check
stops at the asynchronous clear, and its help leaves reset-domain crossings
out. The project's reset crossing check (``make reset-crossings``, OpenSTA on
the synthesized netlist under the ``func`` SDC) names them::

   main (09bcc0e):
   cleared from another clock: u_link.u_fclk_lclk_reset.stage2_n$_DFF_PN0_ (fclk) by u_link.u_lclk_fclk_reset.stage2_n$_DFF_PN0_, u_link.u_lclk_reset.stage2_n$_DFF_PN0_
   RESET CROSSING u_link.u_fclk_lclk_reset.stage2_n$_DFF_PN0_ reaches u_link.entry_state[...]
   CHECK reset-crossings FAIL: 393 register or port pins take a reset that another clock asserts, other than through a synchronizer

   mended:
     first stage of a synchronizer: u_link.u_fclk_lrst_sync.stage1$_DFF_P_
   CHECK reset-crossings PASS: every register cleared from another clock reaches only its own chain and 1 synchronizer first stages

On main the 393 pins are 128 of ``entry_state``, 64 of ``entry_retry``, the
``fclk`` pointers, their synchronizers and the purge points, the response count
and credit return, the session, epoch and flush counters, ``rx_op_push``, the
grant permissions and the read and write enables and clock gates of the four
link SRAMs. ``make reset-crossings-fails`` synthesizes a copy of the mended
RTL with ``in_reset`` fed from the synchronizer again, and the check fails on
it with 422 pins, ``entry_state`` among them.

The boost of a retry that bypassed the SRAM was also tried winning over replay
heads of every level (commit 68d98a1). In ``replay_order`` the retry behind
three queues replaying at level 3 was then back on the bus 6 cycles after its
partial responses, and the ``AGE_STEP`` step still passed. The locked
reference model's priority check, which follows the interface's rule that a
higher replay head beats the boost, failed ``replay_order`` (20 errors) and
``livelock`` (2), each a level-3 head losing one cycle to a boosted replay of a
lower level. With a bench run failing on the unmutated RTL the sign-off's
mutation and coverage checks judged nothing (``run test=replay_order of
ivh_tb does not pass``). Commit d7ee4bb restores the rule, so the replay bound
behind higher-level heads stays missed at 76 cycles.

With d7ee4bb, ``signoff run signoff/ivh.toml --only
lock,design,bench,coverage,mutants`` passed the lock, design, coverage and
mutation checks, with the default draw's survivor as in release 1.5 (the SE
pin of the inbound response SRAM's write clock gate held at 1). The bench's
only failures were the two pending rows of the tried boost rule, which no
longer matched a failing run and were removed in commit 0966689.

Layout so far
-------------

The picture above is the database after the first clock ECO round.

.. list-table:: Stages of full run 22 (full run 20 for comparison)
   :header-rows: 1

   * - figure
     - full run 20 (RTL before the mends)
     - full run 22
   * - cells after synthesis
     - 42,076 (main's RTL, synthesized again here)
     - 42,045
   * - fclk setup at SS after repair at global route
     - +14.6 ps
     - +7.6 ps (``u_link.free_index_q[0]``)
   * - hold buffers inserted at global route
     -
     - 558
   * - cells after global route
     -
     - 50,004
   * - detailed route
     - 0 violations
     - 0 violations, 3,018 s
   * - routed fclk skew before the clock ECO (ECO's own measure, SRAM pins counted)
     -
     - 115.9 ps, sinks 318.1 to 434.0 ps
   * - clock ECO, first round
     -
     - 18 gates lifted one level, none split, 11 clock nets routed again, 0 violations
   * - routed fclk skew after the first round (ECO's measure)
     -
     - 91.0 ps, sinks 318.1 to 409.1 ps
   * - clock ECO, second round
     -
     - 6 gates lifted, 1 gate buffer split, 9 clock nets routed again, 0 violations
   * - fclk skew and insertion after the clock ECO (``make clock-report`` on its database, parasitics estimated from placement)
     - 69.0 and 320.8 ps (final database, SPEF)
     - 77.0 and 304.2 ps
   * - lclk skew and insertion, the same reading
     - 13.9 and 126.2 ps (final database, SPEF)
     - 12.7 and 130.1 ps

Stage times (s): synthesis 47, floorplan 4, scan 3, grid 66, global placement
488, placement repair 132, detailed placement 40, tree 147, stitch 7, tree
repair 778, shift repair 195, global route 1,167, shift repair on global
routes 228, detailed route 3,018, fill 56, clock ECO first round 1,994.

The setup slack at global route is 7 ps below full run 20's, on a path into
the table's free index in the link. It was not traced. The skew before the
clock ECO (115.9 ps) is above full run 14's 97.2 ps on the same measure, and
the first round left 91.0 ps against the limit of 80 ps (full run 14: 73.5 ps
after its first round). After the second round the clock report reads 77.0
ps of fclk skew and 304.2 ps of insertion, within the limits of 80 and 350 ps,
on parasitics estimated from placement and not on the extracted routes that
the sign-off reads. Whether the final database meets skew, insertion, setup
and hold at both grades is not known.

Not run or not known
--------------------

- The sign-off of both grades and every own check on the final database.
- Timing, hold buffers by source, power, leakage, SLVT share, skew, insertion
  and IR drop of the mended layout.
- The mutation, coverage and bench checks of the sign-off ran on the RTL
  only (above); the gate-level bench, equivalence and crossings checks need
  the final netlist.
