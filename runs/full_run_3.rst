Full run 3
==========

The third run of the frozen RTL, one ``make signoff`` at eight threads in
``build/ivh``. It started at commit 113518a, from the placed database of full
run 2, whose inputs had not changed. Its later stages read the scripts as they
stood when each stage began: the threshold-swap ECO with its extraction in a
child session (48bfbff) and the GDS stream with the wire stubs split off
(7ccbe55). It carried the fixes of full run 2: a ``BUFx12`` for each SRAM
clock pin off its leaf, the 60 ps minimum of the fabric inputs in shift, and
the ECO fixes. The flow reached GDS and the hand-off views, and the sign-off
command ran in both modes.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - minutes
   * - clock tree, scan chains
     - 14 SRAM clock pins on a ``BUFx12`` of their own, 2 on their leaf;
       16 chains of 841 or 842 flops
     - 1.9
   * - repair at SS, TT and FF
     - 772 hold buffers (99 in full run 2: the SRAM clock pins now arrive
       about 35 ps earlier, so their inputs need more hold delay)
     - 6.7
   * - hold in shift, placement estimate
     - ``scan_en`` tree of 1,277 buffers, then 42 hold buffers (1,271 in
       full run 2, before the fabric inputs kept their 60 ps)
     - 2.7
   * - global route and func repair
     - no overflow, 602,347 um, setup +0.06 ps, 392 hold buffers
     - 14
   * - hold in shift, global routes
     - 24 hold buffers
     - 2.3
   * - detailed route
     - 0 violations after 7 iterations (17,808, 2,490, 1,851, 61, 1, 1, 0),
       501,032 um
     - 34
   * - threshold-swap ECO
     - worst func setup -41.7 ps at SS on its extraction, 4 swaps, then
       +2.0 ps read again on the written database
     - 3.3
   * - GDS
     - 4,845 wire stubs drawn as paths of their own, 588,496 signal vias
     - 0.4

Sign-off
--------

Equivalence, LVS, routing, DRC (on the windows that sign-off draws), gate
simulation, crossings, placement, macros, grid, parasitics, corners, power,
bench, coverage and mutants passed. The misses::

   OPEN  electrical   9 of 13 items passed, 557 s
     fail slew/func/SS: 59 pins over; worst _47813_/A2 0.4571 ns (at most 0.32)
     fail slew/func/TT: 5 pins over; worst _47813_/A2 0.3427 ns (at most 0.32)
   OPEN  slack        37 of 39 items passed, 559 s
     fail hold/shift/SS: -0.022002 ns (at least 0), u_link.tx_rsp_wptr_gray[2]$_SDFF_PN0_/QN
          to u_link.u_tx_rsp_wptr_sync.stage1[2]$_SDFF_PN0_/D; 10 of 27541 endpoints miss, by 0.1391 ns in all
     fail hold/shift/TT: -0.00252 ns (at least 0), ...; 2 of 27541 endpoints miss
   OPEN  ir           1 of 2 items passed, 982 s
     fail drop/VDD: 3.4169 % (at most 3), 23.9 mV at u_link.u_tx_rsp_ram.u_ram (145.022, 48.528)

Func setup and hold now pass at every corner, and so does shift setup.

Diagnosis
---------

- **Slew.** The shift hold stage after global route inserted its buffers
  and legalized after the last slew repair. The 59 pins sit on about five
  nets, each a small driver (``NAND2x1``, ``BUFx2``) with ten loads. The ECO
  stage now repairs slew first (full run 4).
- **Shift hold across the trees.** In shift ``scan_clk`` reaches the lclk
  mux through a ``BUFx2`` that placement repair put on the long wire from
  the west edge (``place8203``, 148 ps at SS), so lclk registers are clocked
  about 100 ps after fclk registers. The paths from the link's Gray pointers
  (fclk) to the first synchronizer stage (lclk) then miss hold at SS by up
  to 22 ps. The shift hold stage on the global routes left them met on its
  estimate. Where its estimate and the extraction part on these paths has
  not been read yet. The path from the ``scan_clk`` port to the lclk mux
  belongs to no clock tree, so only placement repair buffered it. Not fixed
  yet.
- **IR drop.** The bump column added over the east link macros fed only
  VSS. The pads of that column span x = 142.7 to 151.4 um, and the VDD M9
  straps stop at x = 140.7 um, so VDD kept its 23 feed points and its drop
  (3.4169%, against 3.4149% in full run 1). The worst nodes are the two east
  link macros, 11 mV below the cells around them. Not fixed yet: the M9
  pattern needs a VDD strap under that column, or the link macros a denser
  grid.

Own checks
----------

The sign-off target's own checks ran the four-state reset run and its planted
fault (both as required), and then began to rebuild the flow for the next
check, because a script had changed since the run began. They were stopped.
Run by hand on this run's final database::

   CHECK hold-share 1.44% 8% pass
   CHECK slvt-share 4.69% 28% pass
   CHECK clock-insertion-fclk 310.6 350 pass
   CHECK clock-skew-fclk 65.5 80 pass
   CHECK clock-insertion-lclk 135.6 350 pass
   CHECK clock-skew-lclk 14.6 80 pass

The scan shift simulation, the floorplan check and the other planted-fault
runs were not run on this database. Full run 5 ran the first two on its own.
