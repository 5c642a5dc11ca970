Full run 15
===========

``make -j2 -k signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
b82b2e4 with an empty build folder, at 8 threads, with no stage copied from
another run (04:31 to 07:09, 158 minutes). It built release 1.2's final
database from the frozen RTL and flow, ran the release 1.3 ECO on it
(``eco_link_reset.rst``), wrote the hand-off views of both, ran the sign-off
command on both configurations side by side, and then every own check on each
final database. The make ended with no failed target. The clone then took
commit f78c98f by fast-forward (a ``signoff/pending`` row's text and a make
target for the clock arrival table) before the ``--release`` runs
(``release_1.3.rst``).

::

   SIGNOFF PASS ivh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ivh_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Stage times at 8 threads (seconds): synthesis 26, floorplan to grid 39,
global placement 197, placement repair and legalization 55, clock tree 47,
stitch 2, post-tree repair 201, shift repair 84, global route 336, shift
repair on the global routes 96, detailed route 1,091, fill 20, clock ECO
rounds 663 and 656, shift ECO rounds 886 and 897, threshold swaps 212; the
link reset ECO took 584, beside release 1.2's views.

Release 1.2's database
----------------------

Every sign-off figure of ``ivh`` equals full run 14's (``full_run_14.rst``):
func setup at SS +20.047 ps (``req02_data[3]`` to
``g_ingress[2].u_ingress.push_global``), hold at SS, TT and FF +19.4, +10.1 and
+5.1 ps in ``func`` and +8.5, +10.1 and +5.1 ps in ``shift``, clock-pin slew
at TT 43.449 ps, 51,757 cells placed with 8,900.90 um2, power 64.95 mW, drop
1.7293% and 1.1324%, mutants 27 of 30 and 20 of 20, coverage 99.492% and
98.182%. ``runs/signoff.csv`` is unchanged for ``ivh``. The own checks read
the same figures as full run 14: clock skew and insertion after the tree 74.0
and 305.2 ps, routed 67.7 and 319.5 ps (``lclk`` 12.5 and 127.2 ps), hold
buffers 4.21%, SLVT 5.22%, scan shift through all 16 chains, snoop registers
farthest 6.4 um and port release registers farthest 6.0 um from their pins,
and the ingress bands waived by their pending row. Each planted fault failed:
four-state (48 points), hold share 8.26%, SLVT share 34.42%, clock skew
16,722 ps, scan shift with chain 5 cut, the floorplan faults and the
integrator's read of damaged views.

The ECO's database
------------------

The ECO stage printed the same lines as on full run 14's database
(``eco_link_reset.rst``), and ``runs/eco_layers.py`` on the two hand-off DEFs
printed the same cells, nets and layers. The window picture drawn by ``make
eco-image`` is byte for byte ``eco_link_reset.png``. Sign-off lines of
``ivh_eco1``::

   goals | cells_added 1 (at most 1); cells_moved 0 (at most 0)
   frozen | ports, pins, pin_order, outline, clock_tree: 0 changes each
   crossings | reset/frst_n 30 crossings; reset/u_link.u_lclk_reset.stage2_n 4 crossings
   slack | setup/func/SS 0.020047 ns, req02_data[3] to g_ingress[2].u_ingress.push_global$_DFF_P_/D
   slack | hold/func/FF 0.005089 ns; hold/shift/FF 0.005089 ns
   slack | hold/func/SS 0.01942, TT 0.010094; hold/shift/SS 0.008352, TT 0.010094 ns
   clocks | slew/func/TT 43.45 ps (at most 60); 0 of 13492 pins over
   port_skew | func/SS fclk 0.023444 ns (1784 port registers), lclk 0.0046733 ns (156)
   ir | drop/VDD 1.7293 %, drop/VSS 1.1324 %
   power | total 64.95 mW on the run test=workload, mode func, corner TT
   mutants | 96.667 %, 29 of 30 caught (1 others proved equivalent); control 100 %, 20 of 20
   coverage | lines 99.492 %, 784 of 788; branches 98.788 %, 326 of 330
   equiv | 13492 of 13492 registers' next states proved equal to the synthesised netlist
   gatesim | 24 of 24 runs pass, synthesized and final netlists
   figures: setup_slack_ns=0.020047 hold_slack_ns=0.005089 synth_cells=42141 placed_cells=51758 cell_area_um2=8900.99 nets_rerouted=5

