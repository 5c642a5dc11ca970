Integration of the invalidation hub
===================================

The hub ``ivh`` is delivered as one flat hard block in ASAP7. It has 1,983
signal pins on all four edges, two supply nets fed from above at bump sites,
three clocks and two asynchronous resets. The abstract view obstructs M1 to M9
over the whole die, so the top routes nothing across the block and reaches it
only through its pins.

Every figure in this note comes from full run 10 at commit 49ff8b5 (release
1.0) unless a table or sentence names another run. Full run 12 (commit
df5eb39, release 1.1) gave the same outline, SRAM places, scan chain lengths,
power and IR drop. Full run 14 (commit 29477d2, release 1.2) gave the same
outline, SRAM places and scan chain lengths. Release 1.3 was release 1.2's
database after one ECO (full run 15, commit b82b2e4). Release 1.4 gates each
SRAM clock pin by its port's accesses and carries release 1.3's link reset
change in its RTL, built from synthesis: full run 17 (commit 0aeb9c5) gave the
same outline, SRAM places and scan chain lengths, and the port registers'
offsets and the power in this note were read on its database. Release 1.5 signs off the same block at two speed grades of
``fclk``, 900 MHz and 1,000 MHz, on one database (full run 18, commit
f74edaf); its figures are given where they are named. Release 1.6 gives the
request and partial-response inputs their 60 ps minimum in ``shift`` too. The
clock arrivals, the grade's models and the capture case of the hand-off read
were read on full run 20 (commit 037bc6f), which has the ports, outline, SRAM
places and scan chain lengths of release 1.5. Figures that rest on the SRAM
models are estimates
(see `SRAM models`_).

Outline
-------

.. list-table:: Outline, full run 10 (commit 49ff8b5)
   :header-rows: 1

   * - item
     - value
   * - die
     - 151.362 x 126.090 um (19,085.2 um2)
   * - core
     - 147.042 x 121.770 um, 2.160 um inside every die edge
   * - standard-cell rows
     - 451 rows of 0.270 um, site ``asap7sc7p5t``
   * - utilization at RTL freeze
     - 54.03% (cells and macros over the core)
   * - macros
     - eight SRAMs, 2,059.9 um2 (see `SRAM models`_)
   * - obstructions in the abstract
     - M1 to M9 over the whole die

The outline was fixed at RTL freeze (commit 79c9d76) and is a limit of the
specification, so later runs keep it. The pin edges below assume that the
block is placed in orientation R0, with agents 0 to 7 facing north.

Pins
----

Signal pins sit on the die edge, 0.240 um deep. Pins on M4 and M6 run east to
west, pins on M5 run north to south. Within each group the pins are spread
evenly over the span given, in the order listed, from west to east on the north
and south edges and from south to north on the west and east edges. Bits of a
bus go from bit 0 upwards.

.. list-table:: Pin groups, full run 10 (commit 49ff8b5)
   :header-rows: 1

   * - group
     - edge
     - layer
     - span (um)
     - order within the group
   * - agents 0 to 7
     - north
     - M5
     - x, one eighth of the core width each (table below)
     - ``reqNN_valid``, ``reqNN_data[79:0]``, ``reqNN_ready``,
       ``prspNN_valid``, ``prspNN_retry``
   * - agents 8 to 15
     - south
     - M5
     - x, as agents 0 to 7
     - as agents 0 to 7
   * - quadrant ``sw``
     - west
     - M4
     - y 6.44 to 50.36
     - ``snp_sw_valid``, ``snp_sw_data[65:0]``, ``crsp_sw_valid``,
       ``crsp_sw_data[15:0]``
   * - test, ``fclk`` and ``frst_n``
     - west
     - M4
     - y 52.91 to 72.35
     - ``scan_in[15:0]``, ``fclk``, ``frst_n``, ``test_mode``, ``scan_en``,
       ``scan_clk``, ``scan_out[15:0]``
   * - quadrant ``nw``
     - west
     - M4
     - y 74.89 to 119.68
     - as quadrant ``sw``
   * - quadrant ``se``
     - east
     - M4
     - y 6.30 to 32.46
     - as quadrant ``sw``
   * - link
     - east
     - M6
     - y 34.77 to 90.51
     - ``lnk_rx_rsp``, ``lnk_tx_rsp``, ``lrst_n``, ``lclk``, ``lnk_rx_op``,
       ``lnk_tx_op``, each link port as ``valid``, ``ready``, ``data[63:0]``
   * - quadrant ``ne``
     - east
     - M4
     - y 92.80 to 119.77
     - as quadrant ``sw``

