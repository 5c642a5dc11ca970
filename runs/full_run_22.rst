Full run 22
===========

This run carries the mends of three design faults of main (commit 09bcc0e) in
one new layout, with the flow and every setting of commit 037bc6f (full run
20) up to the clock ECO. ``make -j2 -k handoff`` ran in a fresh clone of
commit d7ee4bb beside the project's folder, with an empty build folder, at 8
threads, from 19:49 to the first shift ECO round, and stopped there when work
stopped. The next day the first round was run again on the same database and
stopped in its router (below). Commit 10e41ae adds a stage after the clock
ECO and a wider check of wire ends before the ECO routes. ``make -j2 -k
handoff`` and then ``make -j2 -k signoff SIGNOFF_FLAGS=--record`` ran in a
fresh clone of that commit with the same build folder. No input of the stages
up to the second clock ECO round differs between the two commits, so make
kept those stages' databases by their content stamps and started at the new
stage. No stage was copied from another run.

A CI rehearsal and a sign-off of the bench and mutants shared the machine
with the first part, so its stage times are longer than full run 20's. An
earlier clone of commit 68d98a1, whose boost rule is described below, was
stopped in detailed routing when that rule was set back, and none of its
stages was used.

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
anything else sees it. The five synchronizers that carry ``lclk`` state into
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

Skew after the clock ECO
------------------------

The clock report on the second clock ECO round's database, read with the
parasitics that the first shift ECO round extracted from it, gave::

   clock-report: fclk latest 414.0 ps at g_replay[3].u_replay.g_slot[0].slot_data[29]$_DFF_P_/CLK
   clock-report: fclk earliest 318.1 ps at u_fclk_reset.release_port[18].u_register.released_n$_DFF_PN0_/CLK
   CHECK clock-insertion-fclk 342.7 350 pass
   CHECK clock-skew-fclk 95.8 80 FAIL

The 77.0 ps read before on the placement estimate did not hold on the routes.
Of the 13,018 fclk sinks only four lay before 336.6 ps: the port release
register above (318.1 ps), ``config_index[6]`` (320.7 ps) and the read
pointers of ingress queues 1 and 11 (325.6 and 332.7 ps). Each hung on a
level-5 branch net (``clknet_5_*_0_fclk_root_regs``) beside the leaf buffers
that the net drives, so it took the branch's arrival, one leaf stage early.
Without them the spread was 77.4 ps. At the late end the latest gates were
the slot gates of replay queue 3 (391 to 414 ps), which the clock ECO's
second round left because lifting them would have taken the hold of the
paths into ``u_bus.bus_entry`` and the next slot below its 10 ps margin
(hold from 20.8 to 32.2 ps against gains of 25 to 40 ps).

The new stage ``6_1_eco_sinks`` (``flow/eco_clock_sinks.tcl``) moves every
sink above the leaves that lies more than 70 ps before the latest sink to the
nearest leaf on its branch, where the paths into it keep 10 ps of hold and the
paths out of it 10 ps of setup beyond the later arrival::

   [INFO FLW-0133] u_fclk_reset.release_port[18].u_register.released_n$_DFF_PN0_/CLK at 318.1 ps on clknet_5_31_0_fclk_root_regs: to clknet_leaf_111_fclk_root_regs at 356.4 ps (5.8 um), hold from 91.8, setup from 200.2 ps: moved
   [INFO FLW-0133] config_index[6]$_DFF_P_/CLK at 320.7 ps on clknet_5_11_0_fclk_root_regs: to clknet_leaf_45_fclk_root_regs at 354.6 ps (11.4 um), hold from 56.9, setup from 108.5 ps: moved
   [INFO FLW-0133] g_ingress[1].u_ingress.read_pointer[0]$_SDFFE_PN0P_/CLK at 325.6 ps on clknet_5_8_0_fclk_root_regs: to clknet_leaf_27_fclk_root_regs at 360.9 ps (21.1 um), hold from 55.4, setup from 111.4 ps: moved
   [INFO FLW-0133] g_ingress[11].u_ingress.read_pointer[0]$_SDFFE_PN0P_/CLK at 332.7 ps on clknet_5_1_0_fclk_root_regs: to clknet_leaf_5_fclk_root_regs at 376.2 ps (21.8 um), hold from 58.3, setup from 79.8 ps: moved
   [INFO FLW-0134] 4 sinks moved to a leaf

