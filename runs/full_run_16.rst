Full run 16
===========

``make -j2 -k signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
f6551b5 (the release 1.4 RTL and clock stage) with an empty build folder, at 8
threads. It was the first run with the SRAM clock gates, and its database after
the tree is read in ``sram_clock_gates.rst``. While it was routing, the clone
took commits 8d5b958 and 0aeb9c5 by fast-forward (the own SRAM clock checks,
the power goal and documents). No flow stage's inputs changed, so no stage was
built again, and the sign-off read the configuration with the power goal. The
own checks of that make were those of f6551b5, since make had already read its
makefiles.

The sign-off gave the same line and figures as full run 17, which rebuilt the
same design from a clean clone of 0aeb9c5 (``full_run_17.rst``)::

   SIGNOFF PASS ivh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=42068 ... cell_area_um2=8841 wire_length_um=5.0555e+05 power_mw=26.119 ... setup_slack_ns=0.020849 hold_slack_ns=0.005041

Full run 17 serves as the release run, because it is one make from a clean
checkout with every own check of the release in it.