.. list-table:: Agent pin spans on the north and south edges, full run 10 (commit 49ff8b5)
   :header-rows: 1

   * - north
     - south
     - x (um)
   * - agent 0
     - agent 8
     - 4.09 to 18.64
   * - agent 1
     - agent 9
     - 22.48 to 36.97
   * - agent 2
     - agent 10
     - 40.86 to 55.36
   * - agent 3
     - agent 11
     - 59.24 to 73.74
   * - agent 4
     - agent 12
     - 77.63 to 92.12
   * - agent 5
     - agent 13
     - 95.96 to 110.51
   * - agent 6
     - agent 14
     - 114.35 to 128.89
   * - agent 7
     - agent 15
     - 132.73 to 147.28

The snoop, combined-response and partial-response registers are placed within
10 um of their pins, because the snoop budgets leave 389 ps inside the block.
Every agent and snoop port has its buffer 1 um inside its pin. The request
port registers stand behind their buffers, where placement puts them. The top should likewise keep the agents' and quadrants' registers close
to these edges.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - mode
     - drives
   * - ``fclk``
     - west edge
     - 1.111 ns
     - ``func``
     - everything except the ``lclk`` side of the link
   * - ``lclk``
     - east edge
     - 1.000 ns
     - ``func``
     - link port registers and the ``lclk`` sides of the four link FIFOs
   * - ``scan_clk``
     - west edge
     - 10 ns
     - ``shift``
     - every flop, through the clock mux at the root of each tree

``fclk`` and ``lclk`` are asynchronous to each other. Inside the block they
cross only through the link FIFOs and two- and three-flop synchronizers, bounded by one
``lclk`` period with no hold check, so the top must declare the two clocks
asynchronous too. A clock mux at the root of each tree passes ``scan_clk``
while ``test_mode`` is 1.

The I/O budgets count from the mean clock arrival at the port registers, not
from the clock pin. The top must therefore balance its own tree against the
block's insertion delay, so that its agents' registers see the edge when the
block's port registers see it. The Liberty timing models carry the insertion
in their arcs, since they are measured from the clock ports.

The table gives the clock arrival at the register clock pins of each domain
(flops and the lockup latch), counted from the first load of the clock port,
and separately at the SRAM clock pins. Clock-gate pins are left out. We read it
with OpenSTA (OpenROAD at 4 threads) on the final database and the hand-off
SPEF, under the mode's SDC with propagated clocks and without its 5% derates,
in one session per mode and corner with that corner's cell libraries.

