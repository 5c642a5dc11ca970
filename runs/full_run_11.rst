Full run 11
===========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in a fresh clone of
commit a8cbac3 with an empty build folder, at 8 threads, with no stage copied
from another run (07:20 to 09:30). ``SIGNOFF PASS ivh: 28 passed`` in both
modes, and every own check passed on the final database with each planted
fault failing. The placed design coloured by unit is ``full_run_11_units.png``,
drawn by ``make final-image``.

Changes against full run 10:

- One ``shift`` SDC for the flow, the sign-off and the hand-off, with
  ``scan_en`` free.
- Every hold repair holds the wire from each input to its port buffer.
- The shift ECO repairs its hold margins only off func paths with less than
  150 ps of setup slack at SS, and routes once, after rerouting wires that end
  on a window edge of the router's first pass (``shift_eco_route.rst``).
- Testbench runs for the link acknowledgement and grant, the replay bypass and
  freshness, the age counters and the flush restart.
- ``pg_pin`` supplies in the Liberty models, and a hand-off read that counts
  unclocked and unconstrained endpoints (``handoff_read_10.rst``).

Shift constraints
-----------------

The kit's ``ICGx1`` has two conditioned ``combinational_fall`` arcs from CLK
to GCLK, one with ``when : "(ENA) + (!ENA * SE)"``, and one unconditioned arc,
the only one with ``cell_rise``. OpenSTA treats an unconditioned arc beside
conditioned ones as their default and disables it once one of their
conditions is true. ``set_case_analysis 1`` on ``scan_en`` makes that
condition true, so the gate passes only falling edges and every register
behind it is unclocked. The sign-off reads a copy of the Liberty with that
condition removed, so it timed these registers, while a plain OpenSTA session
did not (16,128 endpoints). The timer-written ``ivh_shift.sdc`` of full run 10
carried the same case analysis. The SDC now leaves ``scan_en`` free, so both
the scan and the data input of every flop are timed against ``scan_clk``. The
hand-off read of this run counted 0 unclocked register pins and 0
unconstrained endpoints in ``shift`` at SS, TT and FF.

Request and partial-response ports
----------------------------------

Full run 10's worst func path at SS, from its sign-off report::

   934.8  input external delay (379.8 clock at the reference register + 555.0)
   108.0  hold12414 (HB4xp67), added by the shift ECO
   111.8  hold10595 (HB4xp67), added by the shift hold stage after the tree
    39.3  input1569 (BUFx2), the port buffer
    51.3 + 5.6 + 28.0  AND5x1, wire, NOR2x1
    56.0 + 34.2  repeater BUFx5 and its 22.4 fF wire to push_global
   1375.9  required: capture clock 336.0 (43.8 before the reference), -33.0, -38.1 setup
      2.2  slack

Both hold buffers sat on the port net ahead of the port buffer, so every load
of the bit carried them. In a ``shift`` session at FF the two buffers served
``port_data[1]``, whose path is the port buffer alone (+59.8 ps of hold slack
with them). ``push_global`` had +92.2 ps. The shift hold repairs run in
sessions that time ``shift`` alone, where the func path's setup slack is not
seen, and the repair puts its buffer at the first driver of the path, the
port. On the global routes (``5_1_shift``) the same path met with +112.4 ps
and one hold buffer, so the drop to +2.2 ps came from the shift ECO's buffer
(108.0 ps), with the wires and clocks within 2.2 ps of the estimate.

.. list-table:: Attempts, worst func setup at SS
   :header-rows: 1

   * - attempt
     - where judged
     - result
   * - port nets held during every hold repair
     - shift hold stage on full run 10's database
     - worst request-port path +11.4 -> +47.9 ps (placement estimate)
   * - the shift ECO leaves nets of func paths under 120 ps alone, listed in a
       func session with SS, TT and FF loaded (trial on commit 9a7e947)
     - flow's final report
     - -5.8 ps at ``prsp13_valid`` -> ``u_combine.captured_valid[13]``: the
       three-corner session picked another reference register and read the
       path above 120 ps, so the ECO added a hold buffer (105.3 ps). Read at
       SS alone, the same path had +8.3 ps
   * - the list read at SS alone and reaching 150 ps, margins repaired only
       off it, misses without the margins everywhere (this run)
     - sign-off
     - +7.1 ps at ``req14_ready``

