Protocol models
---------------

The ordering, replay and link rules of the hub are checked in two Murphi
models. The message model follows the messages between agents, two hubs and
the link. The pipeline model follows one hub's arbitration and replay pipeline
cycle by cycle.

``make model`` builds both with rumur, compiles the generated C with
``gcc -O2 -mcx16`` and runs each configuration on two threads for at most five
minutes. It is not part of CI, because the whole target takes over an hour
from a clean build directory, most of it in the C compiler.

Each model is run as it stands and in copies with one rule undone
(``model/model.mk`` sets the constants). Such a copy must end with the error
that the rule prevents, so every check below has been seen to fail.

The models were planned ahead of the arbiter, replay and combine RTL, but they
landed after it. The RTL of every unit was added at commit e651743, and the
arbiter and replay queues changed once more at 8ed857d (the replay boost).
The models followed at 8f7a8a1, and this section at c42844a. The message model
then failed on the link flush as the interface note stated it, in seven ways
(F1 to F7 under `Counterexamples`_). Commit 79c9d76 fixed all seven in the
interface note, section Link flush, and in the RTL of the link unit
(``ivh_link``). The link unit already took an operation's generation in port
arrival order (F3) from commit 883824b, but the interface note did not state
it until 79c9d76. The bench cases that the seven counterexamples became were
added at e26a442. The arbiter, replay and combine RTL has not changed since
the models landed.

Message model
~~~~~~~~~~~~~

``model/ivh_messages.m`` holds two sockets, each with a hub and two agents.
Agents are a scalarset, so states that differ only by agent names are merged.
Each hub has one ingress queue per agent, one replay queue with two credits, a
window of two snoops between bus and combination, the table of outstanding
global operations, the replay, table and response credits, its four link FIFOs
and its link session (epoch, generation, flush state). An fclk reset clears a
hub together with its agents. An lclk reset empties that hub's link FIFOs and
is released in a later step, so the fclk side keeps running through it.

Every agent request is an ownership request for a line, and it is global,
because both sockets share the lines. The interface specification leaves the
agents' side to the agents, so the model uses these agent rules:

- A requester answers retry to a snoop of another local agent on its line when
  its own operation was placed earlier and is not yet combined, or is combined
  done and waits for its remote completion. Otherwise it answers done.
- An owner answers done to any other snoop of its line and writes the line
  back.
- A requester that sees a remote operation (source 16) on its line answers
  retry in the winning socket (line address bit 2 equal to ``LINK_CTRL``
  bit 1) once its own operation has been placed at least once. In the other
  socket it answers done and issues its own request again when the remote
  completion comes, whether or not that is marked retry.
- A requester becomes owner at a remote completion that is not marked retry,
  and writes the line at once, so a stale copy always differs from the last
  written value.
- An agent holds a younger operation until the older one has a remote
  completion not marked retry.

Agents answer a snoop from their state at the point where it is placed on the
bus, which is the order in which they see the bus.

.. list-table:: Message model checks
   :header-rows: 1

   * - property
     - form
   * - at most one owner of a line across both sockets
     - invariant
   * - a new owner reads the last written value, and an owner's copy is the last written value
     - error in the completion rule, invariant
   * - no operation of an agent completes before an older one of the same agent
     - error in the completion rule
   * - replay, table and response credits balance with the operations that hold them
     - invariants
   * - no ingress, replay, link FIFO or table overflow
     - errors in the write rules
   * - no message that its receiver does not expect (a combined response for an operation not on the bus, a remote completion for one not done locally, an acknowledge outside a flush)
     - errors in the receive rules
   * - from every state, a state with every operation finished can be reached
     - liveness, with rumur's deadlock detection

Four configurations are run:

- ``messages`` has one line, one table entry per hub, both hubs starting
  their flush, and one lclk reset of hub 0 at any point.