.. list-table:: Clock arrival from the clock port in ps, full run 20 (commit 037bc6f), read by ``make clock-arrival`` (``runs/clock_arrival.tcl``)
   :header-rows: 1

   * - clock
     - mode
     - corner
     - sinks
     - pins
     - mean
     - min
     - max
   * - ``fclk``
     - ``func``
     - SS
     - registers
     - 12,975
     - 266.6
     - 239.8
     - 305.5
   * - ``fclk``
     - ``func``
     - SS
     - SRAM clock pins
     - 12
     - 279.8
     - 267.3
     - 293.2
   * - ``fclk``
     - ``func``
     - TT
     - registers
     - 12,975
     - 201.3
     - 180.1
     - 237.4
   * - ``fclk``
     - ``func``
     - TT
     - SRAM clock pins
     - 12
     - 213.5
     - 202.9
     - 225.5
   * - ``fclk``
     - ``func``
     - FF
     - registers
     - 12,975
     - 166.4
     - 147.9
     - 202.2
   * - ``fclk``
     - ``func``
     - FF
     - SRAM clock pins
     - 12
     - 178.9
     - 169.0
     - 190.8
   * - ``lclk``
     - ``func``
     - SS
     - registers
     - 517
     - 112.5
     - 107.0
     - 120.2
   * - ``lclk``
     - ``func``
     - SS
     - SRAM clock pins
     - 4
     - 115.5
     - 113.9
     - 117.2
   * - ``lclk``
     - ``func``
     - TT
     - registers
     - 517
     - 85.4
     - 81.1
     - 92.3
   * - ``lclk``
     - ``func``
     - TT
     - SRAM clock pins
     - 4
     - 87.2
     - 86.1
     - 88.5
   * - ``lclk``
     - ``func``
     - FF
     - registers
     - 517
     - 71.0
     - 67.0
     - 77.6
   * - ``lclk``
     - ``func``
     - FF
     - SRAM clock pins
     - 4
     - 72.1
     - 71.1
     - 73.1
   * - ``scan_clk``
     - ``shift``
     - SS
     - registers
     - 13,492
     - 327.2
     - 280.0
     - 367.7
   * - ``scan_clk``
     - ``shift``
     - SS
     - SRAM clock pins
     - 16
     - 328.7
     - 286.8
     - 355.4
   * - ``scan_clk``
     - ``shift``
     - TT
     - registers
     - 13,492
     - 243.4
     - 198.6
     - 281.2
   * - ``scan_clk``
     - ``shift``
     - TT
     - SRAM clock pins
     - 16
     - 244.2
     - 203.6
     - 269.2
   * - ``scan_clk``
     - ``shift``
     - FF
     - registers
     - 13,492
     - 197.6
     - 154.3
     - 234.9
   * - ``scan_clk``
     - ``shift``
     - FF
     - SRAM clock pins
     - 16
     - 198.5
     - 158.4
     - 223.4

The port registers are held close to their domain's mean. Sign-off reads their
largest offset from the mean as follows.

.. list-table:: Port registers' offset from their mean clock arrival, full run 17 (commit 0aeb9c5), from the sign-off's ``port_skew`` items
   :header-rows: 1

   * - clock
     - port registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``fclk``
     - 1,784
     - 28.8
     - 20.8
     - 20.5
   * - ``lclk``
     - 156
     - 3.3
     - 2.4
     - 2.1

The SRAM clock pins arrive with the flops that launch into them, since each
pin's clock gate hangs one level above their leaf. In full run 17 every pin
lay within 17.5 ps of its latest launch flop at SS and 15.1 ps at FF
(``make sram-clock-report``).

In ``shift``, ``scan_clk`` reaches the flops through the same trees as ``fclk``
and ``lclk``, but from its own pin and over its own net to the clock muxes at
their roots. It therefore arrives later than ``fclk`` does in ``func``. In full
run 20 the mean register arrival at FF was 197.6 ps for ``scan_clk`` in
``shift`` and 166.4 ps for ``fclk`` in ``func``.

Resets
------

``frst_n`` resets the ``fclk`` domain and ``lrst_n`` the ``lclk`` domain. Both
are active low, asserted asynchronously and released through a synchronizer
of their own domain. The ``func`` SDC bounds every path from the reset pins by
1,000 ps (one ``lclk`` period) with no hold check. In ``shift`` both must be
held at 1, and ``test_mode`` bypasses the synchronizers. ``lrst_n`` must stay
low for at least 1.5 ns, because the ``fclk`` side takes its fall through two
``fclk`` flops and must clear the link pointers before the ``lclk`` side leaves
reset (the specification, section Link reset sequencing).

No port accepts a transfer while the logic behind it is in reset, and the
first cycle after a reset ends, with ``ready`` at 1, accepts a transfer. The
edge on which ``reqNN_ready``, ``snp_Q_valid`` and ``crsp_Q_valid`` may first
be 1 after ``frst_n`` rises is stated in *Interface of the invalidation hub*,
section Resets: each has a port release register of its own beside its pin,
one ``fclk`` edge behind the synchronizer. The
table shows what the ports do while one domain alone is in reset. The full
rules are in *Interface of the invalidation hub*, section Resets.

