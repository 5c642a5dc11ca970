Release 1.4
===========

Commit 0aeb9c5 was built by full run 17 from a clean clone with an empty
build folder at 8 threads (``full_run_17.rst``). The clone then took commits
d9dc89e and 260bc12 by fast-forward before the ``--release`` run, and cd7b0a1
during it (pending rows, a run record and the make targets that read the
records' figures, none of them an input of a flow stage). On that build::

   make -j2 -k signoff SIGNOFF_FLAGS=--record
   SIGNOFF PASS ivh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/ivh.toml -j 6 -D build=build/ivh --release --out build/signoff/release
   SIGNOFF PASS ivh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` holds the figures that ``--record`` wrote for this run.
Release 1.4 is the commit that lands these records. Its flow and design are
those of 0aeb9c5. Release 1.3 rebuilds from commit b82b2e4, release 1.2 from
29477d2 and release 1.1 from df5eb39.

Items of the plan
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - release 1.3 rolled in: the link reset change in the RTL, the locked
       bench with its reset steps, the reset crossing entry and the 10 ns
       ``scan_clk`` period in the configuration; the ECO configuration,
       patches and targets out of main
     - done; lock, design, bench and crossings pass in CI and in full run 17
   * - one gate per SRAM clock pin in the wrapper, enabled by the port's
       access enable, opened by ``scan_en``
     - done (``ivh_sram_clock_gate``, an ``ICGx8DC``); equivalence, the
       locked bench, gate-level runs and the scan shift run pass
   * - the clock stage hangs each gate one level above its launch leaf
     - done; 13 on their launch leaf's parent, 3 on the nearest leaf's
   * - power at most 35 mW, a goal of the configuration
     - 26.12 mW (estimate), from 64.95 mW
   * - toggle count against access count of the sixteen pins, failing on a
       gate held open
     - ``make sram-toggles``: equal on every pin; the planted fault fails
   * - SRAM pin arrivals against the launch leaf at SS and FF, slew at TT and
       SS
     - ``make sram-clock-report``: within 17.5 ps at SS and 15.1 ps at FF;
       31.4 ps at SS and 22.5 ps at TT; the planted fault fails
   * - func setup at SS at least +20 ps
     - +20.8 ps
   * - hold met at SS, TT and FF in both modes, no worse than +5 ps at FF
     - met; +5.3 ps (``func``) and +5.0 ps (``shift``) at FF
   * - fclk and lclk skew at most 80 ps with the SRAM pins counted,
       insertion at most 350 ps
     - fclk 62.9 / 310.6 ps, lclk 7.0 / 120.9 ps; the clock ECO changed
       nothing
   * - clock-pin slew at TT within 60 ps, SRAM pins included
     - 47.81 ps (registers, sign-off), 22.5 ps (SRAM pins)
   * - hold buffers under 8% (aim at most 4.5%), SLVT at most 28%, IR drop at
       most 3% per rail
     - 3.68%, 5.31%, 0.79% and 0.87%
   * - mutants at the bar on the new RTL
     - 29 of 30 and 20 of 20; the survivor (an SRAM gate's test enable held
       at 1, power only) is a row of ``signoff/pending``
   * - CI: lock, design and bench, and the flow through global placement
     - ``make ci``, rehearsed from a clean clone (README)

What stands is listed in the README and in ``full_run_17.rst``.

CI was rehearsed on commit 537395d (the release records, with the flow and
checks of 0aeb9c5 and the later make targets) from a fresh clone with an empty
HOME: ``.ci/run`` ended with exit 0 in 10 min 7 s. Later commits change only
the README and the specification.
