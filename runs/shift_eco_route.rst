Shift ECO route on full run 10
==============================

Both rounds of the shift ECO (``6_2_eco_shift`` and ``6_2_eco_shift2``) were
run alone on full run 10's ``6_1_fill.odb``, at 8 threads, with the stage
recipes from ``make -n`` and commit 574cbca. That commit also carries the
shift SDC with scan_en free and scan_en among the inputs repaired with the
port hold margin. No other stage was run.

Cause
-----

In full run 10 the first round's detailed route stopped three times, each
time in its first pass::

   [ERROR DRT-1231] Pin g_ingress\[14\].u_ingress.entry\[244\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin g_ingress\[15\].u_ingress.entry\[264\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin g_replay\[2\].u_replay.g_slot\[1\].slot_data\[9\]$_DFF_P_/SE does not have access point

The ECO's placement was not involved. No cell within 1 um of the three flops
was added, moved or resized, and none of the 715 changed cells lay in the
router windows beyond the wire ends described below. The pins had access
before the ECO. The main route had stored an access point for each, and the
ECO route's own pin access reported ``#stdCellPinNoAp = 0``.

What the three pins share is a kept scan enable wire (net8856, net8933 and
net8942, about 54 loads each) that ends on the SE pin's M2 bar with no
extension, exactly on an edge of the router's first-pass windows. These
windows are 7 by 7 global-route cells of 570 nm, laid from the origin, so
their edges fall at multiples of 3,990 nm. The ends lie at x = 47,880 (twice)
and x = 23,940, and the windows on the far side hold a 5 to 23 nm sliver of
the pin but not its chosen access point. The main route's passes had left 10
such flush ends on SDFHx1 pin bars, all on edges of its own windows: 3 of the
first pass and 7 of the third, whose windows are offset by 5 cells. The first
pass of an ECO route returns to the first pass's windows, and its three flush
ends on a standard cell pin were the three that stopped. A fourth end there
(entry[326], net8686) carries the usual half-width extension into the next
window and did not stop the route. Each retry in full run 10 destroyed the
wires of the stopped pin's cell and moved the stop to the next of the three.

The same stop was repeated on main's stage with the new SDC: the route
stopped at ``entry[244]/SE`` in its first pass, as the first try of full run
10 did. The new stage's route section, given that database without the step
below, stops the stage::

   [ERROR FLW-0093] detailed route failed, see build/failcheck/6_2_eco_shift_route.log: child process exited abnormally

Fix
---

Before the route, the stage now destroys every kept wire that ends flush on
a first-pass window edge inside one of its net's pins, and routes it again.
The retry loop is gone, and a failed route stops the stage. On full run 10's
database the check flagged the three scan enable nets and the four nets into
``wmask_in[32]`` of the replay SRAMs, whose wires end at the centre of that
pin, which lies on a window edge. Those four were routed back to the same
wires, in both rounds.

Result
------

.. list-table::
   :header-rows: 1

   * - shift ECO
     - full run 10
     - this run
   * - first round, repairs
     - 68 slew misses (78 buffers, 11 resized), 626 hold buffers at 625
       endpoints
     - 68 slew misses (78 buffers, 11 resized), 627 hold buffers at 646
       endpoints
   * - first round, nets routed again
     - 718, then 3 times 5 more
     - 719 and 7 at window edges
   * - first round, route tries
     - 4 (3 stopped with DRT-1231)
     - 1
   * - first round, router violations after passes 0 to 2 and at the end
     - 2,190, 120, 96; 0
     - 2,083, 132, 84; 0
   * - first round, run time
     - 1,498 s
     - 992 s
   * - worst shift hold after the first round (second round's extraction)
     - -8.4 ps at FF, SRAM ``wdata_in[17]``
     - -8.8 ps at FF, SRAM ``wdata_in[17]``
   * - second round
     - 1 hold and 1 slew buffer, 2 nets routed again, 1 try, 0 violations,
       666 s
     - 1 hold and 1 slew buffer, 2 nets and 4 at window edges routed again,
       1 try, 0 violations, 794 s
   * - worst shift hold after the second round (flow extraction)
     - +5.1 ps at FF (SS +23.0, TT +11.9)
     - +5.1 ps at FF (SS +23.6, TT +11.9)

The run times depend on the machine's load, which other runs shared. Pin
access alone took 3 min 23 s here against 2 min 17 s in full run 10.

Not run or unchecked
--------------------

- The sign-off was not run on these databases, and the later stages (Vt
  swaps, GDS, views) were not run. Shift hold after the second round was
  read on both databases as the stage reads it first, from the flow's own
  extraction with the shift SDC and without the port hold margin.
- How the router picks a pin for a window was not read in its source. The
  cause above rests on the geometry of the three stops, the one flush end that
  did not stop, and the route on the first try once the wires were destroyed.
- Flush ends on the edges of the later passes' windows were left in place.
  The first round here routed with 7 of them on SDFHx1 pins without a stop.
