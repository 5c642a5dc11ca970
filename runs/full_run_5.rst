Full run 5
==========

Full run 3's stages through fill, taken on by ``make signoff`` in a build
folder of its own at commit 8a681ae, with the shift ECO ahead of the threshold
swaps and the SDC that the locked budgets allow: every shift input at a 0 ps
minimum, and the scan inputs bounded by ``set_max_delay`` in func. Make was
told to take the filled database and the database after the tree as they
stood (``make -o``), since full run 3 had built its global-route stages with
the fabric inputs at 60 ps in shift.

ECO
---

The shift ECO read the filled database on its own extraction::

   [INFO FLW-0090] routed, shift: worst hold -37.7 ps
   [INFO RSZ-0034] Found 65 slew violations.
   [INFO RSZ-0038] Inserted 63 buffers in 50 nets.
   [INFO RSZ-0046] Found 1272 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1221 hold buffers.
   [INFO FLW-0092] 1338 more nets to route again

Most hold buffers went on request and partial-response inputs, which the
locked budgets hold to 0 ps in shift. Its first try stopped at the 2% buffer
limit (``RSZ-0060``), which is now 5%. The router went from 2,892 violations
after its first pass to 0 after five more (97, 47, 5, 5, 0), and the stage
took 23 minutes.

Those buffers lengthen func paths: the threshold-swap stage read func setup at
SS as ``u_bus.bus_entry[37]$_SDFF_PP0_/D ... -167.76 (VIOLATED)`` and gave 176
cells a faster flavour. Read again from its database, func setup at SS was
+0.10 ps (``tns max 0.00``).

Sign-off
--------

Routing, DRC, LVS, equivalence, gate simulation, crossings, placement,
macros, grid, parasitics, corners, power (64.1 mW), bench, coverage, mutants,
exceptions and constrained passed, and the sdc check passed all its 22 items
(it failed only on the pending row of full run 3, which this run no longer
needed). Func setup was met at every corner (+0.1 ps at SS) and shift hold at
SS. The misses::

   OPEN  slack        37 of 39 items passed, 743 s
     fail hold/shift/TT: -0.002966 ns (at least 0), req13_data[5] to g_ingress[13].u_ingress.port_data[5]$_DFF_P_/D; 1 of 27541 endpoints miss
     fail hold/shift/FF: -0.008487 ns (at least 0), req13_data[5] to g_ingress[13].u_ingress.port_data[5]$_DFF_P_/D; 3 of 27541 endpoints miss
   OPEN  electrical   7 of 13 items passed, 740 s
     fail slew/func/SS: 57 pins over; worst _47813_/A2 0.4589 ns (at most 0.32)
     fail capacitance/func/FF: 1 pins over; worst wire10773/Y 23.14 fF (at most 23.04)
   OPEN  clocks       11 of 13 items passed, 2704 s
     fail slew/func/TT: 62.97 ps (at most 60), g_ingress[11].u_ingress.entry[97]$_DFF_P_/CLK; 10 of 13468 pins over
   OPEN  ir           1 of 2 items passed, 1578 s
     fail drop/VDD: 3.417 % (at most 3), 23.9 mV at u_link.u_tx_rsp_ram.u_ram (145.022, 48.528)

The shift misses are request inputs that the ECO repaired to its 5 ps margin
on its own extraction. The slew misses did not move: ``repair_design`` after
routing, with a 30% margin, found 65 violations but not these far loads. Their
cause is the next thing to read.

Own checks
----------

Run by hand on the final database, because the sign-off target's own checks
would have rebuilt the stages that make had been told to keep::

   CHECK hold-share 2.83% 8% pass
   CHECK slvt-share 4.73% 28% pass
   CHECK clock-insertion-fclk 310.2 350 pass
   CHECK clock-skew-fclk 65.4 80 pass
   CHECK clock-insertion-lclk 135.7 350 pass
   CHECK clock-skew-lclk 14.6 80 pass
   CHECK scan_shift 16/16 lengths 841 to 842, 13459 of 13459 scan flops chained pass
   check_floorplan: all checks passed

The hold buffers by source are 131.2 um2 behind ports, 21.7 um2 at SRAM
inputs, 75.8 um2 at scan inputs and 21.3 um2 elsewhere. The four-state reset
run passed, and it failed on its planted fault. The other planted-fault runs
were not repeated on this database.