.. list-table:: Ports during a reset of one domain alone
   :header-rows: 1

   * - ports
     - ``frst_n`` alone
     - ``lrst_n`` alone
   * - ``reqNN_ready``
     - 0
     - unaffected, ingress traffic continues
   * - ``snp_Q_valid``, ``crsp_Q_valid``
     - 0
     - unaffected. Every outstanding global operation gets a remote
       completion marked retry on the bus, which its agent must reissue.
   * - ``lnk_rx_op_ready``, ``lnk_rx_rsp_ready``
     - 0, and until the ``lclk`` side has emptied its FIFOs
     - 0, and until the ``lclk`` side has emptied its FIFOs
   * - ``lnk_tx_op_valid``, ``lnk_tx_rsp_valid``
     - 0
     - 0
   * - after the release
     - ``LINK_CTRL`` is 0, so the link stays down until software enables it
     - a flush session starts if the link is enabled

Agents on ``fclk`` are expected to be reset with the hub.

``fclk`` must run while either reset is asserted, because the ``fclk`` side of
the link FIFOs empties only on its own edges. ``lclk`` may be stopped across
either reset and after it, as the link layer does while the link is down.
With ``lclk`` stopped after a reset, global operations wait until it has run
two edges, also with ``LINK_CTRL.enable`` at 0. The order of the releases is
stated in *Interface of the invalidation hub*, section Resets. Release 1.2
needed both clocks running in reset, and release 1.3 lifts that rule for
``lclk``.

Port budgets
------------

Every budget is the delay outside the block, counted from the mean clock
arrival at the port registers. The constraints drive every input with
``BUFx2_ASAP7_75t_R`` and load every output with 5 fF. Both are assumptions,
as no driver or load was given for the block.

.. list-table:: Port budgets in ``func`` (ps)
   :header-rows: 1

   * - ports
     - clock
     - input max
     - input min
     - output max
     - output min
   * - ``reqNN_valid``, ``reqNN_data``
     - ``fclk``
     - 555
     - 60
     -
     -
   * - ``reqNN_ready``
     - ``fclk``
     -
     -
     - 555
     - 0
   * - ``prspNN_valid``, ``prspNN_retry``
     - ``fclk``
     - 722
     - 60
     -
     -
   * - ``snp_Q_*``, ``crsp_Q_*``
     - ``fclk``
     -
     -
     - 722
     - 0
   * - ``lnk_rx_*_valid``, ``lnk_rx_*_data``, ``lnk_tx_*_ready``
     - ``lclk``
     - 400
     - 0
     -
     -
   * - ``lnk_tx_*_valid``, ``lnk_tx_*_data``, ``lnk_rx_*_ready``
     - ``lclk``
     -
     -
     - 400
     - 0

At the 1,000 MHz grade the ``fclk`` budgets scale with the period: 500 ps on
``reqNN_valid``, ``reqNN_data`` and ``reqNN_ready``, and 650 ps on
``prspNN_*``, ``snp_Q_*`` and ``crsp_Q_*``. The minimum delays and the link
budgets are the same at both grades. The top picks the grade's SDC from the
hand-off folder (below).

The request and partial-response inputs must not change earlier than 60 ps
after the mean clock arrival at their port registers, at every corner. The
block's hold repair counts on this minimum, so the top must meet it with its
own hold buffers where its paths are shorter. The link inputs were
repaired against 0 ps. ``scan_in`` carries no budget in ``func``, where
``scan_en`` at 0 deselects it, and the SDC only bounds its paths by 555 ps with
no hold check. The resets are bounded likewise (see `Resets`_).

In ``shift`` every budget counts from the mean ``scan_clk`` arrival at the
registers (see `Clocks`_).

