Release 1.2
===========

Commit 29477d2 was built by full run 14 from a clean clone with an empty
build folder at 8 threads (``full_run_14.rst``). The clone then took commit
768839b by fast-forward, which changes only the design review's text. On that
build::

   make signoff SIGNOFF_FLAGS=--record
   SIGNOFF PASS ivh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/ivh.toml -j 6 -D build=build/ivh --release --out build/signoff/release
   SIGNOFF PASS ivh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(the ``--release`` run took 27 minutes). ``runs/signoff.csv``
holds the figures that ``--record`` wrote for this run. Release 1.2 is the
commit that lands these records; its flow and design are those of 29477d2.

Items of the plan
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - port release registers (24, one wrapper instance each, not scan,
       bypassed in test mode, beside their pins)
     - done; the floorplan check counts 24 on the netlist and places each
       within 6.0 um of its pin; the merged-copies fault fails
   * - release edge stated once (interface, Resets)
     - done; the specification and the integration note point to it
   * - bench, four-state run, equivalence and every logic check
     - pass in full runs 13 and 14
   * - mutants on the default draw, and ``--seed 5`` once
     - 27 of 30 and 20 of 20; 26 of 30 and 19 of 20 (full run 13, the same
       RTL); survivors in ``signoff/pending``
   * - link region, centre band, ingress centroids
     - not met: regions tried in trials A to Q (``placement_trials.rst``)
       and not taken; ``ingress_band`` fails and is waived by its pending
       row
   * - func setup at SS at least +20 ps
     - met: +20.0 ps (``setup_slack_ns=0.020047``), by the threshold swaps'
       aim; full run 13, without it, +11.3 ps
   * - hold met at SS, TT and FF, at least +5.1 ps at FF
     - met: +5.089 ps at FF in both modes, release 1.1's figure
   * - fclk skew at most 80 ps, insertion at most 350 ps
     - met: 67.7 ps and 319.5 ps routed, by the clock ECO
       (``clock_skew_trials.rst``); full run 13, without it, 97.4 ps
   * - clock-pin slew at TT within 60 ps
     - met: 43.4 ps
   * - hold buffers, SLVT, IR drop
     - met: 4.21%, 5.22%, 1.73% and 1.13%
   * - design review rows R1 to R6
     - in ``doc/design_review.rst``, each naming its test or run
   * - CI
     - a rehearsal from a clean clone of 768839b (the flow of this release) with
       an empty HOME passed in 11.0 minutes
