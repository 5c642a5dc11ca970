Specification of the invalidation hub
=====================================

The hub ``ivh`` is the single ordering point for invalidation and ownership
traffic in one server socket. Sixteen agents (clusters 0 to 11, home agents 12
to 15) and the inter-socket link feed one arbiter, which places one operation
per ``fclk`` cycle on the snooped bus. The bus leaves the hub as four registered
copies, one per die quadrant. Every agent answers each snoop with a partial
response of done or retry a fixed window later, and the hub combines these and
broadcasts the combined response. Retried operations wait in four replay queues
on two-port SRAMs and come back at a raised priority. Operations and responses
of the other socket cross to and from the link through four two-clock SRAM
FIFOs on ``lclk``.

We implement the hub as one flat level in ASAP7 with eight macros, ``fclk`` at
1.111 ns (900 MHz), ``lclk`` at 1.000 ns and ``scan_clk`` at 10 ns. One
database is also signed off at a 1,000 MHz speed grade of ``fclk`` (see
`Speed grades`_). There is no
hierarchy, so timing needs no budgets between levels and the whole IR-drop
limit of the specification (3% per rail) belongs to this level. The hub must
place one snoop per cycle at every ``INGRESS_DEPTH`` from 2 to 6.

Ports, word formats, levels and registers are specified in the interface note,
*Interface of the invalidation hub*, and are not repeated here. The finding ids
in parentheses (O1, L4, R6) refer to the table in *Design review*.

Every size, delay and area in this note is a planning estimate until a run
measures it. Runs that measure them are recorded in ``runs/``.

Floorplan and clocking
----------------------

Floorplan
~~~~~~~~~

The die is a rectangle 1.2 wide to 1 high, sized for 54% utilization
(standard cells and macros over the core) at the trial netlist, and fixed at
RTL freeze. The core sits 2.16 um inside every die edge. Its size is derived
under `Sizes and margins`_.

- Agents 0 to 7 sit on the north edge and agents 8 to 15 on the south edge,
  west to east. Each agent's request and partial-response pins are placed
  together, and its ingress queue fills a band behind them.
- On the west edge, ``snp_nw`` and ``crsp_nw`` take the upper half and
  ``snp_sw`` and ``crsp_sw`` the lower half. ``fclk``, ``scan_clk``,
  ``test_mode``, ``scan_en``, ``frst_n`` and the scan ports sit between them.
- On the east edge, ``snp_ne`` and ``crsp_ne`` are at the top and ``snp_se``
  and ``crsp_se`` at the bottom. The link port, ``lclk`` and ``lrst_n`` are in
  the middle.
- The arbiter, the central bus register, the in-flight record and the
  combination logic are placed in the centre. The die centre lies on
  ``g_replay[2]``, so they can sit only around the replay row; the plan puts
  them in the band north or south of it. Placement does not hold them there
  (see `Placement steering`_), and each run record gives where they stand
  and their distances to the four bus copy registers.
- The four replay macros (``fakeregfile_128x64``, 8.36 by 33.6 um, every pin
  on one long side) stand in one row across the centre, west of the link
  columns. They form two facing pairs, one macro of each pair mirrored, so
  that each pair's pins share one channel. The row is only 33.6 um tall, so
  the ingress bands keep their depth at every ``INGRESS_DEPTH``.
- The four link macros (``fakeregfile_64x64``, 8.36 by 28 um) stand near the
  east edge in two columns of two, 56 um tall and centred on the link port.
  Their pins face a shared channel that holds the logic of both FIFO sides. A
  single column would be 112 um tall, nearly the whole core height (B1).
- Macros abut or keep channels of at least 14 um, because narrower channels
  get no tap cells.
- The snoop edge registers are placed against their pins: the ``snp`` and
  ``crsp`` quadrant registers and the partial-response capture. The snoop
  budgets leave 389 ps inside the block, so nothing else fits between these
  registers and the pins. The flow places every agent and snoop port buffer
  1 um inside its pin and the snoop registers 3 um inside, and holds them
  there through global placement. The floorplan check requires every ``snp``
  and ``crsp`` register and every ``prsp`` capture register within 10 um of
  its pin.
- The request port and ``ready`` registers are left to placement behind
  their buffers, since the request budgets leave 556 ps inside the block.
  Held at the edge (full run 9), they stretched each agent's entry flops over
  up to 50 um of the die's height, and the entry clock gates' branches ended
  30 ps late, so fclk skew reached 95.2 ps. The link port is left to
  placement too, because the link SRAMs stand against the east edge behind
  it.

Placement steering
~~~~~~~~~~~~~~~~~~

The plan holds the link unit in a placement region around its four SRAMs and
its port, and the arbiter, bus register and combination in a region in the
band north or south of the replay row, both during global placement only, so
that each agent's ingress logic lies behind its own pins. Trials of both
regions, recorded in ``runs/placement_trials.rst``, were not taken:

- The placer counts each cell with one site of padding on either side, which
  adds about a third to its area, and does not count the SRAMs inside a
  region. The link unit's 1,713 um2 (2,360 um2 padded) in the rows east of
  the replay row and between the ingress bands (3,626 um2 with the SRAMs,
  2,690 um2 without) left it 88% full, and the centre logic's 1,374 um2
  (1,829 um2 padded) fits one band beside the replay row only at 85% or more
  and with an ingress band under 20 um deep, against the 26.6 um that eight
  ingress units need at the placement density.
- With both regions, global routing met no overflow, but the link table's
  and completion paths missed setup at SS by 196 to 537 ps on the global
  routes, against +16.2 ps without regions.
- Regions for the ingress bands of both edges stopped global placement
  (GPL-0305), as sixteen ingress regions did in release 1.1.

A seed of global placement was tried too: each agent's ingress cells start
behind the middle of its eighth of its edge, 12 um inside the core, and the
centre logic and the link unit at points of their own. Without regions the
placer does not keep the seed, and the fclk skew after the tree rose to
85.6 ps. The release flow therefore places as release 1.1 did, with no region
and no seed, and the ingress bands are a listed miss (row ``ingress-bands``
of ``signoff/pending``). The region and seed settings stay in the flow, off,
so that each trial can be repeated.