In this run ``req09_data[1]`` to ``push_global`` and the partial-response
captures are no longer among the five worst fclk paths at SS. The worst five
are outputs behind the reset AND or the edge registers::

   +7.1  u_fclk_reset.stage2_n -> req14_ready
  +11.3  u_fclk_reset.stage2_n -> crsp_sw_valid
  +15.7  u_fclk_reset.stage2_n -> req03_ready
  +17.6  u_fclk_reset.stage2_n -> snp_sw_valid
  +19.0  u_fclk_reset.stage2_n -> snp_nw_valid

The aim of 10 ps of func setup at SS is missed by 2.9 ps. ``req14_ready`` is
agent 14's ready register ANDed with the reset synchronizer's output, and
the unit picture shows why it is long: the ingress logic of agents 12 to 15
sits west of their pins, because the link logic fills the south-east
quadrant. Placing those ingress bands behind their pins needs placement
regions, which stopped global placement in the closure trials (GPL-0301 and
GPL-0305), and was not tried again in this run.

A plain-buffer shift ECO (hold delay cells barred) was also judged on full run
10's filled database before routing. It needed 916 hold buffers and 998 nets
to route again, against 628 and 719, and was not taken further.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time (s)
   * - global placement, repair, detailed placement
     - as full run 10
     - 191, 44, 14
   * - repair after the tree, shift hold
     - setup met at the 15 ps margin
     - 218, 97
   * - global route, shift hold
     - overflow 0; fclk +15.3 ps (``snp_se_valid``), hold met
     - 332, 100
   * - detailed route
     - 0 violations
     - 1,270
   * - shift ECO, first round
     - 1,269 func endpoints under 150 ps, 4,209 nets left alone for the
       margins; 335 hold buffers at 430 endpoints; 499 nets routed again, on
       the first try
     - 750
   * - shift ECO, second round
     - 4 hold buffers at 6 endpoints, 12 nets routed again, on the first try
     - 677
   * - threshold swaps
     - 1 cell took a faster threshold for setup
     - 154

Sign-off
--------

::

   PASS  slack        39 of 39 items passed, 286 s
   PASS  ir           2 of 2 items passed, 854 s
   PASS  clocks       13 of 13 items passed, 1450 s
   PASS  mutants      2 of 2 items passed, 839 s
   SIGNOFF PASS ivh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

DRC ran on 42 of the die's 208 windows, as the sign-off samples them, with 0
violations; 32,796 markers of the 16 rules that stock blocks break are not
judged.

Worst paths, from the sign-off's timing reports::

   func  SS setup     +7.1 ps  u_fclk_reset.stage2_n -> req14_ready
   func  SS setup    +56.9 ps  (lclk) u_link.tx_rsp_read_q -> u_link.tx_rsp_freed_gray[5]
   func  SS hold     +21.6 ps  u_bus.bus_entry[10] -> g_ingress[7].u_ingress.entry[265]
   func  TT setup    +98.6 ps  u_fclk_reset.stage2_n -> crsp_sw_valid
   func  TT hold     +13.1 ps  u_bus.bus_entry[10] -> g_ingress[7].u_ingress.entry[265]
   func  FF setup   +147.9 ps  u_fclk_reset.stage2_n -> crsp_sw_valid
   func  FF hold      +6.0 ps  u_arbiter.g_ingress[10].behind_config[2] -> g_ingress[15].u_ingress.entry[70]
   shift SS setup  +4519.6 ps  scan_en -> g_ingress[15].u_ingress.port_data[63]
   shift SS hold     +21.6 ps  u_bus.bus_entry[10] -> g_ingress[7].u_ingress.entry[265]
   shift TT setup  +4709.1 ps  scan_lockup_15 -> u_link.tx_rsp_freed_gray[2]
   shift TT hold     +13.1 ps  u_bus.bus_entry[10] -> g_ingress[7].u_ingress.entry[265]
   shift FF setup  +4751.7 ps  scan_lockup_15 -> u_link.tx_rsp_freed_gray[2]
   shift FF hold      +5.1 ps  u_link.rx_rsp_wptr_gray[3] -> u_link.u_rx_rsp_wptr_sync.stage1[3]