The shift ECO's route
---------------------

The first shift ECO round, on the second clock ECO round's database,
repaired 77 slew misses and put 772 hold buffers at 772 endpoints (full run
20: 226), and its router then stopped in its third pass::

   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin g_ingress\[8\].u_ingress.entry\[252\]$_DFF_P_/D does not have access point
   [ERROR FLW-0093] detailed route failed, see build/ivh/reports/6_2_eco_shift_route.log: child process exited abnormally

The net's kept wire (``g_ingress[8].u_ingress.port_data[12]``) ended on M2
with no extension at x = 17,100 nm inside the D pin, 30 global-route cells of
570 nm from the origin. The router's windows are 7 cells wide and its third
pass shifts them by 5 cells, so x = 17,100 is an edge of that pass's windows:
the trap of full run 10 (``shift_eco_route.rst``), whose check looked at the
first pass's edges alone. Full run 21 stopped the same way in the clock ECO's
route, on ``g_ingress[1].u_ingress.entry[326]/D``, and that cause was not
found then. ``flow/eco_pass_windows.tcl`` now destroys every kept wire that
ends flush on any cell edge over one of its pins, which covers every pass's
windows, and the new stage and the shift ECO source it. On the shift ECO's
database it flagged 16 nets, the one above among them. The clock ECO keeps
the first-pass check, so that its two rounds of this run were not built
again.

First sign-off
--------------

Both grades' sign-off ran on the threshold swaps' database::

   FAIL  clocks       11 of 13 items passed, 4116 s
           fail slew/func/TT: 66.383 ps (at most 60), g_ingress[7].u_ingress.entry[261]$_DFF_P_/CLK; 1 of 13523 pins over
           fail slew/shift/TT: 66.383 ps (at most 60), g_ingress[7].u_ingress.entry[261]$_DFF_P_/CLK; 1 of 13523 pins over
   OPEN  goals        6 of 7 items passed, 0 s
           fail bench_replay_latency_higher_heads_cycles: 76 (at most 7) [open: ...]
   SIGNOFF FAIL ivh_1000 (not signed off): 26 passed; failed: clocks; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL ivh (not signed off): 26 passed; failed: clocks; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed at both grades, the gate-level bench, equivalence,
the crossings, mutants and coverage among them. Every own check of ``make
signoff`` passed on the final database, each also failing on its planted
fault (scan shift: 16 of 16 chains, 13,490 scan flops). One clock pin misses the
clock slew limit at TT. ``g_ingress[7].u_ingress.entry[261]`` sits at x =
83.2 um, 18.7 um from its leaf buffer ``clkbuf_split_67`` (a ``BUFx12`` in
SLVT, at x = 64.5 um), which the clock stage's leaf split created. The leaf
net reaches five registers and the tree builder's dummy load ``clkload350``
over 26 by 19 um, and is routed with 89 um of wire, 68 um of it on M3 and M4.
No stage looked at clock slew after routing, and the sinks stage moves only
early sinks. The locked pending list takes no row for it, so both grades read
``SIGNOFF FAIL``.

Clock slew stage and second sign-off
------------------------------------