Signals use M1 to M7. The router works on M2 to M7 and leaves M1 to the
cells' own pins. The power grid uses the M1 and M2 rails and straps up to M9,
and it is fed at modelled bump sites rather than along every top strap. The
bumps sit on a 25 um checkerboard centred on the die, and the M9 straps run in
VDD and VSS pairs 3 um apart at a 10.8 um pitch, starting at the core's west
edge. Every bump site therefore lies over a strap of each rail,
including the columns that the die edges cut in half. The static IR-drop
analysis adds 1.2 mW per replay macro and 0.8 mW per link macro to the power
of their typical-only Liberty views, so its figure is an estimate. The eight
SRAMs then draw about three quarters of the block's power through their M4
supply bars, so each SRAM gets a grid of its own: M5 pairs every 1.08 um
across the bars, and M6 and M7 pairs at half the core's pitch up to the M8
straps. The grid's
layers and the feed that the top must provide are given in *Integration of the
invalidation hub*, section Power grid.

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - enters
     - drives
   * - ``fclk``
     - 1.111 ns
     - west edge
     - everything except the ``lclk`` side of the link
   * - ``lclk``
     - 1.000 ns
     - east edge
     - link port registers, ``lclk`` sides of the four FIFOs, link ready
       synchronizer
   * - ``scan_clk``
     - 10 ns
     - west edge
     - every flop in shift

``fclk`` and ``lclk`` are asynchronous and cross only through the link FIFOs,
``ivh_sync`` and the reset synchronizers (section Link reset sequencing). An
``ivh_clock_mux`` at the root of each tree selects ``scan_clk`` when
``test_mode`` is 1, and no generated clocks are declared.
The ``func`` mode sets ``test_mode`` and ``scan_en`` to 0 and times ``fclk`` and
``lclk``. The ``shift`` mode sets ``test_mode`` to 1 and times ``scan_clk``
alone. Its SDC leaves ``scan_en`` free, so both the scan and the data input of
every flop are timed. Held at 1, ``scan_en`` would make OpenSTA drop the clock
gate's only rising arc and leave every register behind a gate untimed. Each
mode's case analysis leaves exactly one clock through each mux.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - place
     - work
   * - I0
     - north or south edge
     - request word into the port register
   * - I1
     - ingress band
     - queue write, enqueue pulse (registered with the port register) seen by
       the arbiter's local copy
   * - A
     - centre
     - grant: level maximum, rotating pick, pointer update, dequeue in the
       local copy, granted requester and entry index registered, in I1 at the
       earliest
   * - B
     - centre
     - payload read by the registered index into the central bus register,
       dequeue sent back to the band registered
   * - Q
     - west and east edges
     - four quadrant registers, on the ``snp`` pins in the next cycle
   * - P0
     - north or south edge
     - partial responses captured, ``PRESP_WINDOW`` = 8 cycles after the snoop
       was on the pins
   * - P1
     - centre
     - combination with the in-flight record and ``AGENT_MASK``
   * - R
     - west and east edges, centre
     - four ``crsp`` registers, and a retried entry written into its replay
       queue

A stage is the cycle at whose end its registers load. The grant loop (level
maximum, rotating pick, pointer update) closes in A. The arbiter reads only its
local copy of each requester's occupancy, level, replay-queue select and global
flag, because a loop through the edge bands does not fit in one cycle at SS
(B4). The enqueue pulse is registered with the port register, and the arbiter
can grant a new word in I1, the cycle of its queue write. An idle hub
therefore places a request word on the ``snp`` pins 4 cycles after its
handshake. The payload is read in B by the index that A registered. The entry
is written at the end of I1 and cannot be rewritten before B, so a dequeue in A never shifts the wrong word onto the bus (O1).

The in-flight record keeps each slot from the central bus register until its
combination, which is 11 slots. A retried entry leaves P1 with its retry count
raised by one and held at 15.

Latencies
~~~~~~~~~

Both latencies are counted from the cycle in which the partial responses are
on the ``prsp`` pins. The table follows operation X, granted in cycle 0, and
operation Y, granted in cycle 1. Both are retried and both map to the same
replay queue, which is otherwise empty.

.. list-table::
   :header-rows: 1

   * - event
     - X
     - Y, bypass
     - Y, through the SRAM
   * - grant (A)
     - 0
     - 1
     - 1
   * - on the ``snp`` pins
     - 3
     - 4
     - 4
   * - partial responses on the ``prsp`` pins (P0)
     - 11
     - 12
     - 12
   * - combination (P1)
     - 12
     - 13
     - 13
   * - ``crsp`` registers and replay write (R)
     - 13
     - 14
     - 14
   * - on the ``crsp`` pins
     - 14
     - 15
     - 15
   * - SRAM read
     -
     -
     - 15
   * - entry in the head flops at the end of
     - 13
     - 14
     - 16
   * - replay grant (A)
     - 14
     - 15
     - 17
   * - replay on the ``snp`` pins
     - 17
     - 18
     - 20
   * - cycles after its partial responses
     - 6
     - 6
     - 8

The combined response is on the pins 3 cycles after the partial responses
(bound 4). X bypasses the SRAM into the empty head and is back on the bus
6 cycles after its partial responses (bound 7).

Y reaches R in the cycle in which X's replay grant frees the head. A retried
entry bypasses the SRAM into whichever of the head and next flops is free or
being freed, whenever no older entry of its queue is in the SRAM or being read
from it (R6). Y is therefore granted one cycle after X and is on the pins 6
cycles after its own partial responses if it wins that grant, or 7 if the
boosted retry of another queue wins first. Through the SRAM it would take 8. The
condition on older entries keeps each queue in order.

The bound of 7 and its conditions are stated once in the interface note,
section Retries. The boost yields to a replay head of a higher level, so with
the three other queues replaying at level 3 in every free slot a retry into the
empty fourth queue ages to level 3 before it is placed (76 cycles after its
partial responses with ``AGE_STEP`` at 64, the bench's
``replay_latency_higher_heads_cycles``). This misses the requirements' bound.
A boost that also wins over replay heads of a higher level would meet it (6
cycles in the same case) and needs the reference model's priority check to
follow that rule.

Each replay queue keeps its head and next entries in flops and reads the SRAM
whenever next is free, so one queue alone issues one operation per cycle (B2).

Ready loop
~~~~~~~~~~

The ready loop of one agent (grant, dequeue, ``ready`` register, transfer,
port register, queue write, next grant) spans three cycles. The port register
holds a word while the queue is full, and ``ready`` is computed from the same
cycle's dequeue. One agent alone therefore streams one word per cycle at every
depth from 2 to 6 (O4).

Formats and levels
------------------

