Full run 1
==========

The first run of the frozen RTL from synthesis to GDS and through the whole
sign-off (``make cts route``, then the sign-off command on the filled database
in ``build/final``, six threads for the flow and ``-j 4`` for sign-off). It
took the design to a routed, extracted layout and GDS with a verdict in both
modes. The design is not signed off: the misses below stand in
``signoff/pending``.

.. image:: full_run_1.png
   :width: 420

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - minutes
   * - synthesis
     - 41,999 cells, 8,650 um2
     - 0.8
   * - floorplan
     - core 147.042 x 121.770 um, die 151.362 x 126.090 um, 54.03%, 1.200
     - 0.1
   * - placement
     - fclk WNS -4.65 ps, TNS -13.6 ps, ideal clocks
     - 8.1
   * - clock tree
     - SRAM clock pins on leaves of their launch flops or the nearest free leaf
     - 1.7
   * - scan chains
     - 13,459 flops in 16 chains of 841 or 842, one lockup latch (chain 15)
     - 0.1
   * - repair at SS, TT, FF
     - setup and hold met on the placement estimate
     - 8.7
   * - hold in shift
     - met on the placement estimate
     - 2.7
   * - global route and repair
     - no overflow, 608,932 um; fclk setup +0.13 ps after repair
     - 17.4
   * - detailed route
     - 0 violations after 8 iterations (20,597, 2,719, 2,019, 99, 26, 11, 13, 0)
     - 72
   * - fill
     - 216,048 fillers in the three thresholds
     - 1

The router's own ``check_antennas`` then ran for over an hour on one thread,
although the kit's LEFs carry no antenna rules, and the stage had not written
its database. The routed database was written from the waiting process with
``ord::OpenRoad::writeDb`` through the debugger, checked (50,277 of 50,463
signal nets wired, the rest without loads), and taken on by hand through fill.
The detailed routing stage no longer runs that check. The first fill failed
with ``[ERROR DPL-0050] No fillers found for LVTN``: each threshold needs its
own fillers, which the fill stage now names.

Sign-off
--------

The tool's own lines for the checks that missed::

   OPEN  slack        34 of 39 items passed, 788 s
     fail setup/func/SS: -0.007758 ns (at least 0), g_ingress[7].u_ingress.read_pointer[0]$_SDFFE_PN0P_/QN
          to u_bus.bus_entry[54]$_DFF_P_/D; 1 of 27534 endpoints miss
     fail hold/func/FF: -0.001432 ns (at least 0), g_replay[0].u_replay.read_pointer[5]$_SDFFE_PN0P_/QN
          to g_ingress[8].u_ingress.entry[21]$_DFF_P_/SI; 4 of 27531 endpoints miss
     fail hold/shift/SS: -0.014489 ns (at least 0), scan_in[10] to g_ingress[13].u_ingress.entry[208]$_DFF_P_/SI
     fail hold/shift/FF: -0.013767 ns (at least 0), scan_in[10] to ...; 49 of 27541 endpoints miss
   OPEN  electrical   7 of 13 items passed, 787 s
     fail slew/func/SS: 13635 pins over; worst u_arbiter.g_ingress[4].behind_write[0]$_SDFFE_PN0P_/SE
          321.5 ns (at most 0.32)

Two more checks missed::

   OPEN  clocks       11 of 13 items passed, 3126 s
     fail slew/func/TT: 172.18 ps (at most 60), g_replay[1].u_replay.read_pointer[6]$_SDFFE_PN0P_/CLK; 51 of 13468 pins over
   OPEN  constrained  18 of 19 items passed, 3126 s
     fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], scan_in[10], scan_in[11], scan_in[12], scan_in[13] and 11 more

The first has the cause of the fclk skew below: the leaf that drives the read
clock of replay queue 1 over 25 um has slow edges at all its 51 flops. The
second is a gap in the func SDC, which now gives the scan inputs the request
ports' budget.

Every other check that had a layout to judge passed: equivalence, RTL match,
structure (with the lockup latch listed), crossings, gate simulation of the
synthesized and final netlists, placement, macros, grid, routing, antennas
(the kit has no rules), DRC on the windows that sign-off draws, LVS by trace
(the kit has no LVS deck), parasitics, corners, power, bench, coverage and
mutants. The verdict was SIGNOFF FAIL only because the pending list of the
run was the one written before it, which still named checks that had passed.
The IR check missed::

   OPEN  ir           1 of 2 items passed, 2097 s
     fail drop/VDD: 3.4149 % (at most 3), 23.9 mV at u_link.u_tx_rsp_ram.u_ram (145.022, 48.528)

