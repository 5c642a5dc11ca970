Full run 17
===========

``make -j2 -k signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
0aeb9c5 with an empty build folder, at 8 threads, with no stage copied from
another run (09:10 to 11:36, 146 minutes). This is release 1.4: each SRAM
clock pin behind its own ``ICGx8DC`` gate, enabled by its port's access
enable, and release 1.3's link reset change in the RTL, built from synthesis.
For part of the run two other flows shared the machine's 15 cores (full run 16
and a stray rebuild in another build folder), so the stage times below are
longer than an unshared run's. The results do not depend on the load: full run
16, the same design from commit f6551b5 on the same machine, printed the same
figures. The make ended with no failed target.

::

   SIGNOFF PASS ivh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   goals | power_mw 26.119 (at most 35), bench_snoop_ops_per_cycle 1, bench_crsp_latency_cycles 3, bench_replay_latency_cycles 6, die_area_um2 19085.2
   power | total 26.12 mW on the run test=workload, mode func, corner TT
   slack | setup/func/SS 0.020849 ns, g_ingress[11].u_ingress.dequeue$_SDFF_PN0_/QN to u_bus.bus_entry[54]$_DFF_P_/D
   slack | hold/func/FF 0.00529 ns; hold/shift/FF 0.005041 ns, u_link.rx_rsp_wptr_gray[4] to u_link.u_rx_rsp_wptr_sync.stage1[4]
   slack | recovery/func/SS 0.67593 ns, u_link.u_lclk_reset.stage2_n$_DFF_PN0_/QN to u_link.u_fclk_lclk_reset.stage1_n$_DFF_PN0_/RESETN
   clocks | slew/func/TT 47.81 ps (at most 60), u_bus.bus_entry[8]$_SDFF_PP0_/CLK; 0 of 13492 pins over
   ir | drop/VDD 0.78886 %, drop/VSS 0.868 %
   mutants | 96.667 %, 29 of 30 caught (1 others proved equivalent); control 100 %, 20 of 20

Stage times at 8 threads (seconds): synthesis 23, floorplan to grid 37,
global placement 209, placement repair and legalization 52, clock tree 49,
stitch 2, post-tree repair 325, shift repair 102, global route 511, shift
repair on the global routes 109, detailed route 1,600, fill 27, clock ECO
rounds 838 and 813, shift ECO rounds 885 and 764, threshold swaps 166.

The gates at the tree and at global route
-----------------------------------------

The clock stage hung the sixteen gates as in full run 16
(``sram_clock_gates.rst``): thirteen on the parent of their launch leaf and
three on the parent of the nearest leaf. After the tree the fclk skew read
54.9 ps and every SRAM pin lay within 8.4 ps of its latest launch flop at SS.
Global route had no overflow, and fclk setup at SS read -26.7 ps there
against -48.8 ps in full run 15, with 394 hold buffers inserted against 534.
Detailed routing ended with 0 violations.

The clock ECO after routing measured the routed tree and changed nothing::

   [INFO FLW-0111] routed fclk sinks 12987, earliest 311.5 ps, latest 376.7 ps, skew 65.2 ps
   [INFO FLW-0116] 0 gates lifted one level, 0 gate buffers split

So release 1.4's fclk skew is met by the tree that the flow builds. In full
run 15 the same stage lifted seven entry gates and split three buffers to
bring 74.0 ps down. We did not trace which sinks of the tree moved.

SRAM clock pins
---------------

``make sram-toggles`` reads the sign-off's power run. Every pin rises exactly
once for each cycle in which its port's enable is high::

   sram-toggles: window 10663.0 ns, fclk 9589 cycles, lclk 10663 cycles
   pin                                              clock   edges accesses  extra
   g_replay[0].u_replay.u_sram.u_macro.rclk         fclk        0        0     +0
   g_replay[0].u_replay.u_sram.u_macro.wclk         fclk        0        0     +0
   (replay queues 1 to 3 alike)
   u_link.u_rx_op_ram.u_ram.rclk                    fclk      556      556     +0
   u_link.u_rx_op_ram.u_ram.wclk                    lclk      556      556     +0
   u_link.u_rx_rsp_ram.u_ram.rclk                   fclk      571      571     +0
   u_link.u_rx_rsp_ram.u_ram.wclk                   lclk      571      571     +0
   u_link.u_tx_op_ram.u_ram.rclk                    lclk      570      570     +0
   u_link.u_tx_op_ram.u_ram.wclk                    fclk      570      570     +0
   u_link.u_tx_rsp_ram.u_ram.rclk                   lclk      556      556     +0
   u_link.u_tx_rsp_ram.u_ram.wclk                   fclk      556      556     +0
   CHECK sram-toggles 0 1 pass

The replay SRAMs see no access in this workload, because every retry takes
the replay bypass. The workload stops no clock, so the extra edge that a
receive FIFO takes after a reset with ``lclk`` stopped (P5 of the design
review) does not occur in it. On full run 15's power run the same check read
9,589 edges against 0 accesses on every replay pin, and failed. Its planted
fault, the outbound operation FIFO's write clock given the free-running
clock's activity, failed with ``CHECK sram-toggles 9019 1 FAIL`` and named
that pin.

``make sram-clock-report`` on the final database and its SPEF, one session a
corner::

   sram-clock: ss worst slew 31.4 ps at g_replay[1].u_replay.u_sram.u_macro/wclk
   sram-clock: ss worst offset -17.5 ps at u_link.u_tx_op_ram.u_ram/wclk
   sram-clock: tt worst slew 22.5 ps at g_replay[1].u_replay.u_sram.u_macro/wclk
   sram-clock: ff worst offset -15.1 ps at u_link.u_tx_op_ram.u_ram/wclk
   CHECK sram-clock-slew-ss 31.4 227 pass
   CHECK sram-clock-offset-ss 17.5 40 pass
   CHECK sram-clock-slew-tt 22.5 60 pass
   CHECK sram-clock-offset-ff 15.1 40 pass

