Full run 7
==========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in a build folder of
its own, at commit 2936f91, with two changes against full run 6 (commit
7136f49):

- Clock leaves of at most 16 sinks within 20 um (were 20 within 40 um), for
  the clock slew at TT of full run 6.
- A second round of the shift ECO (``6_2_eco_shift2``) at a 5 ps port hold
  margin, on the first round's routes and its own extraction. In a trial on
  full run 5's filled database, a request input that the first round had left
  20.1 ps over the hold limit at FF fell to 1.3 ps under it after the first
  round's routes, as its extracted load fell from 15.2 to 8.0 fF.

Synthesis, floorplan and placement were copied from full run 6's build folder:
their inputs are the same, and make took them up by their stamps. Every later
stage was built here. Make was started at commit 22d732d; the shift ECO's
exec correction (2936f91) was in place before make reached that stage.

The routed layout is ``full_run_7.png``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - 3,008 clock buffers (full run 6: 2,844); WNS -26.7 ps before repair
   * - clock tree repair
     - 731 hold buffers; setup TNS 0
   * - shift hold after the tree
     - 1,222 hold buffers at 1,263 endpoints
   * - global route and repair
     - 537 hold buffers; setup TNS 0 (full run 6: -34.2 ps)
   * - detailed route
     - 0 violations, 1,610 s
   * - shift ECO, first round
     - worst shift hold -11.7 ps on its extraction; 42 buffers for 49 slew
       misses; 659 hold buffers at 661 endpoints; 759 nets routed again, to
       0 violations at the first try (2,422, 106, 70, 0); 1,159 s
   * - shift ECO, second round
     - worst shift hold +4.1 ps on its extraction; 5 buffers for 13 slew
       misses; 2 hold buffers; 25 nets routed again (331, 12, 5, 0); 1,037 s
   * - threshold swaps
     - 36 cells faster; fclk setup +0.5 ps at SS on its extraction

After the tree and its repair (placement estimate, SS), fclk skew was 51.9 ps
and insertion 271.1 ps, against 69.7 and 292.3 ps in full run 6.

Sign-off
--------

``SIGNOFF FAIL ivh (not signed off): 24 passed; failed: slack; open: ir,
clocks, electrical``. Timing was met at every corner in both modes; the slack
check failed only on the pending row for shift hold, as in full run 6. Worst paths::

   func  SS setup     +0.5 ps  req08_data[3] -> g_ingress[8].u_ingress.push_global
   func  SS hold     +21.8 ps  g_ingress[3].u_ingress.read_pointer[0] -> g_ingress[2].u_ingress.entry[264]
   func  TT hold     +14.6 ps  g_ingress[2].u_ingress.entry[237] -> entry[157]
   func  FF hold      +5.6 ps  g_ingress[10].u_ingress.port_data[1] -> entry[161]
   shift SS hold     +21.8 ps  (as func)
   shift FF hold      +5.6 ps  (as func)

The open items::

   OPEN  electrical   11 of 13 items passed
     fail slew/func/SS: 8 pins over; worst u_fclk_mux.u_mux/A2 0.356 ns (at most 0.32), u_fclk_mux.u_select/Y 0.3517 ns (at most 0.32)
   OPEN  clocks       11 of 13 items passed
     fail slew/func/TT: 70.408 ps (at most 60), g_ingress[11].u_ingress.entry[49]$_DFF_P_/CLK; 4 of 13468 pins over
   OPEN  ir           1 of 2 items passed
     fail drop/VDD: 3.0821 % (at most 3), 21.6 mV at u_link.u_tx_rsp_ram.u_ram (145.022, 48.528)

- Slew: the test_mode net of full run 6, and the net from the fclk mux's
  select inverter at the west edge to the mux itself, 76 um east. Both are
  held constant by case analysis in the shift ECO, whose design repair
  therefore leaves them alone.
- The smaller clusters did not reach the clock slew at TT. The slow leaves
  hang under the ingress entry clock gates, whose trees of 80 sinks the tree
  builder draws as H-trees of three levels down to about ten sinks, not by
  clusters. Sign-off read 70.4 ps at ``g_ingress[11].u_ingress.entry[49]``
  (71.1 ps on the flow's own extraction before the ECO), on 4 pins against 6
  in full run 6.
- IR: as in full run 6 (VSS 1.86%).

Own checks
----------

Run by the sign-off target on the final database; every planted-fault run
failed as it should::

   CHECK fourstate 0 0 pass
   CHECK scan_shift 16/16 lengths 841 to 842, 13459 of 13459 scan flops chained pass
   CHECK hold-share 3.69% 8% pass
   CHECK slvt-share 4.85% 28% pass
   CHECK clock-insertion-fclk 299.2 350 pass     (routed; 271.1 after the tree)
   CHECK clock-skew-fclk 65.6 80 pass            (routed; 51.9 after the tree)
   CHECK clock-insertion-lclk 140.3 350 pass     (routed; 144.5 after the tree)
   CHECK clock-skew-lclk 25.7 80 pass            (routed; 26.1 after the tree)
   check_floorplan: all checks passed

The hold buffers by source: 195.5 um2 behind ports (2.23%), 22.6 um2 at SRAM
inputs, 77.3 um2 at scan inputs and 28.4 um2 elsewhere, of 8,762.4 um2 of
standard cells (50,656 cells). The smaller clusters' lower skew after the tree
did not survive routing: routed fclk skew was 65.6 ps against 68.3 ps in full
run 6.
