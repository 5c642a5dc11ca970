Interface of the invalidation hub
=================================

The hub ``ivh`` is the ordering point of one socket. Sixteen agents send
requests, the hub places one operation per ``fclk`` cycle on the snooped bus,
every agent answers each snoop with a partial response, and the hub broadcasts
the combined response. Operations of the other socket arrive over the link and
are snooped here as source 16. This note gives what is seen at the ports and in
the configuration registers, fully enough to verify the hub from outside.

Cycle numbers below are ``fclk`` cycles. "On the pins in cycle t" means that
the hub drives the value from the rising edge that starts cycle t, and an input
"in cycle t" is sampled at the rising edge that ends cycle t.

Ports
-----

Agent ``NN`` is ``00`` to ``15``. Agents 0 to 11 are cluster ports, 12 to 15 the
memory home agents. Quadrant ``Q`` is one of ``nw``, ``sw``, ``ne``, ``se``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``fclk``
     - in
     - 1
     -
     - fabric clock, 900 MHz, or 1,000 MHz at the faster speed grade
   * - ``lclk``
     - in
     - 1
     -
     - link clock, 1,000 MHz, asynchronous to ``fclk``
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``frst_n``
     - in
     - 1
     - async
     - reset of the ``fclk`` domain, active low
   * - ``lrst_n``
     - in
     - 1
     - async
     - reset of the ``lclk`` domain, active low
   * - ``reqNN_valid``
     - in
     - 1
     - fclk
     - request word valid
   * - ``reqNN_data``
     - in
     - 80
     - fclk
     - request word
   * - ``reqNN_ready``
     - out
     - 1
     - fclk
     - the hub accepts a word in this cycle
   * - ``prspNN_valid``
     - in
     - 1
     - fclk
     - partial response valid
   * - ``prspNN_retry``
     - in
     - 1
     - fclk
     - 1 for retry, 0 for done
   * - ``snp_Q_valid``
     - out
     - 1
     - fclk
     - bus operation valid
   * - ``snp_Q_data``
     - out
     - 66
     - fclk
     - bus operation
   * - ``crsp_Q_valid``
     - out
     - 1
     - fclk
     - combined response valid
   * - ``crsp_Q_data``
     - out
     - 16
     - fclk
     - combined response
   * - ``lnk_rx_op_valid``, ``lnk_rx_op_data``
     - in
     - 1, 64
     - lclk
     - operation of the remote socket
   * - ``lnk_rx_op_ready``
     - out
     - 1
     - lclk
     -
   * - ``lnk_rx_rsp_valid``, ``lnk_rx_rsp_data``
     - in
     - 1, 64
     - lclk
     - response or control message from the remote socket
   * - ``lnk_rx_rsp_ready``
     - out
     - 1
     - lclk
     -
   * - ``lnk_tx_op_valid``, ``lnk_tx_op_data``
     - out
     - 1, 64
     - lclk
     - global operation of this socket
   * - ``lnk_tx_op_ready``
     - in
     - 1
     - lclk
     -
   * - ``lnk_tx_rsp_valid``, ``lnk_tx_rsp_data``
     - out
     - 1, 64
     - lclk
     - response or control message to the remote socket
   * - ``lnk_tx_rsp_ready``
     - in
     - 1
     - lclk
     -
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test, where ``scan_clk`` clocks every flop and the resets bypass their synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - 1 in shift
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - chain outputs, held at 0 while ``test_mode`` is 0

Every port is a plain valid/ready handshake, and a word moves on a rising edge
at which both ``valid`` and ``ready`` are 1. The hub never makes an outgoing
``valid`` depend on the same cycle's ``ready``, and keeps the word stable until
it moves. The snoop and combined-response copies have no ready, so agents
must take them.

All four quadrant copies of a bus or combined-response word are equal and on
the pins in the same cycle.

Port timing
-----------

Budgets are the delay outside the block, counted from the mean clock arrival
at the port registers. The agents' budgets are shares of the ``fclk`` period,
so they differ between the two speed grades. The ports, their protocol and
the link budgets do not.