The request word, bus operation, combined response, link words and levels are
given in the interface note. A replay entry fills the 64-bit SRAM word exactly
with line address (40), command (5), source (5), tag (10) and retry count (4).
An operation of the link is stored as source 16 with the link generation in tag
bits 9:8.

The levels were chosen for these reasons:

- Remote completions sit at level 4, above every operation, because they
  depend on nothing and the other socket's agents wait for them (L1).
- A retry that bypassed the SRAM wins its first two cycles at the head over
  remote completions, link operations and ingress heads, unless a replay head
  of a higher level waits, which removes the boost. Without this boost the sustained workload
  measured a replay latency of 9 cycles. The boost is
  suspended while a head or a remote completion has waited a full ``AGE_STEP``
  at the top of its range, so a storm of retries cannot starve them (L1).
- A replay head starts at level 1, so that a retry beats the ingress heads and
  the replay bound holds under full ingress load.
- The retry count saturates at 15 and ``RETRY_STEP`` runs from 1 to 7, so every
  replay head reaches level 3 and none falls back (L2).
- ``AGE_STEP`` is at least 32 cycles, longer than any wait at one level under
  rotation among 22 requesters, so ageing raises only heads held back by
  higher levels.

Credits
-------

Nothing stalls after a grant, so every resource that an operation needs later
is reserved at its first grant. The arbiter counts the credits.

.. list-table::
   :header-rows: 1

   * - credit
     - count
     - taken at the first grant of
     - returned
   * - replay queue slot
     - 128 per queue
     - every snoop operation, in the queue that line address bits 1:0 select
     - at its done combined response
   * - outstanding table entry
     - 64
     - a global operation
     - by the link unit, at its remote completion
   * - outbound response FIFO slot
     - 62 of 64
     - an operation from the link
     - when the ``lclk`` side has read the response

- An operation holds its credits through every retry. A replay head never
  needs a new credit, so retries always find room and a stalled link never
  stops a replay queue (O5, L3).
- Configuration packets and remote completions take no credit.
- The two response slots left over are kept for the flush request and the
  flush acknowledge.
- The outbound operation FIFO (64 words) needs no credit of its own, because
  every word in it belongs to a live table entry. A flush breaks this, since
  it frees entries whose words may still wait in the FIFO. The link unit
  therefore returns the table credit of an entry answered by a flush only after
  its word, if one was written, has been read by the ``lclk`` side.
- A response slot comes back about 20 cycles after the first grant (R, the
  FIFO write, the ``lclk`` read and the Gray pointer on its way back), so 62
  slots let link operations alone run at one per cycle.

Order
-----

The order that the hub defines is the order in which operations are placed on
the bus and combined as done. Ingress queues issue in arrival order, but once
an older operation is retried a younger one of the same agent can be done
first (O3). An agent that needs one operation ordered before another holds the
younger until the older's done combined response. Retries of one line go to
one replay queue and replay in the order in which they were retried.

Global operations and the link
------------------------------

A global operation is one whose command has bit 4 set. When it is combined as
done here, the hub writes it into the outbound operation FIFO with its table
index (tag bits 5:0) and the table epoch (tag bits 7:6). The remote hub snoops it
as source 16 and returns a completion once its own combined response is done.
This hub reads source and tag back from the table, places a remote completion,
and frees the entry (O2). Responses never wait for operations in either
socket, so the link cannot deadlock on itself.

The following rules came from the second review.

- **Both sockets on one line (R1).** Line address bit 2 names the winning
  socket, compared with ``LINK_CTRL`` bit 1. A requester pending in the
  winning socket answers retry to the remote operation. One in the other
  socket answers done and retries its own request. This is an agent rule, and
  the hub does nothing special.
- **Table credit (R2).** A global operation reserves a table credit at its
  first grant and holds it until its remote completion. The table entry itself
  is written when the operation is sent.
- **Flush (R3).** The link runs a session that starts when
  ``LINK_CTRL.enable`` rises and again after a reset of either domain while
  enabled. At the start the hub sends a flush request, discards incoming
  completions until the acknowledge of its latest request, and makes no first
  grant of a global operation. The receiving hub answers every table entry
  with a remote completion marked retry, drops the completions and operations
  still queued for the link, advances its epoch and link generation, and sends
  the acknowledge. Flush messages leave from registers of their own and carry
  a session number, so all response slots are credits and a late acknowledge
  cannot end a newer flush. The interface note, section Link flush, gives the
  exact rules, which the message model needs (F1 to F7 in the protocol models
  section).
- **Link down (R4).** The link counts as down from a reset of either domain,
  or from a rising enable, until the acknowledge arrives. A global operation
  combined as done while the link is down is not sent. It gets a remote
  completion marked retry after its done combined response. With
  ``LINK_CTRL.enable`` at 0 the hub is alone, and the completion is not marked
  retry.

The generation is raised only by a flush request that this hub takes. An
operation keeps the generation in force when it arrived at ``lnk_rx_op``, even
if the fclk side reads it after a later flush request, because the lclk side
counts flush requests at the port and stores the count with every operation.

Epoch and generation have 2 bits each, because together with the table index
they must fit the 10-bit tag that a replay entry holds. Both wrap after four
steps. Four session starts while a word of an earlier session is still queued
or on the link are not a case we design for, and the session number (4 bits)
likewise assumes fewer than 16 requests while an old acknowledge is on its way.

Resets
------

Each domain's reset is asserted asynchronously and released through its own
``ivh_reset_sync``. Apart from these and the link ready synchronizer, every
flop has a synchronous reset, because the ASAP7 scan flop has no asynchronous
one. In test mode the reset pin bypasses the synchronizer.

No port accepts a transfer while the logic behind it is in reset (L5). Each
``reqNN_ready``, ``snp_Q_valid`` and ``crsp_Q_valid`` output (24 in all) is its
register ANDed with a port release register of its own, an ``ivh_port_release``
instance under the ``fclk`` reset synchronizer (``u_fclk_reset.release_port[i]``:
``i`` 0 to 15 for ``reqNN_ready``, 16 to 19 for ``snp_nw``, ``sw``, ``ne`` and
``se``, 20 to 23 for ``crsp`` in the same order). Each is cleared
asynchronously by ``frst_n`` and samples the synchronizer's second stage, so
every copy releases on the same edge, and never before the logic behind its
port. With E1 the first ``fclk`` edge that sees ``frst_n`` high, the internal
logic leaves reset at E3, and a gated output may first be 1 after E3. In test
mode the reset pin bypasses each copy, as it bypasses the synchronizer. The
copies are not scan flops. Each stands beside its output's pin, because the
pins of one edge spread over 105 um, and one shared flop gated all 24 outputs
through the tree that carries the synchronous reset of every ``fclk`` flop:
in release 1.1 (full run 11) the five worst ``fclk`` paths at SS all started
at that flop. Synthesis would merge the copies, which share their inputs, so
each copy's flop carries a keep, and the floorplan check counts 24.
``lnk_rx_op_ready``
and ``lnk_rx_rsp_ready`` are gated by a synchronizer in the ``lclk`` domain that
either reset asserts asynchronously. It is released only after the ``lclk``
side of the link FIFOs has left its emptying state (R5). Outbound ``valid``
outputs are low in reset. The first cycle after a reset ends, with ``ready`` at
1, accepts a transfer.

