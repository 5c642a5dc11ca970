Release 1.2 attempt
===================

This attempt was not released; ``release_1.2.rst`` (full run 14) is the
release.

Commit 184432e (the port release registers of bad166a, with the floorplan
check's fixes) was built by full run 13 from a clean clone with an empty
build folder at 8 threads (``full_run_13.rst``). On that build::

   make signoff SIGNOFF_FLAGS=--record
   SIGNOFF PASS ivh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/ivh.toml -j 6 -D build=build/ivh --release --out build/signoff/release
   SIGNOFF PASS ivh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(the ``--release`` run took 30 minutes). The sign-off figures that
``--record`` wrote for this run are quoted in ``full_run_13.rst``;
``runs/signoff.csv`` keeps release 1.1's, since this build is not released.

Not released
------------

The own clock report on the routed database reads::

   CHECK clock-skew-fclk 97.4 80 FAIL

The requirements ask for skew within 80 ps per domain, and the sign-off
command does not measure the skew over all sinks. Release 1.1 (tag v1.1,
commit df5eb39, 74.4 ps) therefore stays the signed-off release.

Items of the plan
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - port release registers (24, one wrapper instance each, not scan,
       bypassed in test mode, beside their pins)
     - done; floorplan check counts 24 on the netlist and places each within
       6.0 um of its pin; the merged-copies fault fails
   * - release edge stated once (interface, Resets)
     - done; specification and integration note point to it
   * - bench, four-state run, equivalence and every logic check
     - pass in full run 13; the four-state planted fault was moved to the
       port register's valid flag, because the ready register's missing
       reset no longer shows at the pin
   * - mutants on the default draw, and ``--seed 5`` once
     - 27 of 30 and 20 of 20; 26 of 30 and 19 of 20; survivors in
       ``signoff/pending``
   * - link region, centre band, ingress centroids
     - not met: regions tried in trials A to Q (``placement_trials.rst``)
       and not taken; ``ingress_band`` fails and is waived by its pending
       row
   * - func setup at SS at least +20 ps
     - not met: +11.3 ps (release 1.1 +7.1)
   * - hold met at SS, TT and FF, at least +5.1 ps at FF
     - met: +5.3 ps at FF in both modes
   * - fclk skew at most 80 ps, insertion at most 350 ps
     - not met: 97.4 ps; insertion 349.2 ps
   * - clock-pin slew at TT within 60 ps
     - met: 43.4 ps
   * - hold buffers, SLVT, IR drop
     - met: 4.17%, 5.22%, 1.73% and 1.13%
   * - CI
     - a rehearsal from a clean clone of 215287d with an empty HOME passed in
       12.5 minutes