and from its own checks::

   CHECK fourstate 0 0 pass                 (patched RTL; the planted fault fails with 48)
   eco-bench-fails: reset_fclk on release 1.2's RTL: [3782000] %Error: ivh_link.sv:1080: Assertion failed in ivh_tb.dut.u_link.response_slots_bound: 'assert' failed.
   eco-bench-fails: reset_lclk on release 1.2's RTL: [2727000] %Error: ivh_link.sv:1080: Assertion failed in ivh_tb.dut.u_link.response_slots_bound: 'assert' failed.
   check_floorplan: all checks passed        (ingress_band waived by its pending row)
   CHECK scan_shift 16/16 lengths 841 to 842, 13459 of 13459 scan flops chained pass
   scan-shift-fails: the cut in chain 5 was reported
   CHECK hold-share 4.21% 8% pass
   CHECK slvt-share 5.22% 28% pass
   CHECK clock-insertion-fclk 319.5 350 pass
   CHECK clock-skew-fclk 67.7 80 pass
   CHECK clock-insertion-lclk 127.3 350 pass
   CHECK clock-skew-lclk 12.4 80 pass
   CHECK handoff-models 0 pass               (the damaged views fail with 13)

Against ``ivh`` on the same run, no ``func`` slack moved by more than 1 fs.
In ``shift`` the worst hold at SS fell from +8.517 to +8.352 ps, on the same
path (the ``rx_rsp`` read pointer into its synchronizer's first stage), setup
and output setup rose by 0.1 to 0.5 ps, and output hold by 0.2 to 0.5 ps (at FF from
+22.035 to +22.261 ps). The path was not traced to the rerouted nets'
coupling; the ECO placed no cell on it.

``make eco-recovery`` (``runs/eco_recovery.tcl``, the ``func`` SDC at SS on
the hand-off SPEF) reads the new crossing's recovery::

   u_link.u_fclk_lclk_reset.stage1_n$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L) 1022.00  390.47  631.53 (MET)
   u_link.u_fclk_lclk_reset.stage2_n$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L) 1022.04  389.72  632.31 (MET)

Clock arrivals for the integration note, by ``make eco-clock-arrival``
(``runs/clock_arrival.tcl`` on the ECO's database and its hand-off SPEF, one
session per corner)::

   clock-arrival: fclk SS registers 12975 mean 264.8 min 239.8 max 304.3
   clock-arrival: fclk SS SRAM_clock_pins 12 mean 273.7 min 251.7 max 288.7
   clock-arrival: lclk SS registers 517 mean 113.5 min 109.4 max 119.0
   clock-arrival: lclk SS SRAM_clock_pins 4 mean 119.8 min 118.3 max 121.2
   clock-arrival: fclk FF registers 12975 mean 166.6 min 148.8 max 207.8
   clock-arrival: fclk FF SRAM_clock_pins 12 mean 175.2 min 156.5 max 189.0
   clock-arrival: lclk FF registers 517 mean 71.2 min 67.7 max 76.5
   clock-arrival: lclk FF SRAM_clock_pins 4 mean 75.1 min 74.2 max 76.9

The port registers' largest offsets from their mean arrival, from the
sign-off's ``port_skew`` items on the ECO's database: ``fclk`` (1,784
registers) 23.4 ps at SS, 23.6 at TT and 23.8 at FF; ``lclk`` (156
registers) 4.7, 4.5 and 4.6 ps. The latest port register is
``g_ingress[9].u_ingress.push`` in ``fclk`` and ``lnk_tx_op_data[51]`` in
``lclk`` at every corner.

What stands
-----------

- The ingress bands: agents 0, 4 to 9 and 11 to 15 miss their bands (row
  ``ingress-bands``), as in full runs 13 and 14.
- The fclk skew is met by the clock ECO after routing, not by moving the
  ingress logic; the own clock report reads 74.0 ps after the tree and
  67.7 ps routed.
- Func setup at SS (+20.047 ps) and hold at FF (+5.089 ps) stand exactly at
  their aims, on both databases.
- The ECO's mutant survivor (the inbound response SRAM's write clock
  inverted) and the three arbiter survivors of ``--seed 5`` stay rows of
  ``signoff/pending``.
