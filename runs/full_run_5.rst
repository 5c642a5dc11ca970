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