A reset of ``fclk`` alone has these effects:

- The ingress, arbiter, replay, bus, combine and configuration state, the
  table and the ``fclk`` sides of the four FIFOs are cleared.
- ``reqNN_ready`` and both ``lnk_rx`` ready outputs are held at 0.
- The ``lclk`` side learns of the reset through a synchronizer and empties
  its FIFOs.
- ``LINK_CTRL`` returns to 0, so no flush starts until software enables the
  link again.

A reset of ``lclk`` alone has these effects:

- The four link FIFOs are emptied and the ``lnk_rx`` ready outputs are held
  at 0. The emptying counts as reading, so response slots return.
- First grants of global and link operations are blocked, while replay heads
  keep running (R4).
- Operations that pass R meanwhile have their link writes dropped and their
  credits returned.
- Every table entry is answered with a remote completion marked retry (L4).
- ``LINK_STATUS`` bit 2 is set until the ``lclk`` side is out of reset. A flush
  then runs if the link is enabled.

Ingress traffic continues throughout an ``lclk`` reset, and ``reqNN_ready`` is
not affected.

Link reset sequencing
---------------------

Each side of the link FIFOs empties only on its own clock edges. The socket's
link layer stops ``lclk`` while the link is down, and a platform can stop it
across a socket reset too. If the ``fclk`` side left reset while a stopped
``lclk`` side still held its old pointers, it would read words of the receive
FIFOs that the reset should have emptied, and take a stale read pointer of the
transmit FIFOs for free space. Release 1.2 therefore required both clocks to
run while either reset was asserted. Since release 1.3, only ``fclk`` must run.

The ``fclk`` side of the link leaves reset only after the ``lclk`` side has:

- ``u_link.u_fclk_lclk_reset``, the synchronizer that releases the link reset
  into ``fclk``, is cleared by ``lclk_side_rst_n`` (the AND of the ``lclk``
  releases of ``lrst_n`` and ``frst_n``) in place of ``lrst_n``. Either reset
  clears this synchronizer at once, because both ``lclk`` synchronizers are
  cleared asynchronously by their pins. The ``fclk`` side takes its output
  only through ``u_fclk_lrst_sync`` (below).
- It releases two ``fclk`` edges after the ``lclk`` side, and
  ``u_fclk_lrst_sync`` two ``fclk`` edges later. While the ``fclk`` side's
  reset is low the ``fclk`` side of the FIFOs is held empty and the link counts
  as in reset
  (``LINK_STATUS`` bit 2 set, no first grant of a global or link operation,
  table entries answered with retry).
- The ``lclk`` side never waits for ``fclk``, so the two sides cannot wait
  on each other. ``fclk`` must still run while either reset
  is asserted. It is the memory controller's clock and runs whenever the socket
  does.
- In test mode the synchronizers are bypassed, so the synchronizer's output
  follows ``lrst_n & frst_n``.

After ``frst_n`` with both clocks running, the ``lclk`` side releases on its
second ``lclk`` edge and the ``fclk`` side four ``fclk`` edges later. The
interface (Resets) gives the cycles in which the link counts as in reset and
the ``fclk`` edge on which the fall of ``lrst_n`` reaches it. With ``lclk``
stopped after a reset, global operations wait until ``lclk`` has run two
edges, also with ``LINK_CTRL.enable`` at 0.

``lclk_side_rst_n`` is formed by ``lclk`` flops and clears two ``fclk`` flops,
so it is a reset crossing of its own, released by the synchronizer's two
stages. Its assertion needs no ``fclk`` edge, and many ``fclk`` registers keep
running through a reset of the ``lclk`` side alone (the table, the response
credits, the session state, the grant permissions and the ``fclk`` pointers).
If they took the fall directly, one ``fclk`` edge could catch some of them in
reset and others not, or leave one metastable. The two bits of a live table
entry could then become FREE or QUEUED instead of ANSWER, and the two branches
of the response count could return a wrong number of credits, both lost until
``frst_n``. We therefore pass the synchronizer's output through two more
``fclk`` flops (``u_link.u_fclk_lrst_sync``, without a reset of their own) and
feed ``in_reset`` and the ``fclk`` side's FIFO reset from them, so that every
running register sees both edges on the same ``fclk`` edge. Test mode bypasses
them with the other synchronizers.

The five synchronizers that carry ``lclk`` state into ``fclk`` (the two
receive write pointers, the two transmit freed counts, and the return of the
flush handshake toggle) have three stages. The ``lclk`` side's reset changes
that state on an ``lclk`` edge after its fall, which the first stage can take
on the first ``fclk`` edge. A third stage delays its use to the fourth
``fclk`` edge, by which time ``in_reset`` is set, even when the first flop of
``u_fclk_lrst_sync`` resolved late. The reads from the receive FIFOs are
therefore held before a reset pointer can reach them, and no register that
holds more than one bit samples the asynchronous fall. The extra stage adds one
``fclk`` cycle to the link's latency in each direction of a FIFO's flow
control.

The ``fclk`` side clears its FIFO pointers on the fourth ``fclk`` edge after
``lrst_n`` falls at the latest, up to three ``fclk`` periods later, and the
``lclk`` side must not read them before that. It leaves reset two ``lclk``
edges after ``lrst_n`` rises and takes the pointers one edge later, so
``lrst_n`` must stay low for at least three ``fclk`` periods less two ``lclk``
periods (1.33 ns at 900 MHz, 1.0 ns at the 1,000 MHz grade). The integration
note asks for 1.5 ns. The testbench holds ``lrst_n`` low for at least two
``lclk`` periods.