Its planted fault (one gate's clock pin moved to the tree's root) failed at SS
and FF and named the pin. ``make sram-pins`` read the SRAM inputs and the
gates' clock-gating checks::

   sram-pins: FF hold over 632 input pins: worst 7.9 ps at u_link.u_rx_rsp_ram.u_ram/waddr_in[4], 0 missed
   sram-pins: SS setup over 632 input pins: worst 357.8 ps at u_link.u_tx_rsp_ram.u_ram/ren_in, 0 missed
   sram-gate: SS u_link.u_rx_op_ram.u_read_gate.u_icg                 setup   305.6 hold   291.2
   sram-gate: FF u_link.u_rx_rsp_ram.u_write_gate.u_icg               setup   816.1 hold    95.9

Before and after
----------------

Full run 15's figures are those of release 1.3's ECO database, except power,
drop and area, which its two databases share.

.. list-table::
   :header-rows: 1

   * - figure
     - full run 15 (release 1.3)
     - full run 17 (release 1.4)
   * - power, workload run at TT (mW)
     - 64.95
     - 26.12
   * - of which SRAMs (``macro_power_mw``)
     - 48.83
     - 10.18
   * - of which clock network (``clock_power_mw``)
     - 6.07
     - 5.96
   * - internal, switching, leakage (mW)
     - 50.50, 5.25, 1.20
     - 11.87, 5.06, 1.20
   * - SRAM clock pin edges against accesses
     - 9,589 or 10,662 edges on every pin; 0 to 571 accesses
     - equal on all sixteen pins
   * - func setup at SS (ps)
     - +20.0
     - +20.8
   * - lclk setup at SS (ps)
     - +42.7
     - +82.5
   * - hold at SS, TT, FF, func (ps)
     - +19.4, +10.1, +5.1
     - +22.6, +12.7, +5.3
   * - hold at SS, TT, FF, shift (ps)
     - +8.4, +10.1, +5.1
     - +22.6, +12.7, +5.0
   * - fclk skew / insertion, routed (ps)
     - 67.7 / 319.5, after the clock ECO
     - 62.9 / 310.6, the clock ECO changed nothing
   * - lclk skew / insertion, routed (ps)
     - 12.4 / 127.3
     - 7.0 / 120.9
   * - clock-pin slew at TT (ps)
     - 43.45
     - 47.81
   * - hold buffers
     - 4.21%
     - 3.68%
   * - SLVT
     - 5.22%
     - 5.31%
   * - IR drop VDD / VSS
     - 1.73% / 1.13%
     - 0.79% / 0.87%
   * - cells after synthesis / placed
     - 42,141 / 51,758
     - 42,068 / 51,130
   * - cell area (um2)
     - 8,900.99
     - 8,841.05
   * - mutants, default draw
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The five worst func setup paths at SS moved from the input ports and the
bus multiplexers of agents 14 and 15 to the bus multiplexers of other agents:

::

   full run 15                                                       full run 17
   +20.0 req02_data[3] -> g_ingress[2].u_ingress.push_global         +20.8 g_ingress[11].u_ingress.dequeue -> u_bus.bus_entry[54]
   +21.0 prsp08_valid -> u_combine.captured_valid[8]                 +21.7 g_ingress[11].u_ingress.dequeue -> u_bus.bus_entry[33]
   +21.1 g_ingress[14].u_ingress.dequeue -> u_bus.bus_entry[24]      +23.7 g_ingress[13].u_ingress.dequeue -> config_data[0]
   +21.4 g_ingress[15].u_ingress.dequeue -> u_bus.bus_entry[20]      +24.3 g_ingress[9].u_ingress.dequeue -> u_bus.bus_entry[25]
   +21.5 prsp09_valid -> u_combine.captured_valid[9]                 +26.1 g_ingress[0].u_ingress.dequeue -> u_bus.bus_entry[19]

(full run 15's column is ``ivh`` on release 1.2's database, whose func slack
the ECO did not move by more than 1 fs). The threshold swaps took 24 cells to
a faster flavour to reach the 20 ps aim.

Other own checks
----------------

Every own check passed and each failed on its planted fault: four-state
(48 points on the fault), scan shift through all 16 chains (841 to 842 flops,
chain 5 cut on the fault), hold share 3.68% (8.26% on the fault), SLVT share
5.31% (34.42%), clock report 297.2 / 54.9 ps after the tree and 310.6 /
62.9 ps routed (15,299 ps of skew on the fault), the floorplan check (every
planted fault reported, the ingress bands waived by their pending row) and
the integrator's read of the views (13 failures on the damaged views).
``make reset-recovery`` read the link reset crossing's recovery at +675.9 ps
against 1,000 ps at SS.

What stands
-----------

- The ingress bands: ``runs/ingress_distance.py`` reads agents 3 to 7 and 12
  to 15 9.3 to 61.6 um outside their eighths, and agents 0, 1, 8, 10, 11 and
  15 deeper than 20 um, worse than full run 15 (row ``ingress-bands``).
- Func setup at SS (+20.8 ps) and hold at FF (+5.0 ps in ``shift``, +5.3 ps
  in ``func``) stand at their aims, with nothing to spare.
- The power is an estimate, since the SRAMs have typical views only, and the
  workload accesses no replay SRAM. A workload that fills the replay queues
  will draw more.
- The default mutant draw's survivor holds an SRAM gate's test enable at 1,
  which changes power only, and the three arbiter survivors of ``--seed 5``
  remain (rows of ``signoff/pending``).
