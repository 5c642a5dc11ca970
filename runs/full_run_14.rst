Full run 14
===========

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 29477d2
with an empty build folder, at 8 threads, with no stage copied from another
run (22:56 to 01:17, 141 minutes). The clone then took commit 768839b by
fast-forward (the design review's text only) before the ``--release`` run
(``release_1.2.rst``).

``SIGNOFF PASS ivh: 28 passed`` in both modes, and every own check passed on
the final database, each failing on its planted fault. The routed fclk skew
is 67.7 ps (requirement: within 80 ps per domain) and func setup at SS
+20.0 ps (the release's aim: at least +20). The layout is
``full_run_14.png`` and the placed design coloured by unit
``full_run_14_units.png``, both drawn by ``make final-image``.

Changes against full run 13:

- A clock ECO in two rounds after routing (``flow/eco_clock.tcl``, stages
  ``6_1_eco_clock`` and ``6_1_eco_clock2``), chosen in
  ``clock_skew_trials.rst``.
- The threshold swaps take func setup at SS up to +20 ps
  (``VT_SETUP_AIM``), where full run 13 swapped only misses.

The stages up to ``6_1_fill.odb`` are the same as full run 13's: the
databases of both runs have equal checksums from ``3_3_dplace`` to
``6_1_fill``. Placement and the ingress distances are therefore those of
full run 13 (``full_run_13.rst``); ``runs/ingress_distance.py`` printed the
same table on both final databases.

Sign-off lines
--------------

::

   SIGNOFF PASS ivh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clocks | 43.449 ps (at most 60), u_arbiter.ingress_head_config[8]$_DFFE_PP_/CLK; 0 of 13492 pins over
   ir | 1.7293 % (at most 3), 12.1 mV at u_link.u_rx_rsp_ram.u_ram (118.662, 48.528)
   ir | 1.1324 % (at most 3), 7.93 mV at place8064 (87.588, 57.78)
   power | 64.95 mW on the run test=workload, mode func, corner TT
   mutants | 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   mutants | 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   coverage | 99.492 % (at least 90), 784 of 788 covered
   coverage | 98.182 % (at least 90), 324 of 330 covered
   figures: setup_slack_ns=0.020047 hold_slack_ns=0.005089 synth_cells=42036 cell_area_um2=8900.9 power_mw=64.951

and from the own checks::

   CHECK clock-skew-fclk 74.0 80 pass          (after the tree, placement parasitics)
   CHECK clock-insertion-fclk 305.2 350 pass
   clock-report: fclk latest 411.6 ps at g_ingress[7].u_ingress.entry[109]$_DFF_P_/CLK
   clock-report: fclk earliest 343.9 ps at u_arbiter.replay_fresh[0]$_SDFF_PN0_/CLK
   CHECK clock-insertion-fclk 319.5 350 pass   (routed, sign-off SPEF)
   CHECK clock-skew-fclk 67.7 80 pass
   CHECK clock-skew-lclk 12.5 80 pass
   CHECK hold-share 4.21% 8% pass
   CHECK slvt-share 5.22% 28% pass
   PASS release_register: 24 release registers, one for each gated output, each within 10 um of its pin, farthest 6.0 um
   PASS edge_register: 368 snoop registers within 10 um of their pins, farthest 6.4 um
   WAIVED ingress_band: listed miss, row 'ingress-bands' of signoff/pending

Clock ECO
---------

The stage logs (``logs/6_1_eco_clock.log`` and ``logs/6_1_eco_clock2.log``
in the build folder) repeat trial T of ``clock_skew_trials.rst`` line for
line::

   [INFO FLW-0111] routed fclk sinks 12987, earliest 345.3 ps, latest 442.5 ps, skew 97.2 ps
   g_ingress[7] entry gate 0: sinks 394.9 to 442.5 ps, one level up gains 32.2 ps; hold from 93.8: lifted
   g_ingress[7] entry gate 2: sinks 393.8 to 440.4 ps, one level up gains 30.5 ps; hold from 89.8: lifted
   g_ingress[15] entry gate 0: sinks 387.2 to 432.6 ps, one level up gains 31.0 ps; hold from 112.1: lifted
   g_ingress[7] entry gate 1: sinks 389.7 to 425.0 ps, one level up gains 25.7 ps; hold from 93.3: lifted
   g_ingress[7] entry gate 3: sinks 398.9 to 424.1 ps, one level up gains 28.4 ps; hold from 94.8: lifted
   g_ingress[15] entry gate 2: sinks 362.2 to 423.2 ps, buffer split, 7 of 14 loads to the copy: split
   [INFO FLW-0111] routed fclk sinks 12987, earliest 345.3 ps, latest 418.8 ps, skew 73.5 ps   (round 2)
   g_ingress[7] entry gate 0: sinks 371.2 to 418.8 ps, buffer split, 6 of 13 loads to the copy: split
   g_ingress[6] entry gate 2: sinks 398.3 to 418.0 ps, one level up gains 32.4 ps: lifted
   g_ingress[6] entry gate 1: sinks 394.1 to 417.8 ps, one level up gains 31.4 ps: lifted
   g_ingress[7] entry gate 2: sinks 370.4 to 417.1 ps, buffer split, 6 of 13 loads to the copy: split

(the stage reads all three corners and measured the earliest sink at
345.3 ps; the clock report, at SS alone, read 343.7 ps on full run 13). Each
round took 11 minutes, most of it in the detailed route of 7 and 8 nets.
Lifting agent 7's entry gate 1 left the delay buffer above it,
``delaybuf_2_fclk``, driving nothing, and the stage removed it.

Worst fclk paths at SS
----------------------

From the sign-off's ``timing/func/SS/setup.rpt``:

.. list-table::
   :header-rows: 1

   * - full run 11
     - full run 13
     - full run 14
   * - +7.1 ``u_fclk_reset.stage2_n`` -> ``req14_ready``
     - +11.3 ``g_ingress[14].u_ingress.dequeue`` -> ``u_bus.bus_entry[23]``
     - +20.0 ``req02_data[3]`` -> ``g_ingress[2].u_ingress.push_global``
   * - +11.3 ``u_fclk_reset.stage2_n`` -> ``crsp_sw_valid``
     - +13.9 ``g_ingress[14].u_ingress.dequeue`` -> ``u_bus.bus_entry[29]``
     - +21.0 ``prsp08_valid`` -> ``u_combine.captured_valid[8]``
   * - +15.7 ``u_fclk_reset.stage2_n`` -> ``req03_ready``
     - +16.9 ``g_ingress[11].u_ingress.read_pointer[1]`` -> ``u_bus.bus_entry[11]``
     - +21.1 ``g_ingress[14].u_ingress.dequeue`` -> ``u_bus.bus_entry[24]``
   * - +17.6 ``u_fclk_reset.stage2_n`` -> ``snp_sw_valid``
     - +17.6 ``u_arbiter.table_one`` -> ``u_arbiter.g_ingress[15].behind_count[3]``
     - +21.4 ``g_ingress[15].u_ingress.dequeue`` -> ``u_bus.bus_entry[20]``
   * - +19.0 ``u_fclk_reset.stage2_n`` -> ``snp_nw_valid``
     - +19.7 ``u_combine.result_retry`` -> ``g_replay[2].u_replay.stored[7]``
     - +21.5 ``prsp09_valid`` -> ``u_combine.captured_valid[9]``

The threshold swaps took 11 cells to a faster flavour and stopped at +20.09 ps
on the flow's own extraction; the sign-off read +20.05 ps
(``setup_slack_ns=0.020047``). The worst paths are now input ports and agent
14's and 15's bus multiplexers, with 1 to 1.5 ps between them, so any further
gain would need the ingress placement that the regions were to bring.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - full run 11 (release 1.1)
     - full run 13
     - full run 14
   * - fclk setup at SS (extracted, sign-off)
     - +7.1 ps
     - +11.3 ps
     - **+20.0 ps**
   * - lclk setup at SS
     - +56.9 ps
     - +42.7 ps
     - +42.7 ps
   * - hold func SS / TT / FF
     - +21.6 / +13.1 / +6.0 ps
     - +26.6 / +14.3 / +5.3 ps
     - +19.4 / +10.1 / +5.1 ps
   * - hold shift SS / TT / FF
     - +21.6 / +13.1 / +5.1 ps
     - +8.9 / +14.3 / +5.3 ps
     - +8.5 / +10.1 / +5.1 ps
   * - fclk skew and insertion after the tree
     - 53.5 and 299.1 ps
     - 74.0 and 305.2 ps
     - 74.0 and 305.2 ps
   * - fclk skew and insertion routed
     - 74.4 and 325.5 ps
     - 97.4 and 349.2 ps
     - **67.7** and 319.5 ps
   * - lclk skew and insertion routed
     - 15.5 and 129.0 ps
     - 12.5 and 127.2 ps
     - 12.5 and 127.2 ps
   * - clock-pin slew at TT
     - 41.4 ps
     - 43.4 ps
     - 43.4 ps
   * - hold buffers
     - 3.73%
     - 4.17% (370.7 um2)
     - 4.21% (374.6 um2: ports 2.57, SRAM 0.25, scan 1.06, other 0.33)
   * - SLVT share
     - 5.24%
     - 5.22%
     - 5.22%
   * - VDD and VSS drop (estimates)
     - 1.73% and 1.08%
     - 1.73% and 1.13%
     - 1.73% and 1.13%
   * - power (TT, workload)
     - 64.9 mW
     - 65.0 mW
     - 65.0 mW
   * - cells and area as routed
     - 51,144, 8,829.9 um2
     - 51,717, 8,896.5 um2
     - 51,757, 8,900.9 um2
   * - cells after synthesis (sign-off count)
     - 41,991
     - 42,036
     - 42,036
   * - mutants, default draw
     - 29 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20 (the same three survivors)
   * - line and branch coverage
     - 99.5% and 98.5%
     - not quoted
     - 99.5% and 98.2%

Hold at FF is +5.089 ps in both modes, the same figure as release 1.1's
(``hold_slack_ns=0.005089``). In both it is agent 14's port register
``port_data[47]`` into its entry register ``entry[47]``;
the lifted gates' entry registers launch 25 to 32 ps earlier, and the shift
ECO repaired the chain hops that this shortened (the worst ``func`` hold at SS
and TT, +19.4 and +10.1 ps, is such a hop, from agent 7's entry 202 to agent
3's entry 138).

Clock arrivals for the integration note, by ``runs/clock_arrival.tcl`` on
the final database and the hand-off SPEF, one session per corner::

   clock-arrival: fclk SS registers 12975 mean 264.8 min 239.8 max 304.3
   clock-arrival: fclk SS SRAM_clock_pins 12 mean 273.6 min 251.7 max 288.7
   clock-arrival: lclk SS registers 517 mean 113.4 min 109.2 max 118.9
   clock-arrival: lclk SS SRAM_clock_pins 4 mean 119.7 min 118.1 max 121.1
   clock-arrival: fclk FF registers 12975 mean 166.6 min 148.8 max 207.8
   clock-arrival: fclk FF SRAM_clock_pins 12 mean 175.2 min 156.5 max 189.0
   clock-arrival: lclk FF registers 517 mean 71.1 min 67.6 max 76.5
   clock-arrival: lclk FF SRAM_clock_pins 4 mean 75.1 min 74.2 max 76.8

What stands
-----------

- The ingress bands: agents 4 to 7 and 12 to 15 lie 18 to 52 um outside
  their eighths (row ``ingress-bands``). The skew is met by moving clocks,
  not by moving the ingress logic.
- The clock ECO changes the tree after the last placement, so the tree that
  the flow builds and repairs is not the tree that is signed off; the own
  clock report reads both (74.0 ps after the tree, 67.7 ps routed).
- Setup at SS is exactly at the aim (+20.05 ps) and hold at FF at release
  1.1's +5.09 ps, with no margin beyond either.
- Mutant survivors as in full run 13 (``signoff/pending``).
