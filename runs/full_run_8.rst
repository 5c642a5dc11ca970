Full run 8
==========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in a build folder of
its own, at commit 56c0ed1, whose flow is that of the merge commit 622830a on
main. Its one change against full run 7: the shift ECO's design repair frees
test_mode from case analysis, so that it reaches the test_mode net and the
fclk mux's select net, which full runs 6 and 7 left over the slew limit.

Synthesis through fill were copied from full run 7's build folder; their
inputs are the same, and make took them up by their stamps. The ECO stages,
the hand-off views, the sign-off and the own checks ran here. The stages up to
fill are those of full run 7 (and through placement, of full run 6).

The routed layout is ``full_run_8.png``.

ECO
---

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - shift ECO, first round
     - worst shift hold -11.7 ps on its extraction; 45 buffers for 51 slew
       misses (full run 7: 42 for 49); 659 hold buffers at 661 endpoints;
       762 nets routed again, to 0 violations at the first try (2,498, 110,
       73, 1, 0); 1,104 s
   * - shift ECO, second round
     - worst shift hold +4.5 ps on its extraction; 5 buffers for 13 slew
       misses; 2 hold buffers; 25 nets routed again (322, 13, 4, 0); 972 s
   * - threshold swaps
     - 32 cells faster; fclk setup +0.05 ps at SS on its extraction

Sign-off
--------

Timing and the electrical limits were met in both modes at every corner; the
slack and electrical checks failed only because their pending rows were no
longer needed. Worst paths, from the sign-off reports::

   func  SS setup     +0.2 ps  req12_data[0] -> g_ingress[12].u_ingress.push_global
   func  SS hold     +23.3 ps  g_ingress[3].u_ingress.read_pointer[0] -> g_ingress[2].u_ingress.entry[264]
   func  TT setup   +105.6 ps  u_fclk_reset.stage2_n -> snp_sw_valid
   func  TT hold     +14.6 ps  g_ingress[2].u_ingress.entry[237] -> entry[157]
   func  FF setup   +157.3 ps  u_fclk_reset.stage2_n -> snp_sw_valid
   func  FF hold      +5.6 ps  g_ingress[10].u_ingress.port_data[1] -> entry[161]
   shift SS setup  +4644.6 ps  scan_lockup_15 -> u_link.tx_rsp_freed_gray[3]
   shift SS hold     +23.3 ps  (as func)
   shift TT hold     +14.6 ps  (as func)
   shift FF hold      +5.6 ps  (as func)

lclk setup at SS was +32.9 ps. With those two rows taken out of
``signoff/pending``, ``signoff run --only slack,electrical`` on this run's
database passed both: ``PASS slack 39 of 39 items passed`` and ``PASS
electrical 13 of 13 items passed``.

``SIGNOFF FAIL ivh (not signed off): 24 passed; failed: slack, electrical;
open: ir, clocks``. The open items::

   OPEN  clocks       11 of 13 items passed
     fail slew/func/TT: 70.41 ps (at most 60), g_ingress[11].u_ingress.entry[49]$_DFF_P_/CLK; 4 of 13468 pins over
     fail slew/shift/TT: 70.41 ps (at most 60), g_ingress[11].u_ingress.entry[49]$_DFF_P_/CLK; 4 of 13468 pins over
   OPEN  ir           1 of 2 items passed
     fail drop/VDD: 3.0821 % (at most 3), 21.6 mV at u_link.u_tx_rsp_ram.u_ram (145.022, 48.528)

Both are as in full run 7 (causes there and in full run 6). VSS dropped 1.86%.
DRC ran on 42 of the die's 208 windows. Sign-off's power figure was 64.7 mW.

Own checks
----------

Run by the sign-off target on the final database; every planted-fault run
failed as it should::

   CHECK fourstate 0 0 pass
   CHECK scan_shift 16/16 lengths 841 to 842, 13459 of 13459 scan flops chained pass
   CHECK hold-share 3.69% 8% pass
   CHECK slvt-share 4.84% 28% pass
   CHECK clock-insertion-fclk 295.5 350 pass     (routed; 271.1 after the tree)
   CHECK clock-skew-fclk 65.6 80 pass            (routed; 51.9 after the tree)
   CHECK clock-insertion-lclk 138.9 350 pass     (routed; 144.5 after the tree)
   CHECK clock-skew-lclk 25.7 80 pass            (routed; 26.1 after the tree)
   check_floorplan: all checks passed

The hold buffers by source: 195.5 um2 behind ports (2.23%), 22.6 um2 at SRAM
inputs (0.26%), 77.3 um2 at scan inputs (0.88%) and 28.4 um2 elsewhere
(0.32%), of 8,762.7 um2 of standard cells (50,659 cells without macros, taps
and fill).

Left open
---------

- The clock slew at TT needs the entry gates' trees cut into smaller leaves,
  or buffers on their long leaf wires; the cluster settings do not reach them.
- The VDD drop needs a denser or wider M5 over the link SRAMs' supply bars,
  which changes the power grid and so every stage after it.
- Request input buffers stand far from their ports (full run 3's placement:
  251 of 1,296 more than 30 um away, up to 127.7 um), which leaves long port
  nets whose coupling moves with each ECO route; the second ECO round now
  catches that movement, but placing the buffers at their pins was not tried.
