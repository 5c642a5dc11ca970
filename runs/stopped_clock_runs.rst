Stopped-clock runs on release 1.2's RTL
=======================================

The bench patch of release 1.3 (``eco/link_reset_tb.patch``) adds two steps
to the existing reset runs and a test-mode step to the ``fclk`` reset run:

- ``+test=reset_lclk``: ``lclk`` is stopped in mid-traffic, with an operation
  of the remote socket waiting at ``lnk_rx_op``, ``lrst_n`` is pulsed while it
  is stopped, and ``lclk`` starts again. The first access after the release
  must be taken.
- ``+test=reset_fclk``: ``lclk`` is stopped, ``frst_n`` is pulsed, and
  ``lclk`` starts again 60 to 120 cycles after the release.
- Both steps check at the ports that no global or link operation is granted
  first while ``lclk`` is stopped after a reset, that no word of the link is
  delivered twice or out of nothing, and that every response is explained.
- ``+test=reset_fclk`` then runs one local operation through the hub on
  ``scan_clk`` with ``test_mode`` at 1 and the functional clocks stopped, and
  pulses ``frst_n`` between ``scan_clk`` edges while a snoop and a combined
  response are valid. Every gated output must drop and come back unchanged.

The bench still has twelve runs.

On release 1.2's RTL
--------------------

``make eco-bench-fails`` builds the patched bench with release 1.2's RTL and
requires both reset runs to fail. The design's own assertion on the response
slots fires first, because the ``fclk`` side takes the stale, never-reset
freed pointer of the ``lclk`` side as returned credits, and its count wraps
a few ``fclk`` edges after the release::

   eco-bench-fails: reset_fclk on release 1.2's RTL: [3782000] %Error: ivh_link.sv:1080: Assertion failed in ivh_tb.dut.u_link.response_slots_bound: 'assert' failed.
   eco-bench-fails: reset_lclk on release 1.2's RTL: [2727000] %Error: ivh_link.sv:1080: Assertion failed in ivh_tb.dut.u_link.response_slots_bound: 'assert' failed.

With the assertions turned off at run time (``+verilator+noassert``) the
bench's own checks fail at the ports, 7 to 13 cycles later::

   reset_lclk: ERROR cycle 2461: first grant of op 1853 (source 16 tag 060 address aa35789544 command 00) while lclk is stopped after a reset at cycle 2437
   reset_lclk: ERROR cycle 2562: link snoop tag 05f address c23953ec24 command 13, expected op 2437 (source 16 tag 07f address 0723b7852d command 03)
   reset_lclk: ERROR cycle 2565: outgoing completion 0000000000000061 that no done link operation explains
   reset_fclk: ERROR cycle 3417: first grant of op 3676 (source 13 tag 21e address a9c9957b42 command 10) while lclk is stopped after a reset at cycle 3380
   reset_fclk: ERROR cycle 3420: link snoop tag 065 address bc10e1bb4b with nothing received
   reset_fclk: ERROR cycle 3431: combined response 1961 with no snoop slot due

The link snoops of ``reset_lclk`` are words of the inbound operation FIFO that
the reset should have emptied, delivered again once ``lclk`` ran. The same
runs with ``+seed`` 2 to 21 all failed both steps on release 1.2's RTL.

On the patched RTL
------------------

All twelve runs pass (``make eco-sim``, and the bench check of
``signoff/ivh_eco1.toml``). The two reset runs also passed with ``+seed`` 1 to
41. The locked bench passes all twelve runs on the patched RTL too, since its
first access is taken by the eighth cycle after a reset and its idle-slot check
starts at the twentieth.

The twelve runs took 2.7 to 3.5 s of wall time two at a time, against 2.3 to
3.3 s for the locked bench on release 1.2's RTL, far within the sign-off's
40 seconds. ``reset_fclk`` grew from 4,744 to 6,438 cycles and ``reset_lclk``
from 3,322 to 5,462.

Test-mode survivors
-------------------

Each test-mode mutant that survived release 1.2's bench (rows of
``signoff/pending``) was planted by hand in a copy of the patched RTL and run
with the patched bench. Each was caught:

.. list-table::
   :header-rows: 1

   * - survivor
     - first failing check
   * - test-mode select of a port release register stuck at 0
     - ``reqNN_ready fffe as frst_n rose``, and the bus valid after an ``frst_n`` pulse, on all 24 ports
   * - test-mode select of a port release register inverted (``--seed 5``)
     - the pulse checks on ports 16 to 23; on ports 0 to 15 the locked bench already fails it in ``func``
   * - test-mode select of the ``fclk`` reset synchronizer's output inverted
     - ``test mode: the request of agent 3 never reached the bus``
   * - scan clock input of the ``fclk`` clock mux stuck at 1 (``--seed 5``)
     - ``test mode: the request of agent 3 never reached the bus``

These hand-planted runs are not the sign-off's mutant draw, which draws its own
mutants from the patched RTL (``runs/eco_link_reset.rst``).