The project's reset crossing check (``make reset-crossings``) reads the
synthesized netlist under the ``func`` SDC and fails when a register cleared
asynchronously from another clock reaches anything but its own chain and a
synchronizer's first stage. The sign-off's crossings check stops at the
asynchronous clear and leaves reset-domain crossings out, so this check stands
in for that part. The ``func`` SDC already bounds every path from ``lclk`` to ``fclk`` by
1,000 ps with no hold check, which covers the recovery path. The sign-off
configuration lists the crossing with the reset scheme.

Synthesis keeps ``lclk_side_rst_n`` as one net, because it is the synchronous
clear of the ``lclk`` side. Release 1.3 made this change as an ECO on release
1.2's routed database. Release 1.4 carries it in the RTL and builds it from
synthesis.

Clock trees
-----------

Skew must stay within 80 ps per domain and insertion at most 350 ps at SS.
Clock wires are routed on M5 to M7. Flops stay LVT, and clock buffers, muxes
and ICGs may be SLVT. With every stage in LVT the insertion would be about
381 ps (B5), so we budget it by stage.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - at SS (ps)
   * - mux at the pin
     - ``ivh_clock_mux``, SLVT
     - 35
   * - trunk
     - three SLVT buffer levels
     - 130
   * - clock gate
     - ``ICGx1``, SLVT
     - 50
   * - leaf
     - two SLVT buffer levels
     - 90
   * - total
     -
     - 305

The ``lclk`` tree was planned for about 660 flops and four macro clock pins, so
it needs fewer levels. Full run 8 has 517 registers on it. The plan counted the clock
cells (about 600) as the only SLVT cells, near 1% of cells. Repair after the
tree and the threshold swaps after routing also take SLVT where LVT is too
slow, and full run 8 measured 4.84% of cells, against the specification's
28%. The threshold swaps take every func path under 27 ps of setup slack at
SS at the grade to a faster flavour where the cell keeps 30 ps of hold. The
27 ps are the release's aim of 25 ps and 2 ps for the routes of the clock slew
stage that follows. Full run 14 swapped 11 cells at an aim of 20 ps and ended
at +20.0 ps with 5.22% of the cells in SLVT.

The tree builder ends its H-tree at 15 sinks a leaf and leaves each leaf
buffer at a branch point. Behind the ingress entry clock gates, whose 80 flops
spread over about 40 by 56 um, such a leaf spanned up to 27 by 30 um, and its
far sinks missed the clock slew limit at TT in full run 8. After the tree,
every leaf behind a clock gate has its buffer moved to the middle of its
sinks, and a leaf that still reaches more than 14 um is cut in two, the second
half on a copy of the buffer fed from the same parent net.

The tree is balanced on the placement estimate, on which a long clock wire is
about half as slow as once routed and extracted. Where an agent's entry
registers spread across the die's middle, the one buffer under each entry gate
drives about a dozen leaf buffers over up to 40 by 80 um; in full run 13 that
stage took 70 to 94 ps routed against 48 ps estimated, and the routed fclk skew
read 97.4 ps. The flow therefore ends routing with a clock ECO in two rounds,
each on its own extracted wires. A clock gate whose latest sink lies more than
70 ps after the domain's earliest sink is clocked one level higher, from the
input of the buffer that drove it, where its earliest sink then still lies at
least 5 ps after the domain's earliest; otherwise the buffer under the gate is
split, and the half of its loads that is reached last gets a copy of it. A
change is made only where every path that it shortens keeps 10 ps of hold and
setup beyond the change, over the paths that do not start and end in the same
group; the scan chain's hops are left to the shift ECO that follows, which
repairs their hold. The 70 ps target leaves 10 ps of the requirement to the
later ECO routes. In full run 14 the two rounds lifted seven entry gates of
agents 6, 7 and 15 and split three gate buffers, and the routed skew read
67.7 ps with 319.5 ps of insertion.

The tree builder also hangs a few registers on a branch net beside the leaf
buffers that the branch drives, and these get the branch's arrival, one leaf
stage before the rest. In full run 22 four of them (a port release register,
a configuration register and two ingress read pointers) were the earliest
fclk sinks after the clock ECO, at 318.1 to 332.7 ps against 336.6 ps for the
next, and the skew read 95.8 ps. After the clock ECO, every register above
the leaves that lies more than 70 ps before the domain's latest sink moves to
the nearest leaf on its branch, where the paths into it keep 10 ps of hold and
the paths out of it 10 ps of setup beyond its later arrival.

The leaf split can still leave a sink far from its buffer. In full run 22 the
clock pin of ``g_ingress[7].u_ingress.entry[261]`` lay 18.7 um from its leaf
buffer and read 66.4 ps of slew at TT on the hand-off parasitics, against the
60 ps limit. After the threshold swaps, a last stage reads the routed wires
and moves every clock pin on a leaf net whose slew, the worst of the three
corners, is over 55 ps to the nearest leaf buffer of its branch that lies
nearer to it than its own. A register moves only where the checks that its new
arrival makes worse keep 10 ps in func and in shift, and every register on the
two leaves keeps 10 ps on all its paths, since their arrivals move with the
changed loads. Dummy loads move on the same terms for the registers beside
them. The stage stops with an error if a pin over 55 ps cannot move.

Each SRAM clock pin is driven by its own clock gate (see `SRAM clock
gating`_), and the gate is clocked one level above the leaf of the flops that
launch into its port, so that the pin arrives at leaf level. Before the tree
is built, the clock stage takes the sixteen gates' clock pins off the root
nets. Afterwards it hangs each gate on the parent net of its launch registers'
leaf (write data, address and enable for ``wclk``, read address and enable for
``rclk``) when that leaf's buffer is within 20 um of the pin, and otherwise on
the parent of the nearest leaf of flops on its own root. Leaves behind clock
gates are never used. The gate is placed at the pin, because a leaf that
reached one replay SRAM over 25 um arrived 95 ps after the earliest flop in
full run 1. A link macro's write clock sits on the writing domain's tree and
its read clock on the reading domain's. The macro inputs need 50 ps of hold in
a typical-only view, which the hold repair at each corner covers. Port
registers are held within 30 ps of the mean clock arrival, which the port
budgets below assume.

SRAM clock gating
-----------------