Commit c6091b5 adds the stage ``6_4_eco_slew`` (``flow/eco_clock_slew.tcl``)
after the threshold swaps. On its own extracted wires it moves every clock pin
on a leaf net whose slew, the worst of the three corners, is over 55 ps to the
nearest leaf buffer of its branch that lies nearer than its own, under the
slack bounds of the specification (Clock trees). A dry run on the threshold
swaps' database first found no target for the pin, because the leaf beside
it (``clkbuf_split_69``) has an inverter as its dummy load, which the first
draft did not count as one. Then, in a fresh clone of commit c6091b5 with the
same build folder (every earlier stage kept by its content stamp)::

   [INFO FLW-0142] routed clock pins on leaf nets: worst slew 70.7 ps (worst of the corners), 2 over 55.0 ps
   [INFO FLW-0144] g_ingress\[7\].u_ingress.entry\[261\]$_DFF_P_/CLK: slew 70.7 ps on clknet_split_67, to clknet_split_69 (3.8 um), arrival 371.7 to 351.3 ps, slacks 726.5 29.1 541.3 51.4 ps: moved
   [INFO FLW-0144] clkload350/A: slew 69.2 ps on clknet_split_67, to clknet_split_68 (1.6 um), arrival 371.1 to 353.6 ps, dummy load: moved
   [INFO FLW-0147] 3 clock nets to route again
   [INFO FLW-0097] 16 more nets to route again

