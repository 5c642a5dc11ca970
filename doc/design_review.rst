Design review
=============

The plan was reviewed before any design work, against the requirements and the
plan alone. Each finding is a concrete case that the plan got wrong, and each
changed the plan as stated in the fix column. Findings O1 to O5 concern
ordinary operation, L1 to L5 limits, errors and mode changes, and B1 to B5 the
budgets. R1 to R6 come from a second review of the plan, which covered the
link, the resets and the replay bypass.

Bench runs are named by their ``+test`` plusarg. "Passes" means that the run
passed in the sign-off of full run 8 (commit 56c0ed1), on the RTL in the
testbench check and on the synthesized and final netlists in the gate-level
simulation. CI repeats the testbench check at every landing
(``make check-design``). ``make model`` last ran in full at commit 7582ff3,
and the models have not changed since (protocol models section of the
specification, Results). Physical runs are recorded in ``runs/``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - The dequeue in A moves the queue head before B reads the payload.
       Agent 5's X is granted in cycle 10, Y becomes the head, and B puts Y on
       the bus, so X is lost and the queue slips by one.
     - high
     - A registers the granted requester and entry index, and B reads the
       entry by that index. It cannot be rewritten before B. Replay and link
       heads keep head and next in flops.
     - ``+test=stream``, in which one agent streams distinct operations back
       to back and each must appear once, in order, on all four copies,
       passes.
   * - O2
     - A global operation of agent 3 is snooped remotely as source 16 and
       retried there. Its replay entry has no room for "3", so the remote
       completion returns to the wrong agent or to none.
     - high
     - A 64-entry table of outstanding global operations (source, tag) in the
       sending hub. The link tag carries the table index, and the completion
       reads source and tag back.
     - ``+test=global_table``, with equal tags from several agents, some
       retried remotely, and each completion naming the right source and tag,
       passes. ``make model``, message model, passes.
   * - O3
     - Agent 3 queues A, then B. A is retried and B is done, so B completes
       before A, against the order of the ingress queue.
     - high
     - The defined order is the order of done placements. An agent that needs
       A before B holds B until A's done response. Retries of one line stay in
       order in one replay queue.
     - Rule in the interface note, Retries. ``+test=replay_order`` with A
       retried and B done passes. ``make model`` checks order with this agent
       rule and passes.
   * - O4
     - At ``INGRESS_DEPTH`` 2 one agent alone gets 2/3 or 1/2 of the slots,
       because its ready loop spans three cycles.
     - medium
     - The port register holds a word while the queue is full, and ``ready``
       is computed from the same cycle's dequeue.
     - ``make depth`` runs ``+test=stream`` at depths 2 and 6 and requires 1.0
       operation per cycle. It measured 1.000 at both depths at commit
       2e5a07a. At the design's depth of 5, ``+test=stream`` measured 1.0 in
       full run 8.
   * - O5
     - A retried global operation at the head of replay queue 1 waits for an
       outbound credit, and everything behind it waits far past 7 cycles.
       With credits returned on leaving, 129 writes can meet 128 slots.
     - high
     - Credits are taken at the first grant and held through every retry
       until done or sent. Replay heads need no credit.
     - ``+test=link_stall``, with the outbound link held not ready while
       global operations retry, checks for no loss, no overflow and the queue
       behind moving. The testbench run passes. ``make model``, pipeline model,
       passes.
   * - L1
     - Circulating retries at level 1 and above take every slot. Ingress heads
       and link responses never win, so a remote completion waits for good
       while its agent keeps retrying (livelock).
     - high
     - Remote completions at level 4. Every head rises one level after
       ``AGE_STEP`` cycles (at least 32), up to 3.
     - ``+test=livelock``, a retry storm on one line while a writeback and a
       remote completion wait, passes. ``make model``, pipeline model with the
       property that every head is served, passes.
   * - L2
     - A 4-bit retry count wraps from 15 to 0 and drops its head from level 3
       to 1. Steps of 8 to 15 never reach level 3, and step 0 is undefined.
     - high
     - The count saturates at 15. The step runs from 1 to 7, 0 reads as 1, and
       the level is min(3, 1 + count / step).
     - ``+test=escalation``, one operation retried 20 times at step 7 and at
       step 1 with level and bus order checked against the reference model,
       passes.
   * - L3
     - The outbound operation FIFO fills during a long remote stall. A retried
       global operation at a replay head waits for a credit, its queue fills
       behind it, and no credit can return (deadlock).
     - high
     - As for O5, with the table credit of R2.
     - ``+test=link_stall``, with ``lnk_tx_op_ready`` low for 2,000 cycles
       under retries and then released, passes. Every operation completes.
   * - L4
     - An ``lclk`` reset alone returns every link credit while 13 link
       operations still hold theirs, so 77 responses meet 64 slots. Remote
       completions of global operations sent before the reset are lost.
     - high
     - Credit holders in flight keep their credits and return them as they
       pass R, with their link writes dropped. Every table entry gets a remote
       completion marked retry.
     - ``+test=reset_lclk``, with ``lrst_n`` pulsed in mid-traffic and credits
       in flight, passes. It checks for no overflow, retry completions and the
       first access after the reset.
   * - L5
     - ``frst_n`` falls mid-cycle while ``req03_valid`` is high. The registered
       ``ready`` still reads 1, the agent counts the transfer, and the
       synchronously reset port register drops it. The link port stays ready
       for 2 to 3 ``lclk`` cycles after an ``fclk`` reset.
     - high
     - Each ``ready`` is its register ANDed with the asynchronously asserted
       output of the reset synchronizer of every domain behind the port.
       Outbound valids are low in reset.
     - ``+test=reset_fclk`` and ``+test=reset_lclk``, each reset alone at
       random phases in mid-traffic, pass. The four-state Icarus reset run
       (``make fourstate``, in CI and in ``make signoff``) finds no control
       output unknown after either reset, alone or together. It passed in
       full run 8 and failed on its planted fault.
   * - B1
     - Four link macros in one column stand 112 um tall in a core of about
       115 um. They cut through the ingress bands and wall the east quadrant
       registers off on M1 to M4.
     - high
     - Link macros in two columns of two (56 um) with pins facing a shared
       channel. Replay macros in one row as two facing pairs (33.6 um).
     - Run record "Placement at depth 5 with the replay boost", with a
       placement picture. The floorplan check (macro positions, orientation,
       channels of 14 um or abutted) runs in CI on the placed database
       (``make check-floorplan``) and in ``make signoff`` on the final one.
       Both passed in full run 8, and the run with planted faults failed.
   * - B2
     - Counted from the partial responses, a retry into an empty queue takes
       8 cycles (bound 7), and a queue with one head register issues only two
       operations in three cycles.
     - high
     - The retry bypasses the SRAM into the empty head in R. Head and next are
       flops, and the SRAM is read whenever next is free. Latencies count from
       the ``prsp`` pins.
     - ``FIGURE replay_latency_cycles`` at most 7 in ``+test=workload`` and
       ``+test=replay_order``, which also drains one queue at one operation
       per cycle. Every run that prints the figure gave 6 in full run 8, with
       the replay boost of the specification's level rules (the workload gave
       9 before it).
   * - B3
     - Hold repair on the 632 SRAM inputs (50 ps hold in a typical-only
       view), on scan shift paths and on the 0 ps link inputs uses about 89%
       of the 8% budget before any functional path.
     - medium
     - Write masks tied high, ``HB`` delay cells allowed, each SRAM clock pin
       on its launch flops' leaf, chains ordered after the tree, and hold area
       budgeted by source in the specification.
     - Hold-buffer share script on the routed netlist, by source
       (``make hold-share-final`` in ``make signoff``). Full run 9 measured
       3.94% of standard-cell area (ports 2.46%, SRAM inputs 0.26%, scan
       0.91%, other 0.32%), within the 8% budget. The port share grew from
       0.10% (full run 3) with the shift ECO, which repairs every input
       against the locked 0 ps shift minimum with a 15 ps margin.
   * - B4
     - The grant loop reads head state in the edge bands and dequeues back
       there. With 220 um of wire and 23 logic levels it is 92 ps short at SS
       in LVT.
     - medium
     - The arbiter keeps a local copy of occupancy, level, queue select and
       global flag, updated by the grant and by registered enqueue pulses. The
       dequeue goes back registered.
     - Sign-off setup at SS on extracted wires. Full run 9 meets it with
       +1.2 ps on its worst path, inside a replay queue, so every path of the
       grant loop has at least that slack. On the global routes of the
       closure trials all 50 worst fclk paths ran through the arbiter's local
       copies, repaired to a 15 ps margin.
       ``make depth`` streamed at 1.000 at depth 2 (commit 2e5a07a).
   * - B5
     - Clock insertion at SS with a mux and an ICG stage in LVT is about
       381 ps, over 350.
     - medium
     - Insertion budgeted by stage, clock wires on M5 and above. Flops stay
       LVT, and clock buffers, muxes and ICGs may be SLVT.
     - Skew and insertion script per domain at SS, after the tree and its
       repair and on the routed, extracted database (``make
       clock-report-tree`` and ``clock-report-final`` in ``make signoff``),
       and the SLVT share script (``make slvt-share-final``). Full run 8
       measured fclk skew 65.6 ps and insertion 295.5 ps, lclk 25.7 and
       138.9 ps, and SLVT 4.84%. Full run 9 missed fclk skew with 95.2 ps,
       with the request port registers held at the edges. Full run 10, with
       them left to placement, measured fclk skew 73.8 ps and insertion
       341.5 ps, lclk 14.6 and 126.7 ps. The SRAM clock pins far from a leaf have a
       ``BUFx12`` of their own, which took fclk skew from 95.0 ps (full
       run 1) within the limit.
   * - R1
     - Agents of both sockets have global operations pending on one line. If
       both answer retry to the remote operation, both retry for good. If both
       answer done, each socket takes the line.
     - high
     - Line address bit 2 names the winning socket (``LINK_CTRL`` bit 1 is the
       identity). A requester pending in that socket answers retry, one in the
       other answers done and retries its own. This is an agent rule, and the
       hub is unchanged.
     - ``+test=link``, with bench agents that follow the rule, passes.
       ``make model``, message model with two sockets, passes.
   * - R2
     - A global operation's outbound credit returned at its link write, while
       its table entry stayed busy until the remote completion. With 64
       entries outstanding, a new global operation found no entry at R, where
       nothing can wait. A response slot returned at the write likewise let
       responses overfill the FIFO.
     - high
     - A global operation reserves a table credit at its first grant and holds
       it until its remote completion. The arbiter counts these credits and the
       link unit returns them. Response slots return when the ``lclk`` side has
       read the entry.
     - ``+test=global_table``, with the table full while the remote side
       answers slowly, and ``+test=link_stall`` pass.
   * - R3
     - After a reset of one hub, the other hub's table holds entries that the
       reset hub has forgotten, and their agents wait for good. A late
       completion of an old entry can also complete another operation that
       reuses its index.
     - high
     - A flush request and acknowledge at every session start, sent from
       registers of their own with a session number. The receiver answers its
       table with retry completions, drops what is queued for the link,
       advances its epoch (tag bits 7:6) and its link generation (tag bits 9:8
       of received operations). Stale completions and responses are dropped.
     - ``+test=reset_fclk``, ``+test=reset_lclk`` and ``+test=link`` with the
       enable rising pass, with the bench cases of flush findings F1 to F7.
       ``make model``, message model, passes.
   * - R4
     - An ``lclk`` reset stopped every grant of a global operation, so a
       retried one at a replay head stopped its queue and the retries behind it
       missed the 7-cycle bound. A global operation done while the link was
       down had no completion, and its agent waited for good.
     - high
     - Only first grants of global and link operations are blocked, and replay
       heads keep running. A global operation combined as done while the link
       is down gets a remote completion marked retry.
     - ``+test=reset_lclk`` passes.
   * - R5
     - The ``lnk_rx`` ready outputs followed the reset synchronizers alone.
       After an ``fclk`` reset they rose while the ``lclk`` side was still
       emptying its FIFOs, and a word accepted then was lost.
     - high
     - An ``lclk``-domain synchronizer, asserted asynchronously by ``frst_n``
       and ``lrst_n``, gates these outputs and is released only after the
       ``lclk`` side has left its emptying state.
     - ``+test=reset_fclk`` and ``+test=reset_lclk``, first access after each
       reset, pass. The four-state Icarus reset run (``make fourstate``, in CI
       and in ``make signoff``) finds no control output unknown after either
       reset. It passed in full run 8 and failed on its planted fault.
   * - R6
     - Two retries to one queue arrive a cycle apart. The first bypasses into
       the empty head, but the second finds it occupied, goes through the SRAM
       and is on the ``snp`` pins 8 cycles after its partial responses.
     - high
     - A retried entry bypasses into whichever of head and next is free or
       being freed, while no older entry is in the SRAM or being read from
       it. The second retry then takes 6 cycles, or 7 after one lost grant.
     - ``+test=replay_order``, back-to-back retries to one queue with order
       and ``FIGURE replay_latency_cycles`` checked, passes with 6 cycles.

Not adopted
-----------

With L1 it was suggested that a replay head start at the ingress level. We
kept level 1. At level 0 a replay head competes in rotation with up to 21 other
heads, so the 7-cycle replay bound would fail under ordinary ingress load.
Ageing and the level-4 remote completions remove the starvation instead.