The Liberty view of each SRAM charges 1.345 pJ on every edge of ``rclk`` and
of ``wclk``, whether or not the port reads or writes. Up to release 1.3 all
sixteen clock pins hung on the free-running trees, which cost 2.42 mW per
``fclk`` pin and 2.69 mW per ``lclk`` pin:

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - count
     - free-running (mW)
   * - replay ``rclk``, ``wclk``
     - ``fclk``
     - 8
     - 19.4
   * - link ``fclk`` side
     - ``fclk``
     - 4
     - 9.7
   * - link ``lclk`` side
     - ``lclk``
     - 4
     - 10.8
   * - total
     -
     - 16
     - 39.8

That was 39.8 mW of the 64.95 mW that the workload run measured at TT in
``func`` (full runs 14 and 15). The 1.2 and 0.8 mW per macro of the
specification come on top and stay. The workload (10% global operations, 6%
retries, remote traffic on) writes and reads each link FIFO in about 5% of its
cycles, and every retry of that workload takes the replay bypass, so the
replay SRAMs are not accessed at all. Gated by their accesses, the sixteen
pins take about 1 mW, and we expect about 27 mW in all. The aim is at most
35 mW. Full run 17 measured 26.12 mW, of which 10.18 mW in the SRAMs.

Each SRAM wrapper therefore gates each port's clock by that port's access
enable:

- ``ivh_sram_clock_gate`` holds one ``ICGx8DC``. ``wclk`` is gated by the
  write enable and ``rclk`` by the read enable, so there are two ``fclk``
  gates per replay SRAM and one gate per clock per link SRAM. Both enables
  are existing conditions, and the macro's ``ren_in`` and ``wen_in`` are
  still driven by them.
- The gate opens in the cycle in which the enable is set up, the cycle in
  which the macro samples ``ren_in`` and ``wen_in``. No latency moves.
- An ``ICGx1`` would drive the 25 fF pin with about 120 ps of delay and 250 ps
  of slew at SS, over the macro's 227 ps transition limit. The ``ICGx8DC``
  takes 28 ps at SS and 16 ps at FF with 35 ps of slew at SS, close to the
  ``BUFx12`` leaf buffer (34 and 22 ps) that it replaces beside the pin. The
  clock stage gives it SLVT, as every other clock gate.
- The enable is timed at the gate's own clock pin, one leaf level before the
  flops, as a clock-gating check. Every enable starts at registers of the
  port's own domain (the replay pointers and counts, ``rx_*_valid_q``, the
  transmit FIFOs' ring state), not at pins.
- In ``shift`` the gates open with ``scan_en``, as every other gate. No SRAM
  is in a chain.

With both clocks running, every enable is low after either reset, so a macro
sees no edge until its first access. The exception is a receive FIFO whose
``lclk`` stopped while a receive word was valid. ``rx_*_valid_q`` has a
synchronous reset and keeps its 1 through the reset, so the first ``lclk``
edge after the restart writes that stale word into a slot that the same
edge's pointer reset leaves unreadable. This is harmless, and the same as
before the gates. The pin then rises once more than the port's accepted
transfers.

Scan
----

Every flop except those of the reset and link ready synchronizers and the 24
port release registers is an
``SDFH`` scan flop. There are 16 chains of balanced length, 841 or 842 flops
each at the frozen depth of 5 (every full run of the frozen RTL), so one load
takes about 8.4 us at 100 MHz. One lockup latch (``DLLx1``) joins the fclk and
lclk parts of the one chain that holds both. Every clock gate is an ``ICGx1``,
or an ``ICGx8DC`` in front of an SRAM clock pin, whose test enable is
``scan_en``, and ``scan_out`` is gated by ``test_mode``
so that it stays at 0 in ``func``.

- The ``lclk`` domain holds fewer scan flops than one chain (513 in full
  run 8). Chain 15 takes all of them after 328 ``fclk`` flops, and the other
  15 chains hold ``fclk`` flops only. That is the one place where a chain
  passes between the trees, and it has a lockup latch.
- A lockup latch (``DLLx1``) is clocked by the tree it leaves and passes data
  half a ``scan_clk`` period after the edge, so the insertion difference
  between the trees cannot break shift hold.
- Chains are ordered after the clock tree, by leaf cluster and then by
  location, so that shift hold is met mostly by clock-to-output.

Sizes and margins
-----------------

Flops and cells
~~~~~~~~~~~~~~~

The flop count follows from the storage of each unit at ``INGRESS_DEPTH`` 4.
The cell count assumes 3 cells per flop in storage units (flop, read
multiplexer, enable) and 8 in control units. The bus adds about 960 cells for
the 22-way payload multiplexer over 80 bits.

.. list-table::
   :header-rows: 1

   * - unit
     - count
     - flops
     - held in flops
     - cells
   * - ``ivh_ingress``
     - 16
     - 6,576
     - port register 81, four entries of 80, pointers and ``ready`` 10, each
     - 19,700
   * - ``ivh_arbiter``
     - 1
     - 383
     - local copies 141, age counters 21 x 8, level pointers 20, credits 45,
       grant 9
     - 3,100
   * - ``ivh_bus``
     - 1
     - 1,085
     - central register 67, quadrant registers 4 x 67, in-flight record
       11 x 68, configuration 2
     - 4,200
   * - ``ivh_combine``
     - 1
     - 170
     - partial-response capture 32, result with retry entry 66, ``crsp``
       registers 4 x 17, events 4
     - 1,400
   * - ``ivh_replay``
     - 4
     - 944
     - head and next 130, SRAM input registers 80, pointers 22, read state 4,
       each
     - 2,800
   * - ``ivh_link``
     - 1
     - 2,060
     - FIFO registers 4 x 185, port registers 262, table 64 x 16, session 34
     - 6,200
   * - ``ivh_cfg``
     - 1
     - 95
     - settings 29, counters 4 x 16, status 2
     - 800
   * - synchronizers
     -
     - 6
     - reset and link ready, not scanned
     -
   * - total
     -
     - 11,319
     -
     - 38,200

To the netlist's 38,200 cells, placement adds about 3,600 tap and end cells
(a tap every 25 um in each of 452 rows) and about 2,000 repair and clock buffers. Hold
repair adds about 3,000 more. That is about 46,800 cells at depth 4, within
3% of the planned 48,000. The flop count is 7% above the first estimate of
10,600, mostly in the in-flight record and the table.

Each step of ``INGRESS_DEPTH`` moves 16 x 80 = 1,280 flops, about 3,840 cells
and about 700 um2. The trial synthesis sets the depth whose count comes nearest
to 48,000 and fixes the core at 54% for it. The first synthesis and placements measured
42,453 placed cells at depth 4 and 43,671 at depth 5, before the clock tree
and hold repair, so depth 5 comes nearest and is the design's setting (run
record "First synthesis and the ingress depth").

