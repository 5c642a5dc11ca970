Full run 10
===========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in a fresh clone of
commit 49ff8b5 with an empty build folder, at 8 threads, with no stage copied
from another run. Its one change against full run 9: the request port
registers are left to placement, and only the request port buffers are held
at their pins. The snoop and partial-response registers stay held 3 um inside
their pins. It took 1 h 53 min from synthesis to the last own check.

The routed layout is ``full_run_10.png``.

Cause and fix
-------------

In full run 9 the request port registers were held at the north and south
edges. Each agent's entry flops then spread between those registers and the
centre, over up to 50 um of the die's height, and the branches behind the
entry and port clock gates ended up to 30 ps later than the ungated ones
(fclk skew 80.7 ps after the tree, 95.2 ps routed). With the registers left
to placement, the request buffers still sit at their pins (within 3.8 um),
and the tree's arrivals close up:

.. list-table:: fclk arrival at the registers at SS in ps, after the clock tree (placement estimate, before its repair)
   :header-rows: 1

   * - branch
     - full run 9
     - full run 10
   * - ungated
     - 282.0 to 334.7
     - 308.0 to 361.0
   * - ingress entries
     - 301.8 to 362.7
     - 309.0 to 361.5
   * - ingress port registers
     - 300.7 to 351.8
     - 308.5 to 345.7
   * - replay slots
     - 284.4 to 336.9
     - 317.5 to 353.8
   * - all registers
     - 282.0 to 362.7
     - 308.0 to 361.5

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time (s)
   * - global placement
     - 2,048 port buffers and registers held at the agent and snoop edges
     - 181
   * - detailed placement
     - fclk WNS 0 (ideal clocks; full run 9: -7.5 ps)
     - 14
   * - clock tree
     - 944 gated leaf buffers moved to their sinks, 178 leaves cut
     - 39
   * - repair after the tree, shift hold
     - setup met at the 15 ps margin
     - 174, 77
   * - global route
     - overflow 0; fclk +15.7 ps (``snp_sw_valid``), lclk +38.2 ps; hold
       +28.8 ps (SS)
     - 250
   * - detailed route
     - 0 violations
     - 1,117
   * - shift ECO, first round
     - worst shift hold -2.1 ps on its extraction; 68 slew misses (78
       buffers, 11 resized), 626 hold buffers at 625 endpoints; 718 nets
       routed again. Three tries stopped with DRT-1231 (pins without an access
       point at ``g_ingress[14].u_ingress.entry[244]/SE``,
       ``g_ingress[15].u_ingress.entry[264]/SE`` and
       ``g_replay[2].u_replay.g_slot[1].slot_data[9]/SE``), and the fourth,
       the last that the stage allows, routed to 0 violations
     - 1,498
   * - shift ECO, second round
     - worst shift hold -8.4 ps on its extraction; 1 hold buffer, 1 slew
       buffer; 2 nets routed again to 0 violations
     - 666
   * - threshold swaps
     - 6 cells took a faster threshold for setup
     - 165

Sign-off
--------

::

   PASS  slack        39 of 39 items passed, 193 s
   PASS  ir           2 of 2 items passed, 748 s
   PASS  clocks       13 of 13 items passed, 1395 s
   SIGNOFF PASS ivh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths, from the sign-off's timing reports::

   func  SS setup     +2.2 ps  req09_data[1] -> g_ingress[9].u_ingress.push_global
   func  SS setup    +52.9 ps  (lclk) u_link.tx_rsp_read_q -> u_link.tx_rsp_freed_gray[5]
   func  SS hold     +23.0 ps  g_ingress[13].u_ingress.count[0] -> g_ingress[13].u_ingress.entry[370]
   func  TT setup    +98.7 ps  u_fclk_reset.stage2_n -> crsp_sw_valid
   func  TT hold     +11.9 ps  done_command[4] -> g_ingress[15].u_ingress.entry[335]
   func  FF setup   +148.3 ps  u_fclk_reset.stage2_n -> crsp_sw_valid
   func  FF hold      +5.1 ps  done_command[4] -> g_ingress[15].u_ingress.entry[335]
   shift SS setup  +4612.8 ps  scan_lockup_15 -> u_link.tx_rsp_freed_gray[2]
   shift SS hold     +23.0 ps  (as func)
   shift TT hold     +11.9 ps  (as func)
   shift FF hold      +5.1 ps  (as func)

The worst fclk path at SS again runs from a request port into the ingress
band, with the port register left to placement. It met with +15.7 ps on the
global routes and +2.2 ps on extracted wires, after 6 threshold swaps.

.. list-table::
   :header-rows: 1

   * - figure
     - full run 9
     - full run 10
   * - fclk skew, after the tree (placement estimate)
     - 80.7 ps
     - 53.5 ps (insertion 299.1 ps)
   * - fclk skew, routed
     - 95.2 ps
     - 73.8 ps
   * - fclk insertion, routed
     - 324.0 ps
     - 341.5 ps
   * - lclk skew and insertion, routed
     - 15.6 and 125.3 ps
     - 14.6 and 126.7 ps
   * - worst clock-pin slew at TT
     - 37.1 ps
     - 41.9 ps
   * - func setup at SS, fclk
     - +1.2 ps (no swap)
     - +2.2 ps (6 swaps)
   * - worst hold, both modes
     - +5.1 ps at FF
     - +5.1 ps at FF
   * - VDD and VSS drop (estimates)
     - 1.72% and 0.95%
     - 1.73% and 1.08%
   * - hold buffers
     - 3.94%
     - 3.93% (ports 2.32%, SRAM inputs 0.27%, scan 1.00%, other 0.34%)
   * - cells placed, area
     - 51,508, 8,851.7 um2
     - 51,295, 8,846.7 um2

fclk insertion rose by 17.5 ps to 341.5 ps, 8.5 ps inside its limit, because
the tree's earliest branches now come later while its latest stay where they
were.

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
     - 3.93% (347.8 um2): ports 2.32%, SRAM inputs 0.27%, scan 1.00%, other
       0.34%; pass
   * - SLVT share
     - 5.23%; pass
   * - fclk after the tree (placement estimate)
     - skew 53.5 ps, insertion 299.1 ps; pass
   * - fclk routed
     - skew 73.8 ps (348.2 to 422.1 ps), insertion 341.5 ps; pass
   * - lclk after the tree, routed
     - skew 14.7 and 14.6 ps, insertion 132.4 and 126.7 ps; pass
   * - floorplan check, final database
     - pass; 368 snoop registers within 10 um of their pins, farthest 6.5 um
   * - hand-off read
     - 13 checks pass with no unexplained warning; every planted fault fails

Every planted-fault run failed and named its fault.

The pending row for fclk skew that commit 49ff8b5 still carried was taken
out after this run.
