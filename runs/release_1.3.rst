Release 1.3
===========

Commit b82b2e4 was built by full run 15 from a clean clone with an empty
build folder at 8 threads (``full_run_15.rst``). The clone then took commit
f78c98f by fast-forward (a ``signoff/pending`` row's text and the make target
of the clock arrival table) before the ``--release`` runs. On that build::

   make -j2 -k signoff SIGNOFF_FLAGS=--record
   SIGNOFF PASS ivh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ivh_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   signoff run signoff/ivh.toml -j 6 -D build=build/ivh --release --out build/signoff/release
   SIGNOFF PASS ivh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/ivh_eco1.toml -j 6 -D build=build/ivh_eco1 -D release=build/ivh --release --out build/signoff/release_eco1
   SIGNOFF PASS ivh_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

(the two ``--release`` runs ran side by side and took 27 and 28 minutes).
``runs/signoff.csv`` holds the figures that ``--record`` wrote for this run.
Release 1.3 is the commit that lands these records; its flow, design and ECO
are those of b82b2e4.

Items of the plan
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - RTL patch: ``u_link.u_fclk_lclk_reset`` cleared by
       ``lclk_side_rst_n``
     - done (``eco/link_reset_rtl.patch``); equivalence proves the ECO's
       netlist against the patched RTL's synthesis, and the rtl check passes
       against the patched RTL
   * - bench patch: ``lclk`` stopped across ``lrst_n`` and across ``frst_n``
       in mid-traffic with an access in the first cycle after the release,
       and a test-mode step, within twelve runs
     - done (``eco/link_reset_tb.patch``); both reset runs fail on release
       1.2's RTL (``stopped_clock_runs.rst``, and ``make eco-bench-fails`` in
       full run 15) and pass on the patched RTL; twelve runs
   * - model patch
     - none: the change does not show in the model's view, and the locked
       model passes every run of the patched bench
   * - ECO stage: pins and nets found by query, one gate where no net
       carries the new bypass term, incremental route, no placement, tree or
       full route
     - done (``eco/link_reset.py``); cells added 1 (``NAND2x1`` in place of
       three fillers), moved 0, removed 0, nets rerouted 5
   * - ECO configuration: own design file, patched netlist, frozen table,
       goals, reset crossing entry
     - done (``signoff/ivh_eco1.toml``, ``eco/ivh_eco1.json``); frozen keeps
       ports, pins, pin order, outline and clock tree and lists no layer,
       since the gate replaced fillers; the changed layers, M1 to M6 and V1
       to V5, are in ``eco_link_reset.rst``
   * - hand-off views and hold-buffer report from the ECO's database
     - done (``build/ivh_eco1/handoff/``, ``make eco-handoff``); the
       integrator's read passes on them
   * - func setup at SS at least +20 ps
     - met: +20.0 ps (``setup_slack_ns=0.020047``), the five worst paths
       unchanged
   * - hold met at SS, TT and FF in both modes, no worse than +5.1 ps at FF
     - met: +5.089 ps at FF in both modes
   * - fclk skew at most 80 ps, insertion at most 350 ps
     - met: 67.7 and 319.5 ps (tree unchanged, frozen ``clock_tree``)
   * - clock-pin slew at TT within 60 ps
     - met: 43.45 ps
   * - hold buffers under 8%, SLVT at most 28%, IR drop at most 3% per rail
     - met: 4.21%, 5.22%, 1.73% and 1.13%
   * - own checks on the ECO (floorplan, scan shift, four-state on the
       patched RTL, hold share, clock report, SLVT share), each failing on
       its planted fault
     - pass, each failing on its fault (``full_run_15.rst``)
   * - mutants on the ECO's configuration
     - default draw 29 of 30 and 20 of 20 (one more of each equivalent);
       the survivor (inbound response SRAM's write clock inverted) is a row
       of ``signoff/pending``. ``--seed 5``: 28 of 30 and 19 of 20, three
       arbiter survivors, row ``mutant-seed-5``
   * - CI: patches applied, ``lock,design,bench`` on both configurations,
       about 20 minutes
     - done (``make ci``); a rehearsal from a clean clone of 8e6cd42 with an
       empty HOME passed in 12.0 minutes
   * - integration note: port-register offsets and clock arrivals measured
       again on the ECO's database
     - done: both tables name full run 15's ECO database
   * - single-agent streaming at depths 2 and 6 on the patched RTL
     - 1.000 and 1.000 operations per cycle (``make eco-depth`` of commit
       7dc7fa4 in a working checkout, on b82b2e4's RTL and patches, after
       full run 15)
   * - design review table E1 to E5
     - in ``doc/design_review.rst``, each naming its test or run