.. list-table::
   :header-rows: 1

   * - depth
     - flops
     - cells, routed
     - cell area (um2)
     - utilization of the depth-4 core
   * - 2
     - 8,760
     - 39,100
     - 6,100
     - 46%
   * - 3
     - 10,040
     - 43,000
     - 6,800
     - 50%
   * - 4
     - 11,320
     - 46,800
     - 7,500
     - 54%
   * - 5
     - 12,600
     - 50,600
     - 8,200
     - 58%
   * - 6
     - 13,880
     - 54,500
     - 8,900
     - 62%

Area and outline
~~~~~~~~~~~~~~~~

At depth 4 the flops take 11,300 x 0.3645 = 4,120 um2 (``SDFHx1``), the other
logic about 26,900 x 0.09 = 2,420 um2, and taps and buffers about 260 um2.
That is 6,800 um2 before hold repair, and about 7,350 um2 with the hold budget
below. We carry 7,500 um2.

The macros take 4 x 8.36 x 33.6 + 4 x 8.36 x 28 = 2,060 um2. The core is
(7,500 + 2,060) / 0.54 = 17,700 um2, and at 1.2:1 that is about 146 by
122 um, or 452 rows of 0.27 um. The frozen netlist (commit 79c9d76) gave a
die of 151.362 x 126.090 um and a core of 147.042 x 121.770 um, or 451 rows.

The replay row is two pairs of 8.36 + 14 + 8.36 = 30.7 um with a 14 um gap,
about 75 um wide. The link columns with their shared channel are about 37 um
wide at the east edge. Centred in the remaining 109 um, the row keeps about
17 um on either side.

Ingress bands
~~~~~~~~~~~~~

One ingress unit at depth 4 holds 411 flops and about 820 other cells, so
411 x 0.3645 + 820 x 0.09 = 224 um2. Eight of them share 146 um of edge, which
is 12.3 um of rows at full density and about 20 um at a band density of 60%.
At depth 6 the unit grows to 311 um2 and the band to about 30 um, and at
depth 2 it shrinks to about 13 um.

Height at depth 4 is shared as two bands of 20 um, the replay row of 33.6 um
and 48 um for the centre logic and the channels around the row. At depth 6 the
centre keeps 28 um. At the frozen depth of 5, placement pads each cell, and
the band is about 26.6 um deep (`Placement steering`_).

The floorplan check measures each agent's ingress unit by the centroid of the
registers named under it (``g_ingress[a]``). The centroid must lie within the
agent's eighth of the core's width (18.4 um), widened by half an eighth
(9.2 um) on either side, and within 20 um of the agent's edge. A band filled
evenly to its depth of 26.6 um has its centroid 13.3 um deep, and one whose
deeper half holds more registers, as the head multiplexers pull them towards
the bus, lies up to about 20 um deep. Half an eighth lets a unit lean towards
a neighbour but keeps its centroid nearer its own pins than its neighbour's
centre. In release 1.1 (full run 11) the units of agents 12 to 15 lay 40 to
80 um west of their pins.

Speed grades
~~~~~~~~~~~~

``fclk`` is a quarter of the DRAM clock, so a socket with DDR5-8000 memory needs
the hub at 1,000 MHz. The block is therefore signed off at two grades of
``fclk`` from one final database, and the flow closes against the faster one.
Ports, outline, floorplan, memories, modes and the other clocks are the same
at both grades.

