Release 1.1
===========

Release 1.1 is commit df5eb39. Full run 12 built it in one ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone with an empty build folder, at 8
threads, with no stage copied (``full_run_12.rst``). Commit df5eb39 adds only
records and documents to commit a8cbac3, whose clean build, full run 11
(``full_run_11.rst``), gave every figure that run 12 gave. Full run 11's
build folder was lost with its machine before ``--release`` had finished on
it, so the verdict below is on full run 12's build. Every figure of the
README's table comes from these two runs unless it names another.

Release 1.0 (commit 49ff8b5, full run 10) stays buildable from its own commit.
The locked limits are unchanged.

Verdict
-------

``signoff run signoff/ivh.toml -j 6 -D build=build/ivh --release --out
build/signoff/release`` on full run 12's build folder::

   PASS  clocks       13 of 13 items passed, 1306 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ivh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off of the run itself (without ``--release``) gave ``SIGNOFF PASS
ivh: 28 passed`` in both modes, and every own check passed on its final
database, each failing on its planted fault.

Hand-off views
--------------

``make handoff`` wrote them into ``build/ivh/handoff/`` from the final
database. Full run 12's files, each the same size as full run 11's:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size (bytes)
   * - routed database
     - ``ivh.odb``
     - 134,362,272
   * - GDS
     - ``ivh.gds``
     - 91,195,826
   * - DEF
     - ``ivh.def``
     - 80,103,044
   * - abstract LEF
     - ``ivh.lef``
     - 317,193
   * - netlist, and netlist with supplies
     - ``ivh.v``, ``ivh_power.v``
     - 7,139,479 and 21,964,401
   * - SPEF
     - ``ivh.spef``
     - 104,786,701
   * - constraints of ``func`` and ``shift``
     - ``ivh_func.sdc``, ``ivh_shift.sdc``
     - 904,516 and 976,310
   * - Liberty models of ``func`` and ``shift`` at SS, TT and FF, each
       written in a session of its own corner, with ``pg_pin`` supplies
     - ``ivh_func_ss.lib`` to ``ivh_shift_ff.lib``
     - 1,407,632 to 1,444,699 each
   * - hold-buffer report
     - ``ivh_hold_share.rpt``
     - 465

``make handoff-read`` read every view of full run 12 once as the integrator
would, with no unexplained warning: 0 unclocked register pins and 0
unconstrained endpoints in both modes at every corner, and 0 untimed pins of
the clock gates and SRAMs in ``shift``. Each planted fault of ``make
handoff-read-fails`` failed, the ``shift`` SDC with ``scan_en`` held at 1
among them (16,128 unconstrained endpoints).

Items of this release
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - result
     - record
   * - one ``shift`` SDC that times every register in the sign-off and in a
       plain OpenSTA session
     - done; cause in the clock gate's conditioned Liberty arc; models written
       under the same SDC; shift worst paths per corner recorded
     - ``full_run_11.rst``, ``handoff_read_10.rst``
   * - a testbench that holds on a fresh mutant draw
     - default draw 29 of 30 and 20 of 20; draws 2, 3 and 4: 28, 28 and 29 of
       30, and 18, 19 and 19 of 20 in control logic; draw 4 measured once
     - ``full_run_11.rst``
   * - power pins in the Liberty models
     - done; read as ``pg_pin`` groups by ``make handoff-read``
     - ``handoff_read_10.rst``
   * - the shift ECO routes on its first try
     - done; both rounds routed on the first try in full runs 11 and 12; the
       retry loop is gone
     - ``shift_eco_route.rst``
   * - setup margin on the request ports
     - aim of 10 ps missed: +7.1 ps at ``req14_ready`` after three attempts
       (was +2.2 ps); fclk skew 74.4 ps and insertion 325.5 ps hold
     - ``full_run_11.rst``
   * - records and documents
     - DRC sample stated (42 of 208 windows), unit picture, pending rows name
       their run
     - README, ``full_run_11.rst``

What stands
-----------

- Func setup at SS is +7.1 ps at ``u_fclk_reset.stage2_n`` to
  ``req14_ready``, short of the 10 ps aimed at. The ingress logic of agents 12
  to 15 sits west of its pins, because the link logic fills the south-east
  quadrant; placement regions, which would move it, stopped global placement
  in the closure trials and were not tried again.
- Thin hold: +5.1 ps at FF in ``shift`` and +6.0 ps in ``func``. fclk skew is
  74.4 ps against 80.
- Mutants: on the default draw, the inverted write clock of the inbound
  response SRAM survives. On draw 2, the inverted write clock of replay queue
  0's SRAM and slot 2 of replay queue 1 loading every arrival survive; no port
  can show these three, and ``signoff/pending`` lists them. Other survivors of
  draws 2 to 4, which the runs do not reach, are listed in
  ``full_run_11.rst``.
- DRC ran on the sign-off's sample of 42 of the die's 208 windows, and left
  out the markers of the rules that stock blocks also break (32,796 in full
  run 11). LVS traced metal to cell pins, as the kit has no LVS deck, and the
  SRAMs are black boxes bounded by their LEF pins.
- Figures that rest on the SRAMs' typical-only views are estimates: SRAM arcs
  in the SS and FF models, setup and hold into and out of the SRAMs, power and
  IR drop.
- From the hand-off reads (``handoff_read_10.rst``, and full run 12's own
  read): a top that balances its tree to the block's clock pins instead of
  its register arrivals misses hold, by up to 79.2 ps in ``func`` and 71.6 ps
  in ``shift``; the integration note gives the register arrivals to balance
  to. The SRAMs' empty GDS cells and the BUFx2 input drivers and 5 fF output
  loads of the constraints are assumptions that the top must replace with its
  own.
- Open from the hand-off read of full run 10's database: the held-SDC fault
  is read at SS and the SRAM fault at TT only; the top gives ``scan_en`` no
  input delay, so the models' check at ``scan_en`` is not timed at the top;
  the clock gates' enable checks were not seen to fail on their own; no
  power-aware tool read the models; the GDS, the DEF, the netlist with
  supplies and the routed database were not read by an integrator's script.
- The flow's own final report loads three corners and picks one reference
  register for all of them, so its port paths at SS read differently from the
  sign-off's. It is not a gate.
- The integration note keeps full run 10's figures. Full run 12 gave the
  same outline, SRAM places, scan chain lengths, power and IR drop, and its
  top hold misses are named there; the clock-arrival and port-offset tables
  were not measured again on full runs 11 or 12.