With ``scan_en`` free, ``shift`` hold at SS and TT ends on a data input, timed
against ``scan_clk`` as capture would be. Its worst hold at FF is a Gray
pointer into its synchronizer, which ``scan_clk`` times as one clock.

.. list-table::
   :header-rows: 1

   * - figure
     - full run 10
     - full run 11
   * - func setup at SS, fclk
     - +2.2 ps (6 swaps)
     - +7.1 ps (1 swap)
   * - func setup at SS, lclk
     - +52.9 ps
     - +56.9 ps
   * - worst hold, func and shift, SS / TT / FF
     - +23.0 / +11.9 / +5.1 ps
     - +21.6 / +13.1 / +5.1 ps (func FF +6.0)
   * - shift ECO route tries, first and second round
     - 4 and 1
     - 1 and 1
   * - shift ECO hold buffers, first round
     - 626
     - 335
   * - hold buffers
     - 3.93% (ports 2.32, SRAM 0.27, scan 1.00, other 0.34)
     - 3.73% (329.2 um2: ports 2.14, SRAM 0.28, scan 1.00, other 0.32)
   * - fclk skew and insertion, after the tree
     - 53.5 and 299.1 ps
     - 53.5 and 299.1 ps
   * - fclk skew and insertion, routed
     - 73.8 and 341.5 ps
     - 74.4 and 325.5 ps
   * - lclk skew and insertion, routed
     - 14.6 and 126.7 ps
     - 15.5 and 129.0 ps
   * - worst clock-pin slew at TT
     - 41.9 ps
     - 41.4 ps
   * - VDD and VSS drop (estimates)
     - 1.73% and 1.08%
     - 1.73% and 1.08%
   * - SLVT share
     - 5.23%
     - 5.24%
   * - cells placed, area
     - 51,295, 8,846.7 um2
     - 51,144, 8,829.9 um2
   * - power (TT, workload)
     - 64.9 mW
     - 64.9 mW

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
     - 3.73%; pass
   * - SLVT share
     - 5.24%; pass
   * - fclk after the tree, routed
     - skew 53.5 and 74.4 ps, insertion 299.1 and 325.5 ps; pass
   * - lclk after the tree, routed
     - skew 14.7 and 15.5 ps, insertion 132.4 and 129.0 ps; pass
   * - floorplan check, final database
     - pass; 368 snoop registers within 10 um of their pins, farthest 6.5 um
   * - hand-off read
     - every view read with no unexplained warning, 0 unclocked and 0
       unconstrained endpoints in both modes at every corner; every planted
       fault fails

Mutants
-------

The default draw gates CI. Draws 2 and 3 were used to find the weak areas
and draw 4 was measured once, after the testbench was final, on the same RTL.

.. list-table::
   :header-rows: 1

   * - draw
     - before the new runs
     - after
   * - default
     - 29 of 30, 20 of 20 (full run 10)
     - 29 of 30, 20 of 20 (this run)
   * - 2
     - 25 of 30, 16 of 20 (fails the bar)
     - 28 of 30, 18 of 20
   * - 3
     - 26 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - 4
     - not drawn
     - 29 of 30, 19 of 20

Survivors left: on draw 2, the inverted write clock of replay queue 0's SRAM
and slot 2 of replay queue 1 loading every arrival, which no port can show
(listed in ``signoff/pending``), the ``~read_pending`` stuck-at of replay 0's
bypass (needs a retry in the exact cycle that the queue's last SRAM word is
read) and the ``request_restart`` condition of the link (a 2 to 3 cycle race
that a port check could not tell from a legal order); on draw 3, bit 0 of
replay queue 3's retry step, entry 33 of the outstanding table, and one
mutant of the table epoch that is probably equivalent; on draw 4, the scan
clock input of the fclk mux stuck at 0, which only a run with ``test_mode``
at 1 can show, and a bypass flag of replay queue 2.

Not run or unchecked
--------------------

- The flow's own final report loads three corners and picks one reference
  register for all of them, so its port paths at SS read differently from the
  sign-off's (trial: -5.8 against +8.3 ps on one path). It is not a gate.
- The placement regions that would put the ingress logic of agents 12 to 15
  behind its pins were not tried again.