.. list-table::
   :header-rows: 1

   * - grade
     - ``fclk`` period
     - func SDC
     - sign-off configuration
   * - 900 MHz (the specification's)
     - 1.111 ns
     - ``constraints/ivh_func.sdc``
     - ``signoff/ivh.toml``
   * - 1,000 MHz
     - 1.000 ns
     - ``constraints/ivh_1000_func.sdc``
     - ``signoff/ivh_1000.toml``

Each grade's SDC sets the period and sources the common ``func`` constraints,
which take the agents' budgets as shares of the period, because the agents run
on ``fclk`` too. The snoop interface gets 65% and the request ports 50%,
rounded down to whole picoseconds. The link ports stay at 400 ps each way, as
``lclk`` does not change, and ``shift`` is the same at both grades. The grade's
design file passes the testbench the 1.000 ns period, so its power run, toggle
check, coverage and mutants all run at the grade.

.. list-table:: ``fclk`` budgets at the two grades (ps)
   :header-rows: 1

   * - item
     - 900 MHz
     - 1,000 MHz
   * - period
     - 1,111
     - 1,000
   * - ``prsp*`` input, ``snp_*`` and ``crsp_*`` output delay
     - 722
     - 650
   * - left inside the block for the snoop ports
     - 389
     - 350
   * - ``req*`` input and output delay
     - 555
     - 500
   * - left inside the block for the request ports
     - 556
     - 500
   * - minimum input delay of ``prsp*`` and ``req*``
     - 60
     - 60

Every internal setup budget is wider at 900 MHz, and hold does not depend on
the period, but the 900 MHz configuration is still run on every release
because it is the specification's sign-off. The IR-drop analysis of the grade
scales the macro powers with their clocks, 1.34 mW per replay SRAM and
0.85 mW per link SRAM.

Timing repair may use SLVT from placement on. On the placement estimate of
the grade's first trial, repair with LVT and RVT alone ended 58.7 ps short,
and with SLVT it met the grade with 227 threshold swaps
(``runs/grade_trial.rst``). SLVT stays under 28% of the cells, and its leakage
is part of the measured power. Full run 18 closed the grade at +20.1 ps at SS
with 5.74% SLVT cells, and drew 28.66 mW on the workload at 1.000 ns against
26.20 mW at 1.111 ns (estimates).

Snoop port timing
~~~~~~~~~~~~~~~~~

The snoop interface takes 722 ps of the 1,111 ps period outside the block,
which leaves 389 ps inside (350 of 1,000 at the 1,000 MHz grade, where the
table below leaves 166 ps for the output wire and 232 ps for the input
wire). Port budgets count from the mean clock arrival at
the port registers. Cell delays below are for LVT at SS, with the 5% late
derate applied.

.. list-table::
   :header-rows: 1

   * - item (ps)
     - ``snp`` and ``crsp`` out
     - ``prsp`` in
   * - inside the block
     - 389
     - 389
   * - setup uncertainty
     - 33
     - 33
   * - register offset from the mean arrival
     - 30
     - 30
   * - clock to output of ``SDFHx1``
     - 84
     -
   * - port buffer at 5 fF
     - 37
     - 30
   * - setup of ``SDFHx1``
     -
     - 25
   * - left for the wire
     - 205
     - 271

The margin holds only with the registers against their pins and no logic
between register and pin. The partial responses are combined in P1, one cycle
after the capture.

At FF the partial-response inputs arrive at least 60 + 14 = 74 ps after the
mean clock edge, while the capture register needs its hold (10 ps), the hold
uncertainty (10 ps) and up to 30 ps of late offset, 50 ps in all. In ``func``
these ports need no hold buffers, and one ``HB4xp67`` added where a register
lands late (about 66 ps at SS) still leaves over 200 ps. The ``shift`` mode
needs them all the same (below).

Request and link ports
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port (ps)
     - period
     - inside
     - left for the wire
     - hold at FF
   * - ``reqNN_valid``, ``reqNN_data`` in
     - 1,111
     - 556
     - 400, after the port register's hold multiplexer (35)
     - 60 ps minimum, no repair
   * - ``reqNN_ready`` out
     - 1,111
     - 556
     - 340, after the reset AND (32)
     -
   * - ``lnk_*`` in
     - 1,000
     - 600
     - 485, or 419 with one hold cell
     - 0 ps minimum, one ``HB4xp67`` each
   * - ``lnk_*`` out
     - 1,000
     - 600
     - 419, or 387 for the gated ``ready``
     -

Inputs lose the uncertainty (33 or 30 ps), the register offset (30), the port
buffer (30) and the setup (25). Outputs lose the uncertainty, the offset, the
clock to output (84) and the port buffer (37). The link inputs have no minimum
delay, so each of the 132 needs about 36 ps of hold delay at FF.

In ``shift`` every port has 3.0 ns each way against ``scan_clk``. The
request and partial-response inputs have the 60 ps minimum of ``func``, and
every other input 0 ps. ``scan_en`` is left free in ``shift``, so the mode
also times capture, in which the agents' registers launch these inputs on the
same tree as in ``func``. During shift proper ``scan_en`` deselects every data
input that they reach. The reference register sits at the mean ``scan_clk``
arrival over both trees, and the lclk registers, whose tree is shorter (full
run 10 in ``func`` at SS: 126.7 against 341.5 ps of insertion), pull that mean
early. Releases up to 1.5 gave these inputs 0 ps in ``shift``. With the
request and partial-response registers 218.5 to 246.2 ps after a reference at
195.0 ps at FF (full run 10), each input then took about 55 ps of hold delay
in ``shift``, two ``HB4xp67`` on the ``func`` path as well.

The shift hold repair runs in sessions that time ``shift`` alone, where every
path has nanoseconds of setup slack. Left to itself it puts the delay at the
first driver of the path, the port, so every load of the bit is delayed, the
decode registers of the request word included. In full run 10 two
``HB4xp67`` on the port net of ``req09_data[1]`` added 219.9 ps at SS, and the
func path to ``push_global`` met setup by 2.2 ps. Every hold repair therefore
holds the wire from each input to its port buffer, so that the delay goes on
the branch that needs it. The shift ECO also leaves alone every net of a func
path with less than 120 ps of setup slack at SS, which a func session lists on
the same extracted wires, because one ``HB4xp67`` adds about 110 ps there. The
scan inputs have no budget in func, where they are only bounded like the
resets.

Hold-buffer budget
~~~~~~~~~~~~~~~~~~

Hold buffers must stay under 8% of standard-cell area on the routed netlist.
Against the 6,800 um2 before repair that is 544 um2, and we budget 550 um2 by
source. The cell areas are those of the kit's ``HB`` delay cells, whose
delays at FF are 14 to 38 ps.

.. list-table::
   :header-rows: 1

   * - source
     - paths
     - delay to add at FF
     - repair
     - area (um2)
   * - SRAM inputs, write masks tied high
     - 632
     - about 33 ps
     - one ``HB4xp67``
     - 65
   * - scan shift between leaf clusters
     - about 500
     - up to 25 ps
     - one ``HB3xp67``
     - 45
   * - link inputs at 0 ps
     - 132
     - about 36 ps
     - one or two ``HB4xp67``
     - 30
   * - request and partial-response inputs at 60 ps
     - 1,328
     - none within 30 ps of the mean
     - for late registers only
     - 20
   * - other paths
     - short paths with skew (synchronizers, head and next moves, record)
     -
     -
     - 250
   * - reserve
     -
     -
     -
     - 140
   * - total
     -
     -
     -
     - 550

The SRAM figure rests on the leaf rule above. A launch flop gives 37 ps of
clock to output at FF against 50 ps of macro hold, 10 ps of uncertainty and
10 ps of skew. Without the shared leaf the skew could reach 80 ps, and each
input would need about three ``HB4xp67``. Repair at that skew, with untreated
scan and link paths, would have used about 89% of the budget before any
functional path (B3).
Scan shift needs repair only where a chain passes between leaf clusters,
because chains are ordered after the tree. The lockup latches are not counted
as hold buffers.

The hold-buffer share script reports the routed figure by these sources,
with the input ports split into the agents' inputs, the link inputs, the scan
inputs and the other inputs. Up to release 1.5 ``shift`` held every input to
a 0 ps minimum, so the agents' inputs took the delay that ``func`` does not
need (full run 18: 204.4 um2, 2.31 points, of 350.8 um2 in all). With the
60 ps minimum in both modes the budget above holds for them in ``shift``
too. Full run 20 measured 185.2 um2 in all (2.13% of cell area):

.. list-table::
   :header-rows: 1

   * - source
     - budget (um2)
     - full run 20 (um2)
   * - SRAM inputs
     - 65
     - 24.3
   * - scan shift
     - 45
     - 84.4
   * - link inputs
     - 30
     - 6.9
   * - request and partial-response inputs
     - 20
     - 33.1
   * - scan and other inputs
     -
     - 2.0
   * - other paths
     - 250
     - 34.5
   * - total
     - 550
     - 185.2

The agents' inputs exceed their 20 um2 because the shift ECO counts their
budget from one reference register for all three corners, which sits 25.5 ps
before the mean at SS, and mends a few ps with an ``HB4xp67`` (211 of their
324 buffers). Scan shift exceeds its share as in every release since full run
9, within the reserve.

.. include:: spec_protocol.rst
