Full run 4
==========

Full run 3's stages through fill, taken on by ``make signoff`` in a build
folder of its own, at commit 48bfbff with the func ECO (``flow/eco.tcl``)
placed ahead of the threshold swaps in a working copy that was not committed. The stages up to fill were copied from full run 3, and make
found them current. It asked whether the rerouting ECO now routes clean, and
whether its slew repair clears the slew misses of full run 3.

.. image:: full_run_4.png
   :width: 420

ECO
---

The ECO extracted in a child session, so the router's patch shapes stayed in
the database it routed on::

   [INFO FLW-0070] routed, func: worst setup -41.7 ps, worst hold 1.4 ps
   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO FLW-0073] 7 more nets to route again

The router went from 234 violations after its first pass to 0 after three
more (6, 3, 0), and the stage took 20 minutes at eight threads. The threshold
swaps that followed found no func miss left.

Sign-off
--------

The run was judged with the SDC of its commit. Routing, DRC, LVS, crossings,
gate simulation, power, bench, coverage and mutants passed, so the rerouting
ECO is sound. IR, clock-pin slew at TT and the SDC budget check missed as in
full run 3. Two results were
worse than full run 3::

   OPEN  slack        36 of 39 items passed, 468 s
     fail hold/shift/SS: -0.11037 ns (at least 0), u_link.tx_rsp_wptr_gray[2]$_SDFF_PN0_/QN
          to u_link.u_tx_rsp_wptr_sync.stage1[2]$_SDFF_PN0_/D; 135 of 27541 endpoints miss
     fail hold/shift/FF: -0.020636 ns (at least 0), ...; 36 of 27541 endpoints miss
   OPEN  electrical   9 of 13 items passed, 466 s
     fail slew/func/SS: 52 pins over; worst _47813_/A2 0.4572 ns (at most 0.32)

The slew repair saw 5 nets over the limit at their drivers, while sign-off
reads the worst slews at far load pins. Shift hold fell from -22 to -110 ps,
and the func ECO, which sees only the func SDC, cannot repair it. The func
ECO therefore stays outside the chain, and a shift ECO (``flow/eco_shift.tcl``)
repairs slew with a 30% margin and shift hold on extracted wires instead.
