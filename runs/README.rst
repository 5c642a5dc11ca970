Runs
====

Every run of the flow that decided something is listed here, with its record.
Timing is at SS (0.63 V, 100 C) with the 5% derates and the SDC's
uncertainties. Before the clock tree, clocks are ideal and parasitics are
estimated from placement. Figures that rest on the SRAMs' typical-only view
are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - fclk WNS / TNS (ps)
     - lclk WNS / TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial synthesis, depths 2 to 6
     - synthesis
     -
     -
     -
     -
     -
     - 4,639 to 7,134
     - ``synth_depth.rst``
   * - first floorplan, 16 um replay channels
     - floorplan, stopped
     -
     -
     -
     -
     -
     -
     - ``place_first.rst``
   * - placement 1
     - detailed placement
     - -4.5 / -20.1
     - +104.5 / 0
     - not run
     - not run
     - not run
     - not recorded
     - ``place_first.rst``
   * - placement 2
     - detailed placement
     - +0.3 / 0
     - +106.4 / 0
     - not run
     - not run
     - not run
     - 7,048
     - ``place_first.rst``
   * - placement at depth 5
     - detailed placement
     - -8.7 / -81.8
     - +135.8 / 0
     - not run
     - not run
     - not run
     - 7,671
     - ``synth_depth.rst``
   * - placement at depth 5 with the replay boost
     - detailed placement
     - -4.0 / -5.8
     - +104.6 / 0
     - not run
     - not run
     - not run
     - 7,731
     - ``place_depth5.rst``
   * - placement at depth 5 after the link generation fix
     - detailed placement
     - -2.3 / -4.2
     - +105.4 / 0
     - not run
     - not run
     - not run
     - 7,727
     - ``place_depth5.rst``
   * - trial clock trees, previous link unit
     - global route
     - -0.5 / 0 after repair
     - +25.5 / 0
     - met on the estimate
     - 0
     - not run
     - not recorded
     - ``clock_tree_first.rst``
   * - full run 1, frozen RTL
     - routed, filled, GDS, sign-off
     - -7.8 / -7.8 (extracted, sign-off)
     - met
     - -1.4 ps func FF, -14.5 ps shift
     - 0
     - 0 router violations; DRC clean on the drawn windows
     - 8,503.5
     - ``full_run_1.rst``
   * - full run 2, bump column, shift hold after global route
     - routed, filled; threshold-swap ECO crashed
     - -78.8 / not read (extracted, ECO stage)
     - not read
     - not judged
     - 0
     - 0 router violations
     - not recorded
     - ``full_run_2.rst``
   * - full run 3, one ``make signoff``
     - routed, filled, GDS, sign-off
     - +2.0 / 0 (extracted, sign-off)
     - met
     - func met; -22.0 ps shift SS
     - 0
     - 0 router violations; routing, DRC and LVS pass
     - 8,711.9
     - ``full_run_3.rst``
   * - full run 4, func ECO after full run 3
     - routed, filled, GDS, sign-off
     - met (sign-off)
     - met
     - func met; -110.4 ps shift SS
     - 0
     - 0 router violations; routing, DRC and LVS pass
     - not recorded
     - ``full_run_4.rst``
   * - full run 5, shift ECO and locked budgets after full run 3
     - ECO, GDS, sign-off
     - +0.1 / 0 (extracted, sign-off)
     - met
     - func met; shift met at SS, -8.5 ps at FF
     - 0
     - 0 router violations; routing, DRC and LVS pass
     - 8,841.6
     - ``full_run_5.rst``
   * - full run 6, one ``make signoff`` from an empty build folder
     - routed, ECO, GDS, sign-off
     - +0.9 / 0 (extracted, sign-off)
     - +8.2 / 0
     - met in both modes at SS, TT and FF
     - 0
     - 0 router violations; routing, DRC and LVS pass
     - 8,740.9
     - ``full_run_6.rst``
   * - full run 7, smaller clock clusters, second shift ECO round
     - routed, ECO, GDS, sign-off
     - +0.5 / 0 (extracted, sign-off)
     - +32.8 / 0
     - met in both modes at SS, TT and FF
     - 0
     - 0 router violations; routing, DRC and LVS pass
     - 8,762.4
     - ``full_run_7.rst``
   * - full run 8, test_mode in the ECO's slew repair
     - ECO, GDS, sign-off
     - +0.2 / 0 (extracted, sign-off)
     - +32.9 / 0
     - met in both modes at SS, TT and FF
     - 0
     - 0 router violations; routing, DRC and LVS pass
     - 8,762.7
     - ``full_run_8.rst``
   * - closure trials: SRAM grid, gated leaves, held edge cells
     - placement, global route (on full run 8's synthesis)
     - -7.5 / -19.1 (placement, ideal clocks); +0.36 at global route with a
       setup margin of 0
     - +38.9 / 0 (global route)
     - +24.3 (global route, SS)
     - 0
     - not run
     - not recorded
     - ``closure_trials.rst``
   * - full run 9, one ``make signoff`` from a clean clone (commit 7b43eee)
     - routed, ECO, GDS, sign-off, own checks
     - +1.2 / 0 (extracted, sign-off)
     - +61.3 / 0
     - met in both modes at SS, TT and FF, worst +5.1 ps at FF
     - 0
     - 0 router violations; routing, DRC and LVS pass
     - 8,851.7
     - ``full_run_9.rst``
   * - full run 10, request port registers left to placement (commit 49ff8b5)
     - routed, ECO, GDS, sign-off, own checks
     - +2.2 / 0 (extracted, sign-off)
     - +52.9 / 0
     - met in both modes at SS, TT and FF, worst +5.1 ps at FF
     - 0
     - 0 router violations; routing, DRC and LVS pass
     - 8,846.7
     - ``full_run_10.rst``
   * - shift ECO route on full run 10's fill (commit 574cbca)
     - both shift ECO rounds, each routed on its first try
     - not run
     - not run
     - shift +5.1 ps at FF (flow extraction)
     -
     - 0 router violations
     - not recorded
     - ``shift_eco_route.rst``
   * - trial on commit 9a7e947, flow to the final report
     - routed, ECO, threshold swaps
     - -5.8 / -5.8 (flow's three-corner report); +8.3 read at SS alone
     -
     - met in the flow's report at SS, TT and FF
     - 0
     - 0 router violations
     - not recorded
     - ``full_run_11.rst``
   * - full run 11, one ``make signoff`` from a clean clone (commit a8cbac3)
     - routed, ECO, GDS, sign-off, own checks
     - +7.1 / 0 (extracted, sign-off)
     - +56.9 / 0
     - met in both modes at SS, TT and FF, worst +5.1 ps at FF
     - 0
     - 0 router violations; routing, DRC (42 of 208 windows) and LVS pass
     - 8,829.9
     - ``full_run_11.rst``
   * - full run 12 (release 1.1), one ``make signoff`` from a clean clone (commit df5eb39)
     - routed, ECO, GDS, sign-off, own checks, ``--release``
     - +7.1 / 0 (extracted, sign-off)
     - +56.9 / 0
     - met in both modes at SS, TT and FF, worst +5.1 ps at FF
     - 0
     - 0 router violations; routing, DRC (42 of 208 windows) and LVS pass
     - 8,829.9
     - ``full_run_12.rst``, ``release_1.1.rst``
   * - placement trials A to Q of release 1.2 (commit bad166a's netlist), regions and seeds for the link, centre and ingress units
     - global placement; G, M, N and Q to global route
     - -85.7 to -246.4 at global placement; at global route after repair -536.6 (G), -195.9 (M), +16.2 (N), +12.4 (Q)
     - N +18.8, Q +17.5 at global route
     - N and Q met at global route; M -1.1 ps at FF
     - 0 (G, M, N, Q)
     -
     -
     - ``placement_trials.rst``
   * - full run 13 (release 1.2 attempt), one ``make signoff`` from a clean clone (commits bad166a and 184432e)
     - routed, ECO, GDS, sign-off, own checks, ``--release``
     - +11.3 / 0 (extracted, sign-off)
     - +42.7 / 0
     - met in both modes at SS, TT and FF, worst +5.3 ps at FF
     - 0
     - routing, DRC (sample) and LVS pass; fclk skew 97.4 ps routed, over 80
     - 8,896.5
     - ``full_run_13.rst``, ``release_1.2_attempt.rst``
   * - clock skew trials R, R2, S and T on full run 13's databases (tree changes, routed clock ECO)
     - R, R2, S to global route; T routed, ECO, threshold swaps
     - T: +20.1 / 0 after the threshold swaps (flow's extraction)
     -
     - T: +5.1 ps at FF (flow's extraction)
     - 0
     - T: fclk skew 67.7 ps routed (97.2 before)
     -
     - ``clock_skew_trials.rst``
   * - full run 14 (release 1.2), one ``make signoff`` from a clean clone (commit 29477d2)
     - routed, clock ECO, shift ECO, threshold swaps, GDS, sign-off, own checks, ``--release``
     - +20.0 / 0 (extracted, sign-off)
     - +42.7 / 0
     - met in both modes at SS, TT and FF, worst +5.1 ps at FF
     - 0
     - routing, DRC (42 of 208 windows) and LVS pass; fclk skew 67.7 ps routed
     - 8,900.9
     - ``full_run_14.rst``, ``release_1.2.rst``
   * - release 1.3 ECO on full run 14's database (commit b82b2e4, working checkout), link reset clears and bypass, one gate added
     - ECO stage, views, sign-off of ``ivh_eco1``, own checks
     - +20.0 / 0 (extracted, sign-off)
     - +42.7 / 0
     - met in both modes at SS, TT and FF, worst +5.1 ps at FF
     - 0
     - 0 router violations; routing, DRC (42 of 208 windows) and LVS pass; cells added 1, moved 0, nets rerouted 5
     - 8,901.0
     - ``eco_link_reset.rst``, ``stopped_clock_runs.rst``
   * - full run 15 (release 1.3), one ``make signoff`` from a clean clone (commit b82b2e4): release 1.2's database rebuilt, then the ECO
     - routed, clock ECO, shift ECO, threshold swaps, link reset ECO, GDS, sign-off of ``ivh`` and ``ivh_eco1``, own checks, ``--release``
     - +20.0 / 0 on both databases (extracted, sign-off)
     - +42.7 / 0
     - met in both modes at SS, TT and FF on both, worst +5.1 ps at FF
     - 0
     - routing, DRC (42 of 208 windows) and LVS pass on both; fclk skew 67.7 ps routed
     - 8,900.9 (``ivh``), 8,901.0 (``ivh_eco1``)
     - ``full_run_15.rst``, ``release_1.3.rst``
   * - full run 16, first run with the SRAM clock gates, clean clone of commit f6551b5 (fast-forwarded to 0aeb9c5 before sign-off)
     - routed, clock ECO (no change), shift ECO, threshold swaps, GDS, sign-off, own checks
     - +20.8 / 0 (extracted, sign-off); -26.7 at global route
     - +82.5 / 0
     - met in both modes at SS, TT and FF, worst +5.0 ps at FF
     - 0
     - routing, DRC and LVS pass; fclk skew 54.9 ps after the tree
     - 8,841.1
     - ``sram_clock_gates.rst``, ``full_run_16.rst``
   * - full run 17 (release 1.4), one ``make signoff`` from a clean clone (commit 0aeb9c5)
     - routed, clock ECO (no change), shift ECO, threshold swaps, GDS, sign-off, own checks, ``--release``
     - +20.8 / 0 (extracted, sign-off)
     - +82.5 / 0
     - met in both modes at SS, TT and FF, worst +5.0 ps at FF
     - 0
     - routing, DRC (sampled windows) and LVS pass; fclk skew 62.9 ps routed; power 26.12 mW
     - 8,841.1
     - ``full_run_17.rst``, ``release_1.4.rst``
   * - full run 17's final database timed at 1.000 ns (the 1,000 MHz grade's SDC)
     - timing read only
     - -90.2 / 849 endpoints failing (extracted, own read)
     -
     -
     -
     - stage B -90.2, grant loop -84.4, link -68.6, request inputs -8.7 ps
     - 8,841.1
     - ``grade_trial.rst``
   * - grade trial 1: release 1.4's flow against the 1,000 MHz SDC, from full run 17's grid
     - routed, clock ECO (no change), shift ECO, threshold swaps
     - -9.9 / 25 under 20 ps, all at port inputs (extracted, own read); +15.5 after repair at global route
     -
     - 1,321 shift hold buffers after the tree
     - 0
     - routing clean; fclk skew 66.2 ps routed; SLVT 5.68%, hold buffers 3.77%
     - 8,899
     - ``grade_trial.rst``
   * - grade trial 2: as trial 1 with SLVT in placement repair
     - global route
     - +0.1 at placement, -40.1 before and +15.3 after repair at global route
     -
     - 1,452 shift hold buffers after the tree
     - 0
     -
     -
     - ``grade_trial.rst``
   * - full run 18 (release 1.5), one ``make signoff`` from a clean clone (commit f74edaf), judged at both grades
     - routed, clock ECO (3 gates lifted), shift ECO, threshold swaps, GDS, sign-off of ``ivh`` and ``ivh_1000``, own checks, ``--release`` of both
     - +20.1 / 0 at 1.000 ns, +61.2 / 0 at 1.111 ns (extracted, sign-off); +15.3 after repair at global route
     - met
     - met in both modes at SS, TT and FF, worst +4.9 ps at FF
     - 0
     - routing, DRC (sampled windows) and LVS pass; fclk skew 67.4 ps routed; power 28.66 mW at the grade
     - 8,865.0
     - ``full_run_18.rst``, ``release_1.5.rst``
   * - full run 19, as full run 18 with the shift ECO's func-critical list read at the grade (commit 4704279, reverted)
     - routed, clock ECO, shift ECO, threshold swaps, GDS, sign-off of ``ivh`` and ``ivh_1000``, own checks
     - +20.8 / 0 at 1.000 ns, +67.8 / 0 at 1.111 ns (extracted, sign-off)
     - met
     - met in both modes at SS, TT and FF, worst +2.0 ps at FF in ``shift``; not kept
     - 0
     - routing, DRC (sampled windows) and LVS pass
     - 8,863.6
     - ``full_run_19.rst``
   * - full run 20 (release 1.6, first step), one ``make signoff`` from a clean clone (commit 037bc6f): 60 ps shift minimum on the agent inputs, shift ECO against each input's own minimum
     - routed, clock ECO, shift ECO, threshold swaps, GDS, sign-off of ``ivh`` and ``ivh_1000``, own checks
     - +20.4 / 0 at 1.000 ns, +83.9 / 0 at 1.111 ns (extracted, sign-off); +14.6 after repair at global route
     - met
     - met in both modes at SS, TT and FF, worst +5.8 ps at FF in both; ``hold-share-fails`` failed to plant (fixed in 19b6602)
     - 0
     - routing, DRC (sampled windows) and LVS pass; hold buffers 2.13% (agent inputs 0.38 points); SLVT 5.97%; power 28.63 mW at the grade
     - 8,698.0
     - ``full_run_20.rst``
   * - recovery trial A: full run 20's flow with ``repair_timing -recover_power`` on 5% of the paths at the end of placement repair
     - global route
     - +14.7 after repair at global route (full run 20: +14.6)
     -
     - 1,474 hold buffers (1.74%) after the shift stage on global routes
     - 0
     - 1,390 cells to slower flavours at placement
     - 8,659.8
     - ``recovery_trials.rst``
   * - threshold ECO with the back-swap (40 ps floor, 25 ps aim) on full run 20's shift ECO output
     - threshold swaps, ``--only slack`` of ``ivh_1000``
     - +25.2 at 1.000 ns (extracted, sign-off)
     -
     - +5.8 at FF in both modes
     -
     - 4,807 cells to slower flavours
     - 8,698.0
     - ``recovery_trials.rst``
   * - full run 21, as full run 20 with the recovery steps and the grade's func-critical list (commit e7600d8, branch ``r16-recovery``)
     - stopped in the first clock ECO round (DRT-1231, no access point on a flop's data pin)
     - +14.7 after repair at global route
     -
     - 1,474 hold buffers (1.74%) after the shift stage on global routes
     - 0 after detailed route
     - clock ECO lifted 4 gates; nothing after it ran
     - 8,659.8 at global route
     - ``full_run_21.rst``
   * - full run 22, the design-fault mends (link reset through two fclk flops, three-stage synchronizers into fclk, ageing at or past a lowered step, outbound floor) in one new layout from clean clones (commit d7ee4bb to the clock ECO, commit 10e41ae after it: sinks above the leaves moved to a leaf, wire ends on every pass's window edges cleared before the ECO routes; commit c6091b5: clock slew stage; commit 6283b36: threshold swaps aim at 27 ps)
     - routed, clock ECO, sinks stage, shift ECO, threshold swaps, clock slew stage, GDS, sign-off of ``ivh`` and ``ivh_1000`` three times, own checks
     - +28.5 / 0 at 1.000 ns, +49.5 / 0 at 1.111 ns (worst path in lclk) (extracted, sign-off); +7.6 after repair at global route
     - met
     - met in both modes at SS, TT and FF, worst +5.0 ps at FF in both
     - 0
     - sign-off OPEN at both grades (27 passed, only the replay goal open) after the clock slew stage mended one clock pin's slew at TT (66.4 ps, limit 60, at the first sign-off; 35.4 ps after); routing, DRC (sampled windows) and LVS pass; fclk skew 77.7 ps, insertion 342.5 ps; hold buffers 2.68% (agent inputs 0.64 points); power 28.85 mW at the grade; the first shift ECO round stopped once on DRT-1231 before the fix
     - 8,786.8
     - ``full_run_22.rst``
