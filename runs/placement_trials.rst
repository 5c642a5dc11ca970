Placement trials of release 1.2
===============================

The plan for release 1.2 holds the link unit in a placement region around
its four SRAMs and its port, and the arbiter, bus register and combination in
a region in the band north or south of the replay row, during global
placement only, so that each agent's ingress logic lies behind its own pins.
Each trial below ran the flow from the release 1.2 netlist (with the 24 port
release registers) in a build folder of its own, at 7 threads, two side by
side, with the settings named in ``flow/flow.mk`` (``LINK_REGION``,
``CENTRE_REGION``, ``REPLAY_ROW_SHIFT``, ``BAND_SEED``, ``SEED_ONLY``,
``TWO_PHASE``) given on make's command line. Trials were judged at global
placement with the unit picture and the floorplan check's ``ingress_band``
measure, and the promising ones again after the tree and at global route.
Timing is the flow's own at SS: the placement estimate at global placement,
and global-route parasitics at global route.

The tolerances of ``ingress_band`` (the agent's eighth widened by 9.2 um on
either side, 20 um deep) were set in the specification before these trials.
In the table, "ingress" lists the agents whose centroid misses them.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 48

   * - trial
     - settings
     - fclk WNS at global placement (ps)
     - result
   * - A
     - link region x 100.2 to 149.2, y 22.2 to 103.9 um
     - -243.5
     - The link stays in its region. The arbiter and bus logic move to the
       north-east and south-east corners above and below it and to the west
       edge; agents 4 to 7 lie 17 to 54 um west of their eighths; agents 2,
       3 and 11 are 23 to 27 um deep.
   * - B
     - A, and a centre region x 8 to 100, y 80.5 to 104 um
     - -174.6
     - The centre logic fills its region, but the north band above it is
       19.9 um deep, and the ingress units of agents 0 to 7 flow around the
       regions into the south: their centroids lie 57 to 64 um from the
       north edge.
   * - C, D
     - centre regions of 1,794 and 1,592 um2 north or south of the row
     - none
     - ``[ERROR GPL-0301] Utilization 101.968 % exceeds 100%`` (C) and
       114.9% (D): the placer counts padded cells (1,829 um2 for the centre
       logic's 1,374 um2).
   * - E, F
     - regions of several boxes around the SRAMs and through the gap between
       the replay pairs, centre north (E) or south (F)
     - -183.0, -190.0
     - The placer takes each region's bounding box, so the centre logic
       covers the replay row between the pairs. Ingress misses: E agents 0,
       1, 3, 6, 7, 13 and 14; F agents 5, 7 to 11, 13 and 14.
   * - G
     - replay row 12.96 um south of the core's middle; link region x 100.2
       to 149.2, y 26 to 100 um (65% padded, 88% of the area free of
       SRAMs); centre region x 8 to 100, y 68 to 91.4 um (85% padded)
     - -199.3
     - The picture follows the plan: ingress bands north and south, the
       centre logic across the middle north of the row, the link at the
       east. Ingress misses agents 0, 3, 6, 7 and 14: some of their entry
       registers follow the bus multiplexer trees, whose cells lie south of
       the row. Legalization moved cells up to 40.4 um (11% more wire),
       because the placer does not count the SRAMs inside a region and put
       470 um2 of link cells over them. After the tree: fclk skew 64.2 ps
       and insertion 270.2 ps (full run 11: 53.5 and 299.1). Global route:
       no overflow, but 1,101 s against 332, and fclk at SS read -334.0 ps
       before repair and ``u_link.entry_tag[361]$_DFFE_PP_/D ... -536.58
       (VIOLATED)`` after it.
   * - J
     - G, and regions for the ingress bands of both edges
     - none
     - ``[ERROR GPL-0305] RePlAce diverged during gradient descent
       calculation``, at 7 and at 8 threads, as sixteen ingress regions did
       in release 1.1.
   * - K
     - G, seeded: each agent's cells start behind the middle of its eighth,
       12 um inside the core, and each region's cells at its centre
     - -194.8
     - Ingress misses agents 7 (55.3 um deep) and 14 (18.0 um west of its
       eighth). Agent 7's low data bits go to multiplexer cells that the seed
       had put with the south agents.
   * - L
     - G, global placement without regions first, then again with them
       (``-incremental``)
     - -119.5
     - The first pass puts the link in the south-east, and the ingress units
       of agents 4 to 11 and more miss.
   * - M
     - K, with cells that join several agents seeded with the centre logic
     - -234.1
     - Ingress misses agents 7 (52.9 um deep) and 14 (17.4 um west). After
       detailed placement -282.3 ps. Global route: ``u_link.entry_retry[50]``
       at -245.5 ps before repair and ``completion_tag[2]$_DFFE_PP_/D ...
       -195.90 (VIOLATED)`` after it, and hold at FF -1.1 ps; 913 s.
   * - N
     - no regions, no seed, row centred (the release 1.1 floorplan)
     - -135.8
     - Ingress misses agents 0, 4 to 11 and more; agents 4 to 7 lie 18 to
       48 um west. Global route: fclk at SS -48.8 ps before repair and
       ``u_cfg.missing_count[14]$_SDFF_PP0_/D ... 16.25 (MET)`` after it,
       hold met; 355 s.
   * - O
     - M, with the link unit's table of outstanding global operations left
       out of the link region, and a centre region to y 97 um
     - -246.4
     - The link region holds 694 um2; the table's 1,019 um2 spreads into
       the north-east and south-east corners, and ingress misses most
       agents.
   * - P
     - G's boxes as seed points only (no region), row shifted
     - -116.0
     - Without regions the seed does not hold: ingress misses agents 4 to 11
       and more.
   * - Q
     - seed points only, row centred: link seed at x 124.7, y 63 um, centre
       seed at x 60, y 90.5 um
     - -85.7
     - Ingress misses agents 0, 4 to 11 and more, as N. Global route: see
       below.

Cause and decision
------------------

The link region, sized as the plan sizes it, holds 1,713 um2 of cells in
2,690 um2 free of SRAMs, but the placer pads each cell by one site on either
side and does not count the SRAMs inside a region, so the link logic was
packed at about 88% and partly on top of the SRAMs. Legalization then moved
it up to 40 um, and on the global routes the link table's and completion
paths, which run between the link region and the centre, missed setup by
196 to 537 ps. The centre logic fits one band beside the replay row only at
85% padded density, and only with the row moved 12.96 um south (G) or with
an ingress band under 20 um deep (B). Regions for the ingress bands
themselves stopped global placement.

No trial met both the ingress bands and timing. Seeding without regions (P,
Q) did not keep the seed either, and after the tree trial Q's fclk skew read
85.6 ps (limit 80), against 74.0 ps for N; at global route Q met fclk at SS
with +12.4 ps and N with +16.2 ps. The release flow therefore adds no region
and no seed (trial N), and the floorplan check's ``ingress_band`` is a listed
miss (row ``ingress-bands`` of ``signoff/pending``). The region and seed code
stays in the flow, off by default, so that each trial can be repeated from
its settings.
