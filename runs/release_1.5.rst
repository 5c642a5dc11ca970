Release 1.5
===========

Commit f74edaf was built by full run 18 from a clean clone with an empty build
folder at 8 threads (``full_run_18.rst``). On that build::

   make -j2 -k signoff SIGNOFF_FLAGS=--record
   SIGNOFF PASS ivh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ivh_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/ivh.toml -j 3 -D build=build/ivh --release --out build/signoff/release
   SIGNOFF PASS ivh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/ivh_1000.toml -j 3 -D build=build/ivh --release --out build/signoff/release_1000
   SIGNOFF PASS ivh_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The two ``--release`` runs were started when the two sign-off runs had
finished and ran beside the own checks. ``runs/signoff.csv`` holds the figures
that ``--record`` wrote for both configurations. Release 1.5 is the commit that
lands these records. Its flow and design are those of f74edaf. Release 1.4
rebuilds from commit 0aeb9c5, release 1.3 from b82b2e4.

Items of the plan
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - the grade's limits locked beside those of ``ivh``; ``ivh_1000`` with
       its own design file at 1.000 ns; the period and port budgets written
       once as shares
     - done; both configurations pass ``signoff lock``; the grade's power
       run covers 9,594 fclk cycles in 9,594 ns
   * - CI: lock, design and bench of ``ivh``, the flow through placement
       against the grade, ``--early`` of both configurations
     - done; rehearsed from a clean clone of f74edaf with an empty HOME,
       exit 0 in 941 s
   * - trial at the grade by path class before any change
     - ``grade_trial.rst``
   * - SLVT as a planned stage in placement repair and after the tree
     - done; 5.74% SLVT (aim at most 20%, limit 28%)
   * - port inputs (S1): the need removed at its cause
     - not done; the hold cells stand (2.40% of the cell area), and the
       grade closed with them (``grade_trial.rst``, ``full_run_18.rst``)
   * - RTL only where a class is wire-bound
     - no class is wire-bound; no RTL change
   * - ``fclk`` setup at SS at the grade at least +10 ps
     - +20.1 ps (``req15_valid``)
   * - hold met at SS, TT and FF in both modes, no worse than +5 ps at FF
     - met; +5.4 ps in ``func``, +4.9 ps in ``shift``, 0.1 ps under the aim;
       reading the shift ECO's func-critical list at the grade gave +2.0 ps
       and was not kept (``full_run_19.rst``)
   * - skew at most 80 ps with the SRAM pins, insertion at most 350 ps
     - fclk 67.4 / 317.8 ps, lclk 14.5 / 126.5 ps
   * - clock-pin slew at TT within 60 ps, SRAM pins included
     - 31.83 ps (registers), 23.3 ps (SRAM pins)
   * - SRAM pin arrivals and toggles as in release 1.4
     - within 22.1 ps at SS and 14.4 ps at FF; toggles equal accesses at
       both grades
   * - hold buffers under 8% (aim 4.5%), IR drop at most 3% per rail
     - 3.96%; 0.96% and 0.81% at the grade
   * - power at the grade (aim 35 mW), leakage before and after
     - 28.66 mW at 1.000 ns (estimate); leakage 1.199 to 1.207 mW at TT
   * - ``ivh`` signed off on the same database
     - SIGNOFF PASS and ``--release`` PASS; setup at SS +61.2 ps
   * - mutant default draw and coverage at the bar
     - 29 of 30 and 20 of 20 at both grades; 99.5% lines, 98.8% branches

What stands is listed in the README and in ``full_run_18.rst``.

CI rehearsal: ``.ci/run`` in a clean clone of commit 5b3c746 (full run 19's
record, with the flow of f74edaf) with an empty HOME passed in 15 min 8 s.