.. list-table:: Port budgets in ``shift`` (ps)
   :header-rows: 1

   * - ports
     - clock
     - input max
     - input min
     - output max
     - output min
   * - ``reqNN_valid``, ``reqNN_data``, ``prspNN_valid``, ``prspNN_retry``
     - ``scan_clk``
     - 3,000
     - 60
     -
     -
   * - ``lnk_rx_*_valid``, ``lnk_rx_*_data``, ``lnk_tx_*_ready``
     - ``scan_clk``
     - 3,000
     - 0
     -
     -
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - ``scan_clk``
     - 3,000
     - 0
     -
     -
   * - ``frst_n``, ``lrst_n``
     - ``scan_clk``
     - 3,000
     - 0
     -
     -
   * - every output, ``scan_out`` included
     - ``scan_clk``
     -
     -
     - 3,000
     - 0

``test_mode`` and both resets are held at 1 in ``shift``, so their budgets
time no path. In capture (``scan_en`` at 0) the agents' registers launch the
request and partial-response inputs as they do in ``func``, so these inputs
keep their minimum in ``shift``, counted from the mean ``scan_clk`` arrival.
That arrival is later than that of ``fclk`` in ``func`` (see `Clocks`_). The
top must deliver ``scan_clk`` to the hub early enough, or add hold delay on its
own side where its agent registers sit close to these edges, as it must in
``func``.

Test
----

``test_mode`` is static. At 1 it switches both clock muxes to ``scan_clk``,
bypasses the reset synchronizers and lets ``scan_out`` through. At 0
``scan_out`` is held at 0. ``scan_en`` selects the scan inputs of every flop and
opens every clock gate. Two modes are timed, ``func`` (``test_mode`` and
``scan_en`` at 0) and ``shift`` (``test_mode`` at 1). Because ``shift`` leaves
``scan_en`` free, it also times capture (``test_mode`` at 1, ``scan_en`` at 0)
against ``scan_clk``.

The ``shift`` SDC (``ivh_shift.sdc``) holds ``test_mode`` and both resets at 1
but leaves ``scan_en`` free, although it is 1 for the whole shift. Held at 1,
it makes the condition of the clock gate's falling-only arc true, and OpenSTA
then drops the gate's unconditioned arc, the only one with a rising edge, so
every register behind a gate goes untimed. On full run 10's database a plain
OpenSTA session with ``scan_en`` held at 1 left 16,128 endpoints unconstrained
in ``shift``. Left free, both the scan input and the data input of every flop
are timed against ``scan_clk``. The flow, the sign-off and the hand-off all use
this one SDC, and a top that times ``shift`` should leave ``scan_en`` free too.

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Every flop passes its
``QN`` output to the next scan input, so a chain inverts its data once per
flop. One load of 842 ``scan_clk`` cycles takes 8.42 us at 100 MHz. The reset
and link ready synchronizers (8 flops) and the 24 port release registers are
on no chain.

.. list-table:: Scan chains, full run 10 (commit 49ff8b5)
   :header-rows: 1

   * - chain
     - flops
     - clocks in func
     - from ``scan_in`` to ``scan_out``
   * - 0, 1, 3 to 6, 8 to 12, 14
     - 841 each
     - ``fclk``
     - inverted
   * - 2, 7, 13
     - 842 each
     - ``fclk``
     - not inverted
   * - 15
     - 841 (328 ``fclk``, then 513 ``lclk``)
     - ``fclk`` and ``lclk``
     - inverted
   * - total
     - 13,459
     -
     -

Chain 15 passes from the ``fclk`` tree to the ``lclk`` tree through one lockup
latch (``scan_lockup_15``, ``DLLx1``). The flops of each chain, in order, are
listed in the chain report of the flow (``reports/scan_chains.txt`` in the
build folder).

Power grid
----------

The core grid runs from the M1 and M2 rails up to M9, with VDD and VSS straps
side by side on every layer.

.. list-table:: Core power grid
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
   * - M1, M2
     - horizontal
     - 0.018, on the cell rails
     - 0.54
   * - M5
     - vertical
     - 0.120
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 10.8
   * - M8
     - horizontal
     - 1.600
     - 10.8
   * - M9
     - vertical
     - 1.600, VDD and VSS 3.0 um apart
     - 10.8, the first pair 0.2 um inside the core's west edge

