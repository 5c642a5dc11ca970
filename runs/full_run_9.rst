Full run 9
==========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in a fresh clone of
commit 7b43eee with an empty build folder, at 8 threads, with no stage copied
from another run. It took 1 h 49 min from synthesis to the last own check.
Against full run 8 it brings an own grid over each SRAM, gated clock leaves
moved to their sinks and cut beyond 14 um, port buffers and edge registers
held at their pins during global placement, a setup margin of 15 ps in the
repairs after the tree and at global route, and no func rerouting ECO. The
trials behind each change are in ``closure_trials.rst``.

The routed layout is ``full_run_9.png`` (cells and the eight SRAMs, without
wires).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time (s)
   * - synthesis
     - 41,999 cells, 8,650 um2
     - 27
   * - global placement
     - 3,408 port buffers and registers held at the agent and snoop edges
     - 188
   * - detailed placement
     - fclk WNS -7.5 ps, TNS -19.1 ps (ideal clocks,
       ``u_arbiter.link_pending`` to ``grant_valid``)
     - 14
   * - clock tree
     - 944 gated leaf buffers moved to their sinks, 102 leaves cut
     - 44
   * - repair after the tree, shift hold
     - setup met at the 15 ps margin
     - 230, 75
   * - global route
     - overflow 0; fclk +15.2 ps, lclk +32.3 ps; hold +29.5 ps (SS)
     - 349
   * - detailed route
     - 0 violations
     - 1,209
   * - shift ECO, first round
     - 150 slew misses (108 buffers, 56 resized), 417 hold buffers at 430
       endpoints; 719 nets routed again, one retry after DRT-1231 at
       ``g_ingress[4].u_ingress.entry[272]/SE``; 3,149, 189, 107, 15, 0
       violations
     - 1,066
   * - shift ECO, second round
     - worst shift hold -19.1 ps on its extraction; 3 hold buffers, 3 slew
       buffers; 6 nets routed again to 0 violations
     - 683
   * - threshold swaps
     - no cell changed, setup already met
     - 159

Sign-off
--------

::

   PASS  slack        39 of 39 items passed, 186 s
   PASS  electrical   13 of 13 items passed, 184 s
   PASS  ir           2 of 2 items passed, 813 s
   PASS  clocks       13 of 13 items passed, 1292 s
   SIGNOFF PASS ivh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths, from the sign-off's timing reports::

   func  SS setup     +1.2 ps  g_replay[3].u_replay.stored[3] -> g_replay[3].u_replay.g_slot[0].slot_data[46]
   func  SS setup    +61.3 ps  (lclk) u_link.tx_op_prefetch_count[0] -> u_link.tx_op_freed_gray[5]
   func  SS hold     +23.7 ps  u_arbiter.g_age[14].age_count[4] -> g_ingress[7].u_ingress.entry[311]
   func  TT setup   +111.9 ps  u_fclk_reset.stage2_n -> crsp_se_valid
   func  TT hold     +14.5 ps  g_ingress[8].u_ingress.entry[199] -> entry[279]
   func  FF setup   +144.5 ps  u_fclk_reset.stage2_n -> crsp_se_valid
   func  FF hold      +5.1 ps  g_ingress[1].u_ingress.port_data[78] -> g_ingress[1].u_ingress.ready
   shift SS setup  +4632.4 ps  scan_lockup_15 -> u_link.rx_rsp_wptr[2]
   shift SS hold     +23.7 ps  (as func)
   shift TT hold     +14.5 ps  (as func)
   shift FF hold      +5.1 ps  (as func)

The 15 ps setup margin at global route came out at +1.2 ps on extracted
wires, so setup met without the threshold swaps, but with little to spare.

.. list-table::
   :header-rows: 1

   * - figure
     - full run 8
     - full run 9
   * - VDD drop (estimate)
     - 3.08% (21.6 mV)
     - 1.72% (12.1 mV), at ``u_link.u_rx_rsp_ram.u_ram``
   * - VSS drop (estimate)
     - 1.86%
     - 0.95%
   * - worst clock-pin slew at TT
     - 70.4 ps
     - 37.1 ps
   * - func setup at SS, fclk
     - +0.2 ps (after 32 threshold swaps)
     - +1.2 ps (no swap)
   * - worst hold, both modes
     - +5.6 ps at FF
     - +5.1 ps at FF
   * - power, workload run (estimate)
     - 64.7 mW
     - 64.9 mW
   * - cells placed, area
     - 50,659, 8,762.7 um2
     - 51,508, 8,851.7 um2

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset run
     - pass; the planted fault fails and is named
   * - scan shift
     - 16 of 16 chains, 841 and 842 flops, 13,459 scan flops; pass
   * - hold buffers
     - 3.94% (349.2 um2): ports 2.46%, SRAM inputs 0.26%, scan 0.91%, other
       0.32%; pass
   * - SLVT share
     - 5.36%; pass
   * - fclk after the tree (placement estimate)
     - insertion 300.0 ps; skew 80.7 ps, **fail**
   * - fclk routed
     - insertion 324.0 ps; skew 95.2 ps (315.9 to 411.0), **fail**
   * - lclk after the tree, routed
     - skew 14.8 and 15.6 ps, insertion 129.9 and 125.3 ps; pass
   * - floorplan check, final database
     - **failed** on every ``prsp`` port: its trace of three cells stopped at
       the port hold buffers. With the trace going through buffers, hold
       buffers and inverters (commit 415d07c) it passes on this run's
       database: 368 snoop registers within 10 um, farthest 6.1 um
   * - hand-off read
     - 13 checks pass with no unexplained warning; every planted fault fails

The floorplan check was corrected after this run and rerun by hand on its
final database. The design passes it, but this run's own ``make -k`` did not.

fclk skew
---------

Clock arrival at the registers at SS, in ps, by the kind of branch (an own
reading of each run's database in OpenSTA with the func SDC)::

   after the tree, placement estimate   full run 8        full run 9
   root (ungated)                       282.6 .. 330.0    282.0 .. 334.7
   ingress entries                      285.9 .. 333.3    300.1 .. 362.7
   ingress port registers               292.4 .. 334.4    300.7 .. 351.8

   routed, extracted                    full run 8        full run 9
   root (ungated)                       293.9 .. 336.7    322.0 .. 403.5
   ingress entries                      290.4 .. 356.0    334.5 .. 411.0
   replay slots                         310.7 .. 342.3    315.9 .. 391.3

After the tree, the ungated branches are where full run 8 had them, but the
entry and port branches end up to 30 ps later. The latest sinks sit in
``g_ingress[11]``, whose entry flops spread from y = 39 to y = 92 um, and the
gate's tree grows with that spread. Routing then added to both ends, since
all branches came out 30 to 50 ps later than in full run 8.

The trials that followed are in ``closure_trials.rst``. Moving only the
buffers of far-reaching leaves, instead of all 944, gave the same arrivals
after the tree, so the moves are not the cause. Holding each agent's ingress
cells in a region behind its pins stopped global placement.