The modelled bumps stand on a 25 um checkerboard that stops two pitches from
the centre, so the east link column, flush with the core edge, is fed only
along the M9 straps from the last bump column. A column of bump sites over the
link macros would shorten that path. Not yet done.

Diagnosis
---------

- **Scan enable.** Both sign-off modes hold ``scan_en`` constant, and so does
  the func SDC of every repair stage, so ``repair_design`` never saw its net,
  which reaches all 13,459 scan enables from one port buffer. The shift hold
  stage, whose SDC leaves ``scan_en`` free, now runs ``repair_design`` first,
  which builds its buffer tree before routing. Not yet run.
- **Shift hold at the scan inputs.** The first scan flop of a chain sits
  far from its ``scan_in`` pin, and with 0 ps minimum input delay the routed
  wire leaves it 14 ps short. The shift hold stage repaired it on the
  placement estimate only.
- **Setup and hold in func.** One endpoint 7.8 ps short in setup and four
  1.4 ps short in hold on extracted wires. The ECO stage (``flow/eco.tcl``)
  read the same misses on its own extraction (``routed, func: worst setup
  -7.8 ps, worst hold -1.4 ps``), resized one cell and inserted 56 hold
  buffers, and marked 132 nets to route again. Its detailed routing then
  reported ``Completing 60% with 1359556 violations`` in the first pass and
  was stopped. Its first try had stopped earlier at the incremental global
  route (``GRT-0116``), and reading its SPEF at one corner alone had shown
  hold misses at TT and FF (up to -28.5 ps) that do not exist. The cause of
  the router's violations is not known yet.

  A second ECO (``flow/eco_vt.tcl``, ``make eco-vt``) changes thresholds
  alone, which keeps every wire. It gave the setup path's slowest cell a
  faster flavour and found no cell to slow on the hold paths, which run from a
  flop output straight to a scan input. Sign-off's slack check alone on its
  database (``--only slack``) gave::

     figures: period_ns=1.111 setup_slack_ns=0.001305 hold_slack_ns=-0.014489
     fail hold/func/FF: -0.001432 ns (at least 0), g_replay[0].u_replay.read_pointer[5]$_SDFFE_PN0P_/QN
          to g_ingress[8].u_ingress.entry[21]$_DFF_P_/SI; 4 of 27547 endpoints miss

  The rest of the sign-off has not run on that database, so it is not the
  final database yet.
- **fclk skew.** The project's clock report on the routed database gave::

     clock-report: fclk latest 414.3 ps at g_replay[1].u_replay.u_sram.u_macro/rclk
     clock-report: fclk earliest 319.3 ps at g_ingress[1].u_ingress.port_data[47]$_DFF_P_/CLK
     CHECK clock-insertion-fclk 336.6 350 pass
     CHECK clock-skew-fclk 95.0 80 FAIL
     CHECK clock-insertion-lclk 150.3 350 pass
     CHECK clock-skew-lclk 31.9 80 pass

  The read clock of replay queue 1 hangs on the nearest free leaf of flops,
  whose buffer is 25 um from the pin, and arrives 95 ps after the earliest
  flop. The tree stage now gives an SRAM clock pin more than 8 um from its
  leaf a buffer of its own beside it, fed from the leaf's parent net. On the
  placed database of this run, with placement estimates, that took the
  clock report from ``CHECK clock-skew-fclk 86.1 80 FAIL`` (insertion
  317.7 ps) to ``CHECK clock-skew-fclk 65.5 80 pass`` (insertion 292.8 ps).
  It has not been routed yet.

Own checks on this database::

   CHECK hold-share 2.58% 8% pass
   CHECK slvt-share 4.77% 28% pass
   CHECK scan_shift 16/16 lengths 841 to 842, 13459 of 13459 scan flops chained pass
   check_floorplan: all checks passed

The hold buffers by source are 130.2 um2 behind ports, 30.6 um2 at SRAM
inputs, 43.8 um2 at scan inputs and 14.8 um2 elsewhere, of 8,503.5 um2 of
standard cells.

RTL freeze
----------

This run's RTL (commit 79c9d76, ``INGRESS_DEPTH`` 5) is frozen. At its netlist
the floorplan at 54% utilization and 1.2:1 gives a die of 151.362 x 126.090 um
and a core of 147.042 x 121.770 um. The misses above call for no RTL change:
each has a cause in the flow or the power grid.