.. list-table:: Port budgets in ``func`` (ps)
   :header-rows: 1

   * - ports
     - clock
     - 900 MHz, max
     - 1,000 MHz, max
     - min
   * - ``reqNN_valid``, ``reqNN_data`` in
     - ``fclk``
     - 555
     - 500
     - 60
   * - ``reqNN_ready`` out
     - ``fclk``
     - 555
     - 500
     - 0
   * - ``prspNN_valid``, ``prspNN_retry`` in
     - ``fclk``
     - 722
     - 650
     - 60
   * - ``snp_Q_*``, ``crsp_Q_*`` out
     - ``fclk``
     - 722
     - 650
     - 0
   * - ``lnk_*`` in and out
     - ``lclk``
     - 400
     - 400
     - 0

In ``shift`` every port has 3,000 ps maximum each way against the mean
``scan_clk`` arrival at the registers, at both grades. The request and
partial-response inputs keep their 60 ps minimum there, because in capture the
agents' registers launch them as in ``func``. Every other port has a 0 ps
minimum in ``shift``.

Formats
-------

Request word (``reqNN_data``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 4:0
     - command
   * - 14:5
     - tag
   * - 54:15
     - line address
   * - 62:55
     - register index (configuration only)
   * - 63
     - write flag (configuration only)
   * - 79:64
     - write data (configuration only)

Command ``5'h1F`` is a configuration packet. Every other command is a snoop
operation, and the hub reads only bit 4 of it. With bit 4 set the operation
is global and must also be snooped in the remote socket. The operand bits
(79:55) are ignored for snoop operations.

Bus operation (``snp_Q_data``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - kind (0 snoop, 1 configuration return, 2 remote completion)
   * - 6:2
     - command
   * - 11:7
     - source (agent 0 to 15, or 16 for the link)
   * - 21:12
     - tag
   * - 61:22
     - line address
   * - 65:62
     - retry count

A configuration return carries command ``5'h1F``, retry count 0, and the
register's value in line address bits 15:0 (bits 37:22 of the word) with zeros
above. A remote completion carries the source and tag of the global operation
that it completes, command and retry count zero, and line address bit 0 set
when the remote side did not complete the operation (the agent must then issue
it again). Line address bits 39:1 are zero.

Combined response (``crsp_Q_data``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - retry
   * - 5:1
     - source
   * - 15:6
     - tag

Link operation word (``lnk_tx_op_data``, ``lnk_rx_op_data``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 39:0
     - line address
   * - 44:40
     - command
   * - 54:45
     - tag
   * - 63:55
     - 0

Link response word (``lnk_tx_rsp_data``, ``lnk_rx_rsp_data``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - completion tag, as received in the operation, with bits 9:8 zero
   * - 10
     - completion retry flag, set when the operation was not completed and must be issued again
   * - 12:11
     - message type (0 completion, 1 flush request, 2 flush acknowledge)
   * - 63:13
     - 0

In flush messages the low bits carry the session fields instead of a tag:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - session number of the request, or of the request that an acknowledge answers
   * - 4
     - restart flag, set when the request starts a session of its sender (0 in acknowledges)
   * - 10:5
     - 0

Outgoing link operations carry the index of the hub's table of outstanding
global operations in tag bits 5:0 and the table epoch in bits 7:6, with bits
9:8 zero. An incoming operation is snooped with tag bits 9:8 replaced by the
receiving hub's link generation, and its completion returns tag bits 7:0 as
received.

Normal operation
----------------

Requests
~~~~~~~~

An agent may send while ``reqNN_ready`` is 1. The hub keeps each agent's words
in an ingress queue of ``INGRESS_DEPTH`` entries (2 to 6, 5 in this design) and
places them on the bus in arrival order. While the head waits for a missing
credit (below), the words behind it wait too.
``reqNN_ready`` never depends on ``reqNN_valid``. A single agent with no
competition streams one word per cycle at every queue depth.

Bus slots
~~~~~~~~~

Every cycle carries at most one operation, on all four ``snp_Q`` copies. The
arbiter chooses among 22 requesters: 16 ingress queues, 4 replay queues, the
link's operations and the link's responses (remote completions). Each
requester's head has a level:

.. list-table::
   :header-rows: 1

   * - requester
     - level
   * - remote completion
     - 4
   * - replay queue head
     - min(3, 1 + retry count / step), then ageing
   * - ingress queue head, link operation
     - 0, then ageing

The step is ``RETRY_STEP`` (1 to 7, 0 reads as 1). A head that has waited
``AGE_STEP`` cycles at its level without a grant rises one level, up to 3. A
step lowered below the time a head has already waited at its level raises it
in the next cycle. The
arbiter serves the highest level and rotates within it. After a grant to
requester i, the search at that level starts at i + 1.

Every retried operation that bypassed the SRAM is granted ahead of remote
completions, link operations and ingress heads in its first two cycles at the
head, unless a replay head of a higher level competes. This includes a retry
that reaches the head as the older head is granted. Of two boosted heads in one
cycle, the one of the lower replay queue wins. The boost keeps the replay
latency bound under load. It is suspended while any head, or a remote
completion, has waited a full ``AGE_STEP`` at the top of its range, so every
head is still served in bounded time. The suspension ends one cycle after the
last head that caused it is granted.

Partial and combined responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every agent whose bit is set in ``AGENT_MASK`` must answer each snoop slot
(kind 0) with ``prspNN_valid`` = 1 exactly 8 cycles after the slot was on the
``snp`` pins (``PRESP_WINDOW``). The combined response is retry if any masked
agent answers retry or fails to answer, and done otherwise. It is on the
``crsp`` pins 3 cycles after the partial responses, carrying the slot's source
and tag. Configuration returns and remote completions get no partial and no
combined response.

A partial response that arrives in a cycle for which no snoop slot is due, or
from an agent outside the mask, is ignored and counted in
``UNEXPECTED_COUNT``. A missing partial response from a masked agent is counted
in ``MISSING_COUNT``.

Retries
~~~~~~~

A retried operation goes to the replay queue named by line address bits 1:0,
with its retry count raised by one and held at 15. It comes back on the bus
with the same command, source, tag and address. If its queue holds nothing
older and no other boosted retry competes, it is on the ``snp`` pins 6
cycles after its partial responses. When its queue is otherwise empty it is on
the pins within 7 cycles, unless a replay head of a higher level waits in
another queue, or its two boost cycles are lost to a suspension of the boost
(section Bus slots) or to boosted retries of lower replay queues. A replay
head of a higher level removes the boost, and the retry then waits until it
has aged to that level (76 cycles with the other three queues replaying at
level 3 and ``AGE_STEP`` at 64). A retry that has lost both boost cycles waits
at its level like any other head, behind every later boosted retry and every
head of a higher level. Each of these cases misses the requirements' bound of
7 cycles. Retries of one line stay in order among themselves.

The order that the hub defines is the order in which operations are placed and
combined as done. Once an older operation of an agent is retried, a younger one
of the same agent can be done first. An agent that needs one operation ordered
after another holds the younger until the older's done combined response.

Credits
~~~~~~~

The hub never drops an operation for lack of space. At its first grant an
operation takes a credit in the replay queue that its address selects (128 per
queue). A global operation also takes an entry of the table of outstanding
global operations (64 entries), and an operation from the link takes a slot of
the outbound response FIFO (62 of its 64 slots, as flush messages do not pass
through it). The operation holds these through every retry. A replay credit returns at the
done combined response, a table entry at the remote completion, and a response
slot when the link side has sent that response. A head whose credit is missing
waits. A replay head never needs a new credit.

Global operations
~~~~~~~~~~~~~~~~~

A global operation that is combined as done in this socket is sent over
``lnk_tx_op`` with its table index as tag. The remote hub snoops it as source
16 and answers over its ``lnk_tx_rsp`` once its own combined response is done.
This hub then places a remote completion (kind 2) carrying the original source
and tag, and frees the table entry. With ``LINK_CTRL.enable`` at 0 the hub is
alone and nothing is sent. A global operation then gets its remote completion,
not marked retry, on the ``snp`` pins 5 cycles after its done combined
response when no other remote completion waits and no boosted retry competes.

Operations of the remote socket
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word on ``lnk_rx_op`` is snooped as source 16 with its tag. Agents answer it
like any snoop. Once it is combined as done the hub sends a completion word
with the same tag bits 7:0 over ``lnk_tx_rsp``. Responses never wait for
operations, so the link cannot deadlock on itself. With ``LINK_CTRL.enable``
at 0 the hub still snoops and completes the remote hub's operations and
acknowledges its flush requests.

Configuration
~~~~~~~~~~~~~

A configuration packet takes a bus slot like an operation and uses no credit.
A write takes effect in its slot and returns the register's new value. A write
that clears a counter returns 0, and an event counted in the same cycle is
cleared with it. A read returns the register's value. The return is a bus
operation of kind 1 with the requester's source and tag. Registers that are
not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - bits
     - reset
     - access
     - meaning
   * - 0x00
     - ``IDENT``
     - 15:0
     - 0x1A07
     - read
     - identification
   * - 0x01
     - ``RETRY_STEP``
     - 2:0
     - 1
     - read, write
     - retries per level of a replay head, where 0 acts as 1
   * - 0x02
     - ``AGE_STEP``
     - 7:0
     - 64
     - read, write
     - cycles at one level before a head rises, where values under 32 act as 32
   * - 0x03
     - ``AGENT_MASK``
     - 15:0
     - 0xFFFF
     - read, write
     - agents that must answer snoops
   * - 0x04
     - ``LINK_CTRL``
     - 1:0
     - 0
     - read, write
     - bit 0 enable, bit 1 socket identity
   * - 0x05
     - ``MISSING_COUNT``
     - 15:0
     - 0
     - read, write clears
     - missing partial responses, held at 0xFFFF
   * - 0x06
     - ``UNEXPECTED_COUNT``
     - 15:0
     - 0
     - read, write clears
     - unexpected partial responses, held at 0xFFFF
   * - 0x07
     - ``RETRY_COUNT``
     - 15:0
     - 0
     - read, write clears
     - snoops combined as retry, held at 0xFFFF
   * - 0x08
     - ``SNOOP_COUNT``
     - 15:0
     - 0
     - read, write clears
     - snoop slots placed, wrapping, where a read counts every snoop slot placed before its own slot
   * - 0x09
     - ``LINK_STATUS``
     - 2:0
     - 0
     - read
     - bit 0 link up, bit 1 flushing (own latest request not yet acknowledged), bit 2 lclk domain in reset

``LINK_STATUS`` bit 0 is 1 only while ``LINK_CTRL.enable`` is 1, the link is
out of reset and the hub is not flushing. Bit 1 is 1 only while
``LINK_CTRL.enable`` is 1 and the hub's latest request is not yet
acknowledged. While the ``lclk`` domain is in reset only bit 2 is set.

Link flush
~~~~~~~~~~

The link carries a session. A session starts when ``LINK_CTRL.enable`` rises,
and again when a reset of either clock domain ends while the link is enabled.
An enable written while the link is in reset starts its session when the link
leaves reset. At each start the hub answers every entry of its table with a
remote completion marked retry and sends a flush request with the restart flag
set. Until the remote hub acknowledges that request the hub is flushing
(``LINK_STATUS`` bit 1). While flushing it discards every incoming completion
and makes no first grant of a global operation. Operations from the link are
still granted. After a session start, global operations also wait until the
outbound operation FIFO has been empty once, so words written after the start
delay them too.

A global operation that is combined done while its hub is flushing, while the
``lclk`` domain is in reset, or in the cycle in which the hub takes a flush
request, is not sent. It gets a remote completion marked retry after its done
combined response.

Clearing ``LINK_CTRL.enable`` leaves the entries of operations already sent
waiting. Their completions are still taken, the next session start answers the
rest with retry, and a reset of the ``lclk`` domain answers them all. A flush
request may still be sent after the enable is cleared.

Session numbers
^^^^^^^^^^^^^^^

Every flush request carries a 4-bit session number, and every acknowledge
carries the number of the request it answers (bits 3:0 of the response word).
A hub gives each new request the next number, modulo 16, whether the request
starts a session or repeats one. It ends its flush only on the acknowledge
whose number equals that of its latest request, and drops every other
acknowledge.

The session number has no reset, so neither ``frst_n`` nor ``lrst_n`` changes
it. Its power-on value is undefined and does not matter, because numbers are
only compared for equality with numbers that the same hub sent. A four-state
simulation sees it unknown from power-on, so a testbench that enables the link
there must first deposit a value in it.

The number wraps after 16 requests. An acknowledge of an older request that is
still in the remote hub or on the link is taken for the latest one if exactly a
multiple of 16 requests were made in between. We rely on fewer than 16 session
starts and repeats of one hub while such an acknowledge is on its way. No width
is enough without a bound on resets.

Taking a flush request
^^^^^^^^^^^^^^^^^^^^^^

A hub takes the flush requests of the remote hub in arrival order. In the step
that takes one it:

- answers every live table entry with a remote completion marked retry
- drops the global operations still queued in its outbound operation FIFO,
  whose table entries are among those answered
- drops the completions still queued in its outbound response FIFO, whose
  response slots return as credits
- advances its table epoch (if an operation went out under the current value)
  and its link generation
- queues the acknowledge with the number of the request
- makes a new flush request of its own, with the restart flag clear, if it is
  flushing itself and the request has the restart flag set

A word already presented on ``lnk_tx_op`` or ``lnk_tx_rsp`` must stay stable
until it moves, so at most one word per port escapes the drop and is sent
ahead of the acknowledge. The remote hub discards such a completion because it
is still flushing, and the epoch keeps such an operation's completion from
matching a later entry. The repeated request recovers an acknowledge that a
reset of the remote hub destroyed, and the restart flag keeps two flushing hubs
from repeating their requests to each other for good.

Flush messages are sent from registers of their own, never through the
outbound response FIFO. They go ahead of any completion waiting in the FIFO,
the acknowledge first, so the acknowledge is ahead of every completion queued
after the step that took its request. A new request replaces one not yet sent
and keeps its restart flag if that one had it set. A new acknowledge replaces
one not yet sent. A reset of the ``lclk`` domain clears both registers.

Generation and epoch
^^^^^^^^^^^^^^^^^^^^

The link generation (2 bits, cleared by ``frst_n``) counts the flush requests
that the hub has taken. An incoming operation takes its generation in port
arrival order. It counts every flush request accepted on ``lnk_rx_rsp`` before
it, and an operation accepted at the same ``lclk`` edge as a request counts as
older than the request. A request that an ``lclk`` reset empties before the
hub takes it does not count. An operation that the hub has already read keeps
its generation, which counts such a request. Its completion can then follow
the acknowledge of a later request, and the remote hub drops it by its table
and epoch. The operation is snooped with that generation in
tag bits 9:8, and its completion is sent only if the generation still equals
the hub's own when the operation is combined done. Completions of operations
received before the latest flush request are therefore dropped, and their
response slots return as credits.

The table epoch (2 bits, cleared by ``frst_n``) advances by one at each session
start and at each flush request taken, unless no operation went out under its
current value. An incoming completion is taken only if the hub is not
flushing, its tag bits 9:8 are zero, bits 5:0 name a table entry whose
operation was sent and not yet answered, and bits 7:6 equal the epoch that the
entry was sent with. Every other completion is dropped.

Both counters wrap after four steps. A completion that is four epoch steps late
can match a reused entry, and an operation that stays in the hub while the
remote hub makes four requests gets the current generation again. We rely on
fewer than four session starts of either hub while a completion or operation
of an earlier session is still queued or on the link. As with the session
number, no width is enough without a bound on resets.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two agents request one line in the same cycle
     - The order is free. The arbiter places both in rotation order, and the agents resolve ownership from the bus order and their partial responses.
   * - a retried operation and a younger operation of the same agent on one line
     - The order between them is free. An agent that needs the order must hold the younger until the older is done.
   * - two retries on one line
     - They replay in the order in which they were retried.
   * - a configuration write, then a read of the same register, by one agent
     - The read returns the written value.
   * - configuration write and read by two agents
     - The bus order decides. A read placed after the write's slot sees the new value.
   * - ``AGENT_MASK`` written while snoops are in flight
     - A snoop placed after the write's slot is combined with the new mask. One already in flight may be combined with either.
   * - a local global operation and a remote operation on one line
     - The line's winning socket is the one whose ``LINK_CTRL`` socket identity equals line address bit 2. An agent of the winning socket with its own request pending answers retry to the remote operation. An agent of the other socket with a request pending answers done and retries its own request.
   * - ``lrst_n`` asserted while global operations are outstanding
     - Every table entry is answered with a remote completion marked retry. A global operation combined as done during the reset or the flush that follows is answered the same way, and nothing is sent.
   * - ``lrst_n`` asserted while an acknowledge is owed to the remote hub
     - The acknowledge is lost with the link FIFOs and flush registers. The request that starts the new session carries the restart flag, so the remote hub, if still flushing, sends its request again and gets its acknowledge.
   * - ``frst_n`` asserted in mid-traffic
     - All fclk state is cleared, including the table, epoch and generation, but not the session number. Agents on ``fclk`` are expected to be reset with the hub.
   * - ``lrst_n`` asserted and released with ``lclk`` stopped, in mid-traffic
     - As for ``lrst_n`` with both clocks running. The link stays in reset until ``lclk`` has run again (section Resets), so no global or link operation is granted first and no inbound word is read meanwhile. The first access after ``lclk`` starts again is accepted.
   * - ``frst_n`` asserted and released with ``lclk`` stopped
     - The ``fclk`` side leaves reset at E3 with the link still in reset, and the link follows once ``lclk`` has run (section Resets). Local operations proceed, and global ones wait.
   * - ``frst_n`` asserted after a flush request left and before its acknowledge arrived
     - The new session's request has the next session number, so the late acknowledge of the earlier request is dropped and the flush ends only on the new one.
   * - flush requests of both hubs cross on the link
     - Each hub takes the other's request while flushing. A request with the restart flag makes it send its own request again, and a repeated one does not.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer
of their own domain. ``lrst_n`` must stay low for at least 1.5 ns. No port accepts a transfer while the logic behind it is in
reset. ``reqNN_ready`` is 0 while ``frst_n`` is low and until its port
release register rises: with E1 the first ``fclk`` edge that sees ``frst_n``
high, the logic behind the port leaves reset at E3, and ``reqNN_ready``,
``snp_Q_valid`` and ``crsp_Q_valid`` may first be 1 after E3. This is the one
statement of the release edge; the specification, section Resets, gives the
registers. ``lnk_rx_op_ready`` and ``lnk_rx_rsp_ready`` are 0 while either reset or its
synchronizer in the ``lclk`` domain is low, and until the ``lclk`` side of the
link has emptied its FIFOs. Outgoing ``valid`` outputs are 0 in reset.

- A reset of ``fclk`` alone clears the arbiter, the ingress, replay and bus
  state, the table and the ``fclk`` sides of the link FIFOs. The ``lclk`` side
  sees it through a synchronizer and empties its FIFOs.
- A reset of ``lclk`` alone empties the four link FIFOs and the flush message
  registers. The ``fclk`` side grants no first grant of a global or link
  operation, lets replay heads run, drops the link writes of operations that
  pass R meanwhile (returning their credits), and answers every table entry
  with a remote completion marked retry.
- Neither reset changes the session number (see Link flush).
- The first cycle after a reset ends, with ``ready`` at 1, accepts a transfer.

The ``fclk`` side of the link leaves reset only after the ``lclk`` side has.
``frst_n`` clears it at once, ``lrst_n`` reaches it on the second or third
``fclk`` edge after its fall, and it is released four ``fclk`` edges after the
``lclk`` side, which is released two ``lclk`` edges after both resets are
high. Until then the link counts as in reset: ``LINK_STATUS`` bit 2 is set, no
global or link operation gets its first grant, and table entries are answered
with retry. After ``frst_n`` with both clocks running this lasts until about
E6 or E7. ``lclk`` may stop while either reset is asserted and after it. With
``lclk`` stopped after a reset, global operations wait until ``lclk`` has run
two edges, also with ``LINK_CTRL.enable`` at 0. ``fclk`` must run while either
reset is asserted, because the ``fclk`` side empties only on its own edges.
Nothing in the block detects a stopped clock. This order holds since release
1.3. Release 1.2 needed both clocks running in reset, and with ``lclk``
stopped its ``fclk`` side left reset on the old pointers and read words that
the reset should have emptied.

Release 1.4 gates each SRAM clock pin by its port's access enable. No port,
register, latency or reset behaviour described in this note changes with it.