- ``messages-socket1`` is the same with the lclk reset in hub 1.
- ``messages-fclk`` is the same with one fclk reset of either hub instead.
- ``messages-lines`` has two lines, one won by each socket, the link already up
  and no reset.

An lclk reset of either hub in one run took 241 seconds, too close to the
limit, so it is split by hub.

Left out of the message model:

- A table of two entries per hub ran past five minutes, so each hub has one.
  Two lines are only run with the link up and no reset, and one run has at
  most one reset.
- Both hubs start just after ``LINK_CTRL.enable`` rose. A hub with the link
  disabled completes global operations on its own, so two sockets are not
  coherent until both links are enabled. A first run that started disabled
  found two owners at once for that reason. Clearing ``LINK_CTRL.enable``
  while the link is up is not modelled.
- An agent answers when the snoop is placed. A version in which agents
  answered at any point before the combination ran past five minutes.
- Configuration packets, ``AGENT_MASK``, missing partial responses, retry
  counts, levels and the four replay queues (one queue stands for all).
- With the checked hold rule an agent has one operation open at a time, so
  the order check only acts in the run with the weaker rule (M1).

Pipeline model
~~~~~~~~~~~~~~

``model/ivh_pipeline.m`` steps one hub through fclk cycles. In each cycle the
environment chooses an arrival (at the ingress queue or the link), the partial
responses of the snoop that reaches R, whether a remote completion returns and
whether the link side reads a response. The model holds:

- the ingress queue (depth 2), with the arbiter's local copy of its occupancy
  updated by the grant and by a registered enqueue pulse, and the payload read
  in B by the index registered in A
- the replay queue with head and next flops, an SRAM of two entries with a read
  latency of one cycle, a read issued whenever a flop will be free, and the
  bypass of a retried entry into whichever flop is free or being freed when no
  older entry is in the SRAM or being read
- the link operations (head and next) and the remote completions
- replay credits per queue, table credits and response credits, taken at the
  first grant and held until done (a table entry until its remote completion,
  a response slot until the link side reads it)
- levels (remote completions 4, replay heads min(3, 1 + count / step), the
  rest 0), ageing by one level per ``AGE_STEP`` cycles of waiting, and rotation
  with one pointer per level
- the slot pipeline A, B, Q, the ``snp`` pins, the window, P0, P1 and R

Operations are a scalarset of three. A retried entry goes into the replay
queue in R and can be granted in the next cycle, so it is on the ``snp`` pins
6 cycles after its partial responses were on the ``prsp`` pins. The arbiter
reads the replay head flops directly. A registered copy, as used for the
ingress queues, would add a cycle and make this 7.

.. list-table:: Pipeline model checks
   :header-rows: 1

   * - property
     - form
   * - every live operation is in exactly one place, and a finished one is nowhere (no loss, no duplication)
     - invariants
   * - replay credits balance with the operations that hold them, and the SRAM never overflows
     - invariant, error
   * - read data and a bypassed entry always find a free flop
     - errors
   * - the arbiter's copy of the ingress queue is exact, and B never reads an empty queue
     - invariant, error
   * - the replay head is filled whenever its queue holds entries, so one queue alone issues one operation per cycle
     - invariant
   * - a retried operation that met no older entry in its queue's SRAM never waits through a cycle in which the bus is idle, which gives 6 cycles from the partial responses when nothing competes and keeps the second of two back-to-back retries at 6
     - error at its grant
   * - an eligible head is granted within ``WAIT_LIMIT`` cycles
     - invariant, one run for each requester

``WAIT_LIMIT`` is 9 cycles in the model. A head at level 0 reaches level 3
after three age steps of 2 cycles, then waits for at most two other requesters
at level 3 and one remote completion. The worst wait found for the ingress head
is 3 cycles, and a run with the limit at 2 fails.

Left out of the pipeline model:

- It has one ingress queue, one replay queue and three operations. Two replay
  queues ran past five minutes, so rotation between replay heads at one level
  is not checked.
