Replay latency exceptions
=========================

The interface (Retries) bounds the replay latency of a retry into an otherwise
empty queue at 7 cycles, except when a replay head of a higher level waits or
the retry loses its two boost cycles. ``make replay-exceptions`` measures every
such retry on the RTL under mixed traffic and retry storms, and sorts it by
what took its boost cycles. The figures below are from commit 7cd1930, four
seeds at 1.111 ns, about 237,000 cycles each (34 s on 4 threads).

Traffic
-------

- All sixteen agents send in every cycle, 30% of them global operations, and
  the link partner offers an operation in 30% of ``lclk`` cycles.
- ``AGE_STEP`` and ``RETRY_STEP`` are rewritten at random while running,
  ``AGE_STEP`` often at its least (32).
- 200 retry storms a seed: 10 to 17 operations started up to 7 cycles apart,
  each answered retry 8 to 14 times, fill the slots with boosted retries, so
  that other heads and remote completions wait a full ``AGE_STEP`` and suspend
  the boost.
- 40 cascade storms a seed: fourteen operations in consecutive slots, with
  their queues ordered so that queues 3 and 2 sit between two lower queues and
  are otherwise empty when a suspension ends.

A retry's boost window is read from the arbiter's own signals (``boost``,
``boost_pick``, ``replay_above``, ``starving``), and latency is counted as the
locked testbench counts it, from the partial responses to the ``snp`` pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - case
     - retries, seeds 1 to 4
     - worst (cycles)
   * - no exception
     - 76,462
     - 7
   * - a replay head of a higher level waits
     - 199
     - 82
   * - both boost cycles in a suspension
     - 538
     - 69
   * - both boost cycles to boosted retries of two lower queues
     - 168
     - 52
   * - both boost cycles to boosted retries of one lower queue
     - 50
     - 37
   * - both boost cycles lost in other ways (for example one in a
       suspension and the other to a boosted retry)
     - 108
     - 25

The worst suspended case (seed 2, ``AGE_STEP`` 32, ``RETRY_STEP`` 6) was a
retry into queue 2 while a remote completion held the suspension; after its
window it was passed over by 39 boosted retries of other queues, 16 ingress
heads, 7 remote completions and 1 link operation. The worst two-queue case
(seed 4) lost its boost cycles to queues 1 and 0 and then waited behind 28
boosted retries and 16 ingress heads. Once both boost cycles are gone the
retry is an ordinary head at its base level, so every later boosted retry and
every head aged to a higher level comes first.

Two boosted retries meet only after a suspension: with the suspension traffic
left out, every measured retry fell in no exception and the worst was 6
cycles. ``make replay-exceptions-fails`` runs that case and passes only if the
bench fails with ``BENCH FAIL: suspended case not reached`` and prints no
suspended figure, which it did.

These figures are the worst measured, not bounds. The suspension keeps every
head served in bounded time, so the rule is kept and each case is listed as a
miss of the requirements' bound.
