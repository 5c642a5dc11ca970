Full run 6
==========

One ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` from an empty
build folder, started at commit 4739149 with the flow changes of commits
ed79d08 and 7f8bf20: an M9 strap pair under each edge bump column, test_mode
buffered at placement, the HB delay cells freed for hold repair alone, the ECO
stages timed on extracted references, and a 15 ps port hold margin in the
shift ECO (scan_en left out).

The shift ECO's detailed route stopped twice. At 4739149 the router stopped 7 s
into its first pass with ``[ERROR DRT-1231] Pin
u_arbiter.g_ingress\[4\].behind_write\[2\]$_SDFFE_PN0P_/SI does not have access
point``. Commit bafd12a moved the route into a session of its own, which the
stage tries again after such a stop; its first try stopped on a Tcl ``exec``
redirection, which commit 06b2a42 corrected. Make was then run again with the
same command, and it took up the stages whose inputs had not changed, so every
stage of the run is that of commit 06b2a42.

The routed layout is ``full_run_6.png``.

Stages
------

Figures from the stage logs, at SS with the placement estimate up to the tree
and the global routes up to detailed routing:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 41,999 cells
   * - global placement
     - 226 buffers in 117 nets; WNS -105.3 ps before repair
   * - placement repair and legalisation
     - WNS -1.84 ps, TNS -5.1 ps
   * - clock tree and repair
     - 756 hold buffers; setup TNS 0
   * - shift hold after the tree
     - 1,237 hold buffers at 1,339 endpoints
   * - global route and repair
     - 582 hold buffers; setup TNS -34.2 ps
   * - detailed route
     - 0 violations after 7 passes, 1,600 s
   * - shift ECO
     - worst shift hold -10.5 ps on its extraction; 59 buffers for 65 slew
       misses; 571 hold buffers at 573 endpoints; 698 nets routed again;
       the second try routed to 0 violations (2,521, 143, 63, 1, 1, 0);
       1,975 s
   * - threshold swaps
     - 23 cells faster; fclk setup +1.3 ps at SS on its extraction

Sign-off
--------

``SIGNOFF FAIL ivh (not signed off): 24 passed; failed: slack; open: ir,
clocks, electrical``. Timing was met at every corner in both modes; the slack
check failed only because the pending row for shift hold was no longer
needed. Worst paths, from the sign-off reports (``timing/MODE/CORNER``)::

   func  SS setup     +0.9 ps  req10_data[1] -> g_ingress[10].u_ingress.push_global
   func  SS hold     +25.8 ps  u_arbiter.pointer[36] -> u_arbiter.completion_wait[7]
   func  TT hold     +15.2 ps  g_ingress[8].u_ingress.entry[160] -> entry[121]
   func  FF hold      +6.0 ps  g_ingress[6].u_ingress.write_pointer[1] -> entry[376]
   shift SS hold     +11.1 ps  u_link.channel_restart_q -> u_link.request_restart
   shift FF hold      +6.0 ps  g_ingress[6].u_ingress.write_pointer[1] -> entry[376]

The open items::

   OPEN  electrical   11 of 13 items passed
     fail slew/func/SS: 9 pins over; worst u_lclk_mux.u_select/A 0.3522 ns (at most 0.32)
   OPEN  clocks       11 of 13 items passed
     fail slew/func/TT: 65.092 ps (at most 60), g_ingress[15].u_ingress.entry[337]$_DFF_P_/CLK; 6 of 13468 pins over
   OPEN  ir           1 of 2 items passed
     fail drop/VDD: 3.0757 % (at most 3), 21.5 mV at u_link.u_tx_rsp_ram.u_ram (145.022, 48.528)

- Slew: the nine pins are the loads of one net, the output of test_mode's
  port buffer at the west edge (x = 2.6 um), which runs out to the lclk mux at
  x = 138.6 um. The shift ECO's design repair leaves it alone, since the shift
  SDC holds test_mode at 1 by case analysis.
- Clock slew at TT: the far sinks of leaf nets inside the trees of the
  ingress entry clock gates. On the flow's extraction of this run, the leaf
  buffer of ``g_ingress[11].u_ingress.g_entry[3].entry_clk`` (BUFx12) had
  16.9 ps at its output and 65.4 ps at a flop 23 um away, with nine loads
  spread over 20 x 32 um: the wire, not the driver.
- IR: VDD dropped 3.08%, down from 3.42% in full run 5. The worst points are
  the supply pins of the two east link SRAMs, 21.3 mV, against 10.3 mV at the
  cells beside them, so about half of the drop lies between the M5 straps
  and the SRAMs' M4 supply bars. VSS dropped 1.86%.

Own checks
----------

Run by the sign-off target on the final database, each followed by its
planted-fault run, all of which failed as they should::

   CHECK fourstate 0 0 pass
   CHECK scan_shift 16/16 lengths 841 to 842, 13459 of 13459 scan flops chained pass
   CHECK hold-share 3.70% 8% pass
   CHECK slvt-share 4.68% 28% pass
   CHECK clock-insertion-fclk 298.6 350 pass     (routed; 292.3 after the tree)
   CHECK clock-skew-fclk 68.3 80 pass            (routed; 69.7 after the tree)
   CHECK clock-insertion-lclk 136.6 350 pass     (routed; 139.0 after the tree)
   CHECK clock-skew-lclk 17.1 80 pass            (routed; 16.4 after the tree)
   check_floorplan: all checks passed

The hold buffers by source: 188.9 um2 behind ports (2.16%), 23.0 um2 at SRAM
inputs, 76.3 um2 at scan inputs and 35.1 um2 elsewhere, of 8,740.9 um2 of
standard cells (50,548 cells without macros, taps and fill).