M3 and M4 carry no core straps. Each SRAM has a grid of its own over it and a
2 um halo, which replaces the core straps there: M5 pairs every 1.08 um that
cross the SRAM's M4 supply bars, M6 pairs every 2.7 um and M7 pairs every
5.4 um, joined to the core's M8 straps. The eight SRAMs draw about three
quarters of the block's power, so they need the denser feed.

The block is fed from above M9 at modelled bump sites. The sites form a 25 um
checkerboard centred on the die, VDD and VSS alternating, each a 16 um pad.
The block's supply pins are the parts of its M9 straps under these pads, 25 for
VDD and 25 for VSS. A site whose pad overlaps the die edge feeds the block
through the part inside the die. The top must feed each of these 50 sites
with its own rail.

The IR figure below assumes exactly this feed, with ideal supplies at the pads.
The block takes the whole IR-drop limit of the specification (3% per rail)
because it has no hierarchy, so any drop in the top's grid above the bump sites
adds to it. The power is read on the workload run of the testbench, in
``func`` at TT. It includes the SRAMs' power from their typical Liberty views
plus 1.2 mW per replay SRAM and 0.8 mW per link SRAM, as the specification
assumes, so power and drop are estimates.

.. list-table:: Power and static IR drop at TT (0.7 V), estimates
   :header-rows: 1

   * - item
     - release 1.3, full run 15 (b82b2e4)
     - release 1.4, full run 17 (0aeb9c5)
   * - total power, workload run
     - 64.95 mW
     - 26.12 mW
   * - of which the eight SRAMs
     - 48.83 mW
     - 10.18 mW
   * - of which the clock network
     - 6.07 mW
     - 5.96 mW
   * - of which leakage
     - 1.20 mW
     - 1.20 mW
   * - VDD drop
     - 1.73% (12.1 mV) at the supply pins of ``u_link.u_rx_rsp_ram.u_ram``
     - 0.79% (5.5 mV) at a clock buffer near the west edge
   * - VSS drop
     - 1.13% (7.9 mV) at a cell in the die's centre
     - 0.87% (6.1 mV) at a clock buffer in the die's centre

Up to release 1.3 each SRAM clock pin ran on every edge, and the SRAMs' views
charge 1.345 pJ an edge, 39.8 mW for the sixteen pins. From release 1.4 each
pin is gated by its port's accesses. In the workload run the link FIFO pins
rose on 556 to 571 edges each in 9,589 ``fclk`` or 10,663 ``lclk`` cycles, and
the replay SRAM pins on none, because every retry of that workload took the
replay bypass. The SRAM figure of release 1.4 is mostly the specification's
8 mW of fixed macro power. A workload that fills the replay queues will draw
more, up to 2.42 mW for each replay pin clocked in every cycle.

Full run 8, without the SRAM grids, dropped 3.08% on VDD at the east link
SRAMs.

SRAM models
-----------

The eight SRAMs are the kit's ``fakeregfile`` models. Each has a LEF and one
Liberty view, at typical conditions, which the flow reads at every corner with
a derate of 10% instead of the cells' 5%. The kit has no layout for them, so
their cells are empty in the GDS, and DRC and LVS take them as black boxes
bounded by their LEF pins. Every figure that rests on them is an estimate:
their arcs in the SS and FF timing models, setup and hold on the paths into
and out of them, and the power and IR drop above.