- The window is 1 cycle instead of 8, retry counts stop at 4 with a step of 2,
  and ``AGE_STEP`` is 2 cycles instead of at least 32. The window changes how
  many operations are in flight, not the path from the partial responses back
  to the bus.
- Three operations cannot keep the bus busy, so no head waits long, and the
  starvation of finding L1 does not occur even without ageing. That case stays
  with the bench run ``+test=livelock``.
- The stalls of an lclk reset (no first grants of global and link
  operations), configuration slots, and the link FIFOs behind the credits.

Decisions
~~~~~~~~~

These points are not settled by *Interface of the invalidation hub* or the
rest of this specification, and the models use the choice given here.

- A pending requester of the winning socket is one whose operation has been
  placed at least once. With the reading "whose request has been sent", the
  hubs deadlock (M4).
- For global operations the hold rule of an agent runs to the remote
  completion, not to the done combined response (M1).
- An lclk reset answers the table entries of operations already sent. A global
  operation still in a replay queue holds only its table credit, takes its
  entry when it is combined done, and gets a remote completion marked retry if
  the link is down or flushing then.
- The table entry is chosen when the operation is combined done. The arbiter
  only counts table credits.
- The losing socket's requester issues its request again after any remote
  completion, as the interface specification says, and M2 shows that it must.
- The replay SRAM read takes one cycle, and the arbiter sees the replay head
  flops without a registered copy.

The flush exchange as *Interface of the invalidation hub*, section Link flush,
first stated it fails in the message model in several ways (F1 to F7 below).
We found a set of rules that passes, and the model checks with them. That
section now states all seven for the hardware, and the link unit implements
them, with a 4-bit session number, a 2-bit epoch and a 2-bit link generation:

- Flush requests and acknowledges are sent from registers of their own, not
  through the response FIFO, so all 64 response slots can be credits. A
  repeated request replaces one not yet sent. A hub that takes a flush request
  drops the completions still queued in its outbound response FIFO, because
  the remote hub discards everything before the acknowledge, and sends the
  acknowledge ahead of any later completion.
- Flush messages carry a session number kept in flops that neither reset
  clears. An acknowledge names the request it answers, and a hub ends its flush
  only on the acknowledge of its latest request.
- An incoming operation takes its generation in port arrival order, not when
  the arbiter takes it (*Interface of the invalidation hub*, section
  Generation and epoch).
- A global operation combined as done while its hub is flushing gets a remote
  completion marked retry and is not sent, as during an lclk reset.
- A hub that is flushing and receives a flush request that starts a session of
  the remote hub sends its own request again.
- A hub that takes a flush request also drops the operations waiting in its
  outbound operation FIFO, whose table entries it answers in the same step.
- The epoch has more than one bit. The hub carries a 2-bit epoch in tag bits
  7:6 and a 2-bit generation in tag bits 9:8, and the model runs with the same
  widths. The model does not show how many bits are enough without a bound on
  resets.

Counterexamples
~~~~~~~~~~~~~~~

Each row is a ``make model`` run that must fail, with the gist of its trace
and the bench case that it becomes. M rows undo a rule of the message model,
P rows one of the pipeline model, F rows one of the flush rules above.

