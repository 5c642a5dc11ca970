Clock skew trials (release 1.2)
===============================

Full run 13 (commit 184432e) read fclk skew 97.4 ps on the extracted routes,
against the requirement of 80 ps per domain. These trials found the cause and
chose the fix that full run 14 carries. Every trial started from full run 13's
databases, at 8 threads. Arrivals are at SS, read by the flow's clock report or
by the same measure grouped by clock gate.

Cause
-----

Grouped by the clock gate above each sink, full run 13's routed arrivals put
the ungated tree at 343.7 to 395.4 ps and the latest gates at::

   gate                                  sinks   earliest  latest (ps)
   g_ingress[15] entry gate 2               80      360.0   421.0
   g_ingress[7]  entry gate 3               80      397.1   422.5
   g_ingress[7]  entry gate 1               80      387.8   423.0
   g_ingress[15] entry gate 0               80      385.1   430.5
   g_ingress[7]  entry gate 2               80      392.4   438.9
   g_ingress[7]  entry gate 0               80      393.1   441.1

On the path to the latest sink, ``g_ingress[7].u_ingress.entry[29]``, every
stage down to the gate was 33 to 38 ps later routed than on the placement
estimate, the same offset as the ungated tree. The stage from the buffer under
the gate (``clkbuf_0_g_ingress[7].u_ingress.g_entry[0].entry_clk``, beside the
gate at 64.5, 71.3 um) to its 13 leaf buffers, which span 33 by 62 um, took
77.8 ps routed against 47.9 ps estimated: 45.8 ps of wire to the far leaf
buffer, with a slew of 142.7 ps there, against 10.6 ps and 60.4 ps estimated.
Its extracted net has 36.7 fF, 20.9 fF of it coupling. The tree builder had
moved the entry gates from behind agent 7's pins (88, 104 um) to a tap of the
root tree at the die's centre, and agent 7's entries spread across the die's
middle, so the gated stage spans the whole spread.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - measured
     - decision
   * - R
     - after the tree, a gated branch whose leaf buffers span more than
       60 um gets a level of buffers, one for each group of at most four
       leaf buffers (44 branches, 169 buffers)
     - global routes on the tree's database (no repair): latest 428.0,
       earliest 336.5, skew 91.5 ps, against 395.5, 319.1 and 76.4 ps
       without it; each added stage still drives a long wire (46 and 43 ps)
     - not taken
   * - R2, S
     - after the tree, the buffer under each gate moved to the middle of
       its loads (S: and a gate more than 10 um away from it resized to
       ``ICGx2``, one gate)
     - global routes: skew 75.7 ps in both; the gates already stood near the
       middle of their loads
     - not taken
   * - T
     - after routing, on extracted wires: a gate whose latest sink lies more
       than 70 ps after the domain's earliest is clocked one level higher,
       or has its buffer split (``flow/eco_clock.tcl``), in two rounds
     - round 1 lifted agent 7's entry gates 0 to 3 and agent 15's gate 0
       (gains 25.7 to 32.2 ps) and split agent 15's gate 2: skew 97.2 to
       73.5 ps; lifting loaded the nets above, and agent 6's gates 1 and 2
       came 9 ps later. Round 2 lifted those two and split agent 7's gates
       0 and 2: skew 68.5 ps, insertion 320.2 ps. The shift ECO rounds and
       the threshold swaps after it left 67.7 ps and 319.5 ps
     - taken (full run 14)

Trial T's decisions read hold and setup on the extracted wires first. The
paths that a lifted gate's registers launch had 78.8 to 112.1 ps of hold at
FF, apart from scan chain hops of 5.2 to 16.6 ps, which the shift ECO that
follows repairs; the paths into them had 480 ps of setup or more.

With the threshold swaps taking func setup at SS up to the 20 ps aim
(``VT_SETUP_AIM``), the same trial's final stage ended at +20.1 ps of setup at
SS with 11 swaps, and hold at FF at +5.1 ps, on the flow's own extraction.
Before the change of aim, the swaps on full run 13's shift-ECO database had
found one path at -29.8 ps and left +11.3 ps; with the aim they left
+20.5 ps with 9 swaps.