.. list-table:: SRAM instances, full run 10 (commit 49ff8b5)
   :header-rows: 1

   * - instance
     - model
     - lower-left corner (um)
     - orientation
   * - ``g_replay[0].u_replay.u_sram.u_macro``
     - ``fakeregfile_128x64``
     - 18.468, 45.360
     - MY
   * - ``g_replay[1].u_replay.u_sram.u_macro``
     - ``fakeregfile_128x64``
     - 40.828, 45.360
     - R0
   * - ``g_replay[2].u_replay.u_sram.u_macro``
     - ``fakeregfile_128x64``
     - 67.500, 45.360
     - MY
   * - ``g_replay[3].u_replay.u_sram.u_macro``
     - ``fakeregfile_128x64``
     - 89.860, 45.360
     - R0
   * - ``u_link.u_rx_op_ram.u_ram``
     - ``fakeregfile_64x64``
     - 114.482, 62.640
     - MY
   * - ``u_link.u_rx_rsp_ram.u_ram``
     - ``fakeregfile_64x64``
     - 114.482, 34.608
     - MY
   * - ``u_link.u_tx_op_ram.u_ram``
     - ``fakeregfile_64x64``
     - 140.842, 62.640
     - R0
   * - ``u_link.u_tx_rsp_ram.u_ram``
     - ``fakeregfile_64x64``
     - 140.842, 34.608
     - R0

Hand-off views
--------------

``make handoff`` builds the views from the final database into
``build/ivh/handoff/``. ``FINAL_DB`` names another database, whose views are
then written beside it. Every timing model is written in a session of its own
with only its corner's libraries, because with several corners loaded the fast
model takes the slow clock-to-output and hides hold misses at the top.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/ivh/handoff/``
   * - routed database
     - ``ivh.odb``
   * - GDS, with the kit's cells and empty SRAM cells
     - ``ivh.gds``
   * - DEF
     - ``ivh.def``
   * - abstract LEF
     - ``ivh.lef``
   * - netlist without taps and fill
     - ``ivh.v``
   * - netlist with supply pins
     - ``ivh_power.v``
   * - SPEF, one RC corner, which serves every corner
     - ``ivh.spef``
   * - constraints of ``func`` at 900 MHz and ``shift``, written by the timer
     - ``ivh_func.sdc``, ``ivh_shift.sdc``
   * - constraints of ``func`` at the 1,000 MHz grade, written by the timer
     - ``ivh_1000_func.sdc``
   * - Liberty models of ``func`` at 900 MHz and ``shift`` at SS, TT and FF
     - ``ivh_func_ss.lib`` to ``ivh_shift_ff.lib``
   * - Liberty models of ``func`` at the 1,000 MHz grade at SS, TT and FF
     - ``ivh_1000_func_ss.lib`` to ``ivh_1000_func_ff.lib``
   * - hold-buffer share by source, on the routed netlist
     - ``ivh_hold_share.rpt``

The ``shift`` SDC and models are written under ``ivh_shift.sdc``, with
``scan_en`` free (see `Test`_). Each grade's ``func`` models are written under
that grade's SDC, so a top at the 1,000 MHz grade reads the ``ivh_1000_func``
models with ``ivh_1000_func.sdc``. On the rebuild of full run 18 the grade's
models had the same 424 clock-to-output arcs and 2,815 setup and hold checks as
the 900 MHz ones, with the same delays at every corner. The grades' source SDCs
are ``constraints/ivh_func.sdc`` and ``constraints/ivh_1000_func.sdc``, and
each sets the period and sources the common ``func`` constraints. The scan
chain order is in ``build/ivh/reports/scan_chains.txt``.

Every model gives ``VDD`` and ``VSS`` as ``pg_pin`` groups, of type
``primary_power`` and ``primary_ground``, with a ``voltage_map`` at the supply of
its corner as the kit's Liberty of that corner gives it. Every signal pin names
them as its ``related_power_pin`` and ``related_ground_pin``.
``write_timing_model`` writes the supplies as plain inputs, so
``flow/model_supplies.py`` rewrites each model before it takes its name in the
hand-off folder.

.. list-table:: Corners of the timing models
   :header-rows: 1

   * - corner
     - models
     - ``VDD`` (V)
     - ``VSS`` (V)
     - temperature (C)
   * - SS
     - ``ivh_func_ss.lib``, ``ivh_1000_func_ss.lib``, ``ivh_shift_ss.lib``
     - 0.63
     - 0
     - 100
   * - TT
     - ``ivh_func_tt.lib``, ``ivh_1000_func_tt.lib``, ``ivh_shift_tt.lib``
     - 0.70
     - 0
     - 25
   * - FF
     - ``ivh_func_ff.lib``, ``ivh_1000_func_ff.lib``, ``ivh_shift_ff.lib``
     - 0.77
     - 0
     - 0