.. list-table::
   :header-rows: 1

   * - id
     - run
     - trace
     - bench run
     - bench case
   * - M1
     - ``hold-until-combined``
     - An agent holds its younger operation only until the older one is combined done. The older global operation then gets a remote completion marked retry and is issued again, and the younger one completes first.
     - ``+test=reset_lclk``
     - A global operation combined done before ``lrst_n`` falls gets a remote completion marked retry after its done combined response, while a younger operation of the same agent is on the bus.
   * - M2
     - ``loser-keeps``
     - A requester of the losing socket answers done to the winner's operation but keeps its own, which was already done in the winning socket. Both become owners, and the second reads a stale value.
     - ``+test=link``
     - Global operations of both sockets on one line, with the losing socket's operation done remotely before the winner's arrives.
   * - M3
     - ``winner-never``
     - Requesters of both sockets answer done to each other's remote operation, and both become owners.
     - ``+test=link``
     - As M2, with both operations done locally before either crosses the link.
   * - M4
     - ``winner-before-grant``
     - Lines 0 and 1 are won by sockets 0 and 1. Each hub's only table entry is held by an operation on the line won by the other socket, which the other socket retries because one of its agents has a request for that line waiting in ingress for a table credit. No operation can finish.
     - ``+test=global_table``
     - Both tables full of global operations on lines won by the other socket, with winning requesters waiting in ingress. Every operation must still complete.
   * - M5
     - ``credit-at-retry``
     - A replay credit taken at the first retry instead of the first grant. With two table entries and one replay credit, the second operation retried in a hub finds none (finding O5).
     - ``+test=link_stall``
     - ``lnk_tx_op_ready`` low while global operations are retried. No replay queue overflows and the queue behind keeps moving.
   * - P1
     - ``pipeline-credit-at-retry``
     - The same as M5 in the pipeline, with three operations in flight for a queue of two credits, all retried.
     - ``+test=escalation``
     - More retries into one queue than it has credits, from operations granted before any retry.
   * - P2
     - ``pipeline-no-bypass``
     - A retried entry written into the SRAM of an empty queue leaves the head empty for two cycles, so the operation is on the ``snp`` pins 8 cycles after its partial responses (finding B2).
     - ``+test=replay_order``
     - Single retries and two back-to-back retries to an empty queue, ``FIGURE replay_latency_cycles`` at most 7, retries of one line in order.
   * - P3
     - ``pipeline-wait-bound``
     - With the wait limit below the worst wait found (3 cycles), the ingress head waits past it while other requesters are served.
     - ``+test=livelock``
     - A retry storm on one line while a writeback and a remote completion wait. Both are served.
   * - F1
     - ``flush-in-fifo``
     - Flush messages in the response FIFO. Hub 1 holds its own request, then takes hub 0's request and queues an acknowledge and a repeated request. Hub 0's lclk is reset, and its new request makes hub 1 queue a fourth flush message behind the two kept slots.
     - ``+test=link_stall``
     - ``lnk_tx_rsp_ready`` low while the remote hub restarts twice.
   * - F2
     - ``no-session-numbers``
     - Hub 0's fclk is reset after its first flush request reached hub 1. Hub 1's acknowledge of that request ends hub 0's second flush, and the acknowledge of the second request then arrives outside a flush. In the hub, hub 0 would send global operations that hub 1 takes before the second request, and hub 1 would drop their completions.
     - ``+test=reset_fclk``
     - ``frst_n`` pulsed while the link's flush is in progress. The first global operation after the flush completes.
   * - F3
     - ``stamp-when-taken``
     - An operation of one hub waits in the other hub's inbound FIFO while a flush request overtakes it on the response path. The receiver stamps it with the new generation when it takes it and answers it, and the stale completion matches the sender's new table entry, whose index and epoch are the same. With one table entry, the freed entry's operation is still queued for the link and the next global operation overflows the outbound FIFO. An earlier version of the model with two entries gave two owners from the same trace.
     - ``+test=reset_fclk``
     - ``frst_n`` pulsed while ``lnk_rx_op`` holds operations of the remote socket. No completion of an operation sent before the reset is accepted afterwards.
   * - F4
     - ``send-while-flushing``
     - A global operation granted before an lclk reset is combined done during the flush that follows. It is sent, the remote hub answers it before it takes the flush request, and the flushing hub discards the completion. The table entry is never freed.
     - ``+test=reset_lclk``
     - Global operations in the replay queues when ``lrst_n`` rises. Each gets exactly one remote completion.
   * - F5
     - ``no-second-request``
     - A flush acknowledge owed to the remote hub is lost when this hub's lclk is reset, and the remote hub stays in its flush for good, granting no global operation.
     - ``+test=reset_lclk``
     - ``lrst_n`` pulsed just after the remote hub's flush request arrived. Both hubs report the link up afterwards.
   * - F6
     - ``no-purge``
     - A flush answers a table entry whose operation is still in the outbound operation FIFO. The reissued operation takes the freed entry, and its link write overflows the FIFO.
     - ``+test=link_stall``
     - ``lnk_tx_op_ready`` low with the table full, then a remote restart, then the agents reissue.
   * - F7
     - ``one-bit-epoch``
     - Hub 1's fclk is reset while an operation of hub 0 is on its way, and hub 1 snoops and answers it after the reset. Hub 0 then takes two flush requests from hub 1 (the restart and the repeated request), which bring its epoch back to the value that the operation carried. The stale completion matches hub 0's next entry and makes its agent owner without a snoop in socket 1, and the following global operation overflows the outbound FIFO. Two restarts do the same without the repeated request.
     - ``+test=reset_fclk``
     - Two ``frst_n`` pulses in the remote socket while this socket's global operations are outstanding. No stale completion is accepted.