The 16 further nets are SRAM data and mask nets whose kept wires end on a
router window edge. The route ended with 0 violations, and the stage took
1,653 s at 8 threads. With the clone brought to commit 43259ea, whose
changes are documents and a testbench of our own, ``make -j2 -k signoff
SIGNOFF_FLAGS=--record`` then wrote the hand-off and ran both grades (99
min)::

   OPEN  goals        6 of 7 items passed, 0 s
   SIGNOFF OPEN ivh_1000 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ivh (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst clock-pin slew at TT is now 35.4 ps. An OpenSTA read of the final
database at TT with the hand-off parasitics finds no register or SRAM clock
pin above 45 ps. Clock-gate clock pins reach 94.0 ps there
(``g_ingress[8].u_ingress.g_entry[1].u_entry_gate.u_icg``), which the
sign-off's slew item does not count. Setup at the grade fell from +24.99 to
+24.91 ps, so the aim of +25 ps is missed by 0.1 ps, hold in ``func`` at SS
from +11.0 to +9.1 ps, and hold in ``shift`` at SS rose from +6.5 to +7.5 ps. Every own check of ``make signoff`` passed again on the
final database and failed on its planted fault. The only open item is the
replay bound behind replay heads of a higher level (76 cycles, pending), so
neither grade is signed off.

Threshold swaps at 27 ps and third sign-off
-------------------------------------------

The threshold swaps aimed at 20 ps of setup at the grade, and the clock slew
stage's routes after them took 0.1 ps from the +24.99 ps that they left, so
the release aim of +25 ps was missed. Commit 6283b36 raises their aim to
27 ps. In a fresh clone of that commit with a copy of the build folder, ``make
-j2 -k signoff SIGNOFF_FLAGS=--record`` ran the threshold swaps again (18
cells to a faster flavour, 388 s), then the clock slew stage (the same two
moves and 16 nets at window edges, 0 violations, 2,159 s), the hand-off and
both grades' sign-off::

   SIGNOFF OPEN ivh_1000 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ivh (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at the grade is +28.5 ps (``u_arbiter.replay_two[1]`` to
``u_arbiter.g_age[3].age_count[4]``). Hold, clock slew, cell count and area,
power at the printed digits, leakage and IR drop read as in the second
sign-off. Every own check of ``make signoff`` passed again on this database
(clock report: fclk skew 77.7 ps, insertion 342.5 ps; SLVT 5.94%; hold
buffers 2.68%) and failed on its planted fault. This is the final database of the run, and the figures in the table
below are from it.

The picture above is the final database.

.. list-table:: Stages and results of full run 22 (full run 20 for comparison)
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
   * - detailed route
     - 0 violations
     - 0 violations, 3,018 s
   * - routed fclk skew before the clock ECO (ECO's measure)
     - 77.6 ps
     - 115.9 ps, sinks 318.1 to 434.0 ps
   * - clock ECO, first round
     - 2 gates lifted
     - 18 gates lifted, 11 clock nets routed again, 0 violations, 1,994 s
   * - clock ECO, second round
     -
     - 6 gates lifted, 1 gate buffer split, 0 violations, 1,991 s
   * - fclk skew and insertion after the clock ECO (clock report, extracted)
     -
     - 95.8 and 342.7 ps
   * - sinks above the leaves
     - (no stage)
     - 4 sinks moved, 8 clock nets and 16 nets at window edges routed again, 0 violations, 1,766 s; skew 77.4 ps
   * - shift ECO, first round
     - 226 hold buffers
     - 78 slew misses (68 buffers, 20 resized), 793 hold buffers at 795 endpoints (worst shift hold before it -23.9 ps), 927 nets routed again, 0 violations, 2,368 s
   * - shift ECO, second round
     -
     - 10 slew misses (8 buffers, 1 resized), 6 hold buffers (worst shift hold before it +4.0 ps), 0 violations, 2,076 s
   * - threshold swaps
     -
     - aim 20 ps: 13 cells to a faster flavour for setup, 405 s; aim 27 ps: 18 cells, 388 s
   * - clock slew stage
     - (no stage)
     - 1 register clock pin and 1 dummy load moved, 3 clock nets and 16 nets at window edges routed again, 0 violations, 1,653 s (after the swaps at 27 ps the same, 2,159 s)
   * - cells (no taps or fill) and cell area
     - 49,985, 8,698.0 um2
     - 50,886, 8,786.8 um2
   * - setup at SS, 1.000 ns (sign-off)
     - +20.4 ps
     - +28.5 ps (``u_arbiter.replay_two[1]`` to ``u_arbiter.g_age[3].age_count[4]``); +25.0 and +24.9 ps at the first and second sign-off (``g_ingress[12].u_ingress.dequeue`` to ``u_bus.bus_entry[0]``)
   * - setup at SS, 1.111 ns (sign-off)
     - +83.9 ps
     - +49.5 ps (worst path, in lclk: ``u_link.tx_rsp_prefetch_count`` to ``u_link.tx_rsp_freed_gray``)
   * - hold at SS, TT, FF, func (sign-off)
     - +16.5, +9.7, +5.8 ps
     - +9.1, +7.8, +5.0 ps (first sign-off +11.0, +7.8, +5.0 ps)
   * - hold at SS, TT, FF, shift (sign-off)
     - +16.5, +9.7, +5.8 ps
     - +7.5, +7.8, +5.0 ps (first sign-off +6.5, +7.8, +5.0 ps)
   * - fclk skew and insertion, final (``make clock-report``, hand-off SPEF)
     - 69.0 and 320.8 ps
     - 77.7 and 342.5 ps
   * - lclk skew and insertion, final
     - 13.9 and 126.2 ps
     - 14.9 and 127.7 ps
   * - clock-pin slew at TT (sign-off, limit 60 ps)
     - 35.6 ps
     - 35.4 ps (first sign-off 66.4 ps at one pin, missed)
   * - hold buffers (``make hold-share``)
     - 2.13%, agent inputs 324
     - 2.68%, agent inputs 552, SRAM inputs 242, scan chains 1,033, other 395
   * - power, workload run at TT (sign-off, estimate)
     - 26.17 and 28.63 mW
     - 26.32 and 28.85 mW
   * - power, retry run at TT (``make power-retry``, estimates)
     - 29.36 and 32.27 mW
     - 29.68 and 32.64 mW, replay SRAMs 31.6% and 32.0% (database of the second sign-off)
   * - SLVT share
     - 5.97%
     - 5.94%, aim missed

The skew of the tree before the clock ECO was far above full run 20's, and
the ECO's two rounds and the sinks stage brought it to 77.7 ps on the final
database, 2.3 ps under the limit. The larger spread put more hold buffers on
shift paths and port inputs in the first shift ECO round (793 against 226),
and the hold-buffer share rose from 2.13% to 2.68%, within the 8% budget and
above the release's 2.0% aim. Setup at the grade reached the release aim of
+25 ps without the back-swap. Why this tree came out so much more skewed than
full run 20's was not traced.

Not run or not known
--------------------

- Neither grade is signed off: the replay goal stays open.
- ``--release`` was not run.
- Why setup at global route is 7 ps below full run 20's, and why the tree's
  routed skew before the clock ECO is 38 ps above it, was not traced.