``make handoff-read`` reads every view once as a top would: the abstract
against the netlist and the nine models, a top level around the abstract at
each corner (``tests/cases/handoff_top.v``), and the block netlist with the
SPEF and each mode's SDC in OpenSTA, one corner a session. It fails on any
warning that is not in its explained list, on a model whose supplies are not
``pg_pin`` groups at the kit's voltage of its corner, and on any unclocked
register pin or unconstrained endpoint in a block session. An endpoint that a
path delay alone bounds is counted apart, since it has a requirement. In
``func`` these are the SI pins of the 16 chain heads, which only ``scan_in``
reaches and the SDC bounds by 555 ps. In ``shift`` the read also fails on any
clock gate that passes no rising ``scan_clk`` edge or whose enables are not
checked, and on any SRAM pin, other than those held by tie cells, that
``scan_clk`` does not time. The block sessions on full run 10's database
counted as follows.

.. list-table:: Block sessions of the hand-off read, full run 10's database
   :header-rows: 1

   * - mode
     - corner
     - unclocked register pins
     - unconstrained endpoints
     - bounded by a path delay only
     - untimed pins of the 118 clock gates and 8 SRAMs
   * - ``func``
     - SS, TT, FF
     - 0
     - 0
     - 16
     - not checked
   * - ``shift``
     - SS, TT, FF
     - 0
     - 0
     - 0
     - 0

``make handoff-read-fails`` plants a missing pin, a wrong corner, the 900 MHz
typical model under the grade's name, a ``shift`` model with ``VDD`` as a plain
pin, one with ``VDD`` at another corner's voltage, an unknown port, the
``shift`` SDC with ``scan_en`` held at 1
(``tests/cases/ivh_shift_scan_en_held.sdc``), an SRAM write enable left untimed
in ``shift`` and a top whose agent register takes ``scan_clk`` 20 ps early
(below), and each read must fail. On full run 10's database the held SDC failed
the block read at SS, with the clock output of every one of the 118 clock gates
untimed.

The top's clock tree must be balanced to the block's register arrivals in
`Clocks`_. Timed with the block's clock pins as plain sinks, the top on full
run 10's database missed hold at FF by 51.3 ps at ``req00_valid`` in ``func``
and by 80.7 ps at ``scan_in[0]`` in ``shift``. On full run 12's database the same top missed
hold by up to 79.2 ps in ``func`` (at SS) and 71.6 ps in ``shift`` (at FF). The record of these reads is
``runs/handoff_read_10.rst``, and that of the first read, on full run 8, is
``runs/handoff_read.rst``.

In ``shift`` at FF the top also times capture into an agent input. A top
register on ``scan_clk`` launches ``prsp00_valid`` through one hold buffer
(``HB4xp67_ASAP7_75t_R``). Its clock arrives at the mean ``scan_clk`` arrival
at FF from `Clocks`_, and the block's clock pin takes the tree of the model
back, as in the second pass above. The read fails when the pin changes sooner
after that mean than the minimum in `Port budgets`_ allows, or when hold misses
against the ``shift`` model. On full run 20 the pin changed 70.2 ps after the
mean of 197.6 ps, and hold against the model was met by 83.4 ps. With the
register clocked 20 ps early, as ``make handoff-read-fails`` plants it, the pin
changed 50.2 ps after the mean and the read failed on the minimum, while hold
against the model still passed by 63.4 ps. The model alone would therefore not
catch that top, and the minimum is the rule the top must keep. The read times
``prsp00_valid`` only. On the rebuild of full run 18 the model's hold
requirement at ``prsp09_valid``, the highest of the agent inputs, was 8.8 ps
above that at ``prsp00_valid``.