Results
~~~~~~~

The figures are from the last full ``make model`` on two threads, recorded at
commit 7582ff3 (exit 0, 64 minutes, with the 2-bit epoch and generation of the
hub). The models have not changed since. Seconds are the verifier's own
count and include the liveness pass. The same run of ``messages`` with an lclk
reset in either hub had 2,868,294 states and took between 172 and 241 seconds
on a busy machine.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - seconds
     - result
   * - ``messages``
     - 1,487,489
     - 128
     - no error
   * - ``messages-socket1``
     - 1,589,371
     - 121
     - no error
   * - ``messages-fclk``
     - 1,775,909
     - 224
     - no error
   * - ``messages-lines``
     - 284,126
     - 13
     - no error
   * - ``pipeline`` (ingress head watched)
     - 854,051
     - 38
     - no error
   * - ``pipeline-replay``
     - 856,575
     - 40
     - no error
   * - ``pipeline-link``
     - 853,504
     - 47
     - no error
   * - ``pipeline-completions``
     - 852,940
     - 41
     - no error
   * - ``hold-until-combined`` (M1)
     - 807,249
     - 25
     - order error, as expected
   * - ``loser-keeps`` (M2)
     - 14,231
     - 0
     - stale value, as expected
   * - ``winner-never`` (M3)
     - 13,169
     - 0
     - stale value, as expected
   * - ``winner-before-grant`` (M4)
     - 295,950
     - 15
     - liveness violated, as expected
   * - ``credit-at-retry`` (M5)
     - 475
     - 0
     - no replay credit, as expected
   * - ``pipeline-credit-at-retry`` (P1)
     - 2,323
     - 0
     - no replay credit, as expected
   * - ``pipeline-no-bypass`` (P2)
     - 64
     - 0
     - empty replay head, as expected
   * - ``pipeline-wait-bound`` (P3)
     - 2,842
     - 0
     - wait bound exceeded, as expected
   * - ``flush-in-fifo`` (F1)
     - 833
     - 0
     - response FIFO overflow, as expected
   * - ``no-session-numbers`` (F2)
     - 1,125
     - 0
     - acknowledge outside a flush, as expected
   * - ``stamp-when-taken`` (F3)
     - 509,468
     - 12
     - operation FIFO overflow, as expected
   * - ``send-while-flushing`` (F4)
     - 200,693
     - 30
     - liveness violated, as expected
   * - ``no-second-request`` (F5)
     - 622,113
     - 33
     - liveness violated, as expected
   * - ``no-purge`` (F6)
     - 4,348
     - 0
     - operation FIFO overflow, as expected
   * - ``one-bit-epoch`` (F7)
     - 427,603
     - 10
     - operation FIFO overflow, as expected
