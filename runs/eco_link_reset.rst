ECO of release 1.3: link reset sequencing
=========================================

The ECO stage (``make eco``, ``eco/link_reset.py``) on release 1.2's final
database. It was first run on full run 14's database (commit b82b2e4, in the
build folder of a working checkout, 8 threads, 531 s), which is the database
that full run 15 rebuilt. The sign-off of ``signoff/ivh_eco1.toml`` on that
result gave ``SIGNOFF PASS ivh_eco1: 29 passed``. Full run 15
(``full_run_15.rst``) ran the same stage from a clean clone in 584 s, beside
release 1.2's views, and printed the same lines, changed the same cells, nets
and layers, drew the same picture and gave the same sign-off figures as
below.

.. image:: eco_link_reset.png

The picture (``make eco-image``) shows 20 x 20 um around the new gate (red),
with the two synchronizer flops and the two bypass cells in blue and the five
rerouted nets by layer (M2 blue, M3 green, M4 red, M5 purple, M6 orange).

What the script found and changed
---------------------------------

::

   eco: lclk side reset carried by 5 nets (net6989 net11189 _33795_ net6991 net6990); taken: net6989, 9.8 um from the synchronizer
   eco: bypass cells _39323_ _44707_ read _18022_ (NAND of test_mode and lrst_n); test_mode from net8720
   eco: gate NAND2x1_ASAP7_75t_R at (131.058, 49.680) R0, in place of FILLER_176_2387 FILLER_176_2389 FILLER_176_2391, 0.4 um from the bypass cells
   eco: u_link.u_fclk_lclk_reset.stage1_n$_DFF_PN0_/RESETN: net820 -> net6989
   eco: u_link.u_fclk_lclk_reset.stage2_n$_DFF_PN0_/RESETN: net820 -> net6989
   eco: _44707_/B: _18022_ -> eco1_link_reset_bypass_n
   eco: _39323_/B: _18022_ -> eco1_link_reset_bypass_n
   eco: _39323_: output checked against the new release over all 64 input states
   eco: _44707_: output checked against the new release over all 64 input states
   eco: nets to route again: net820 _18022_ net6989 net8720 eco1_link_reset_bypass_n

The routed netlist carries ``lclk_side_rst_n`` as one net, so the clear pins
moved without a new cell. The synchronizer's test-mode multiplexer is folded
into ``_39323_`` (``OA21``) and ``_44707_`` (``OAI21``), whose third input
``_18022_`` is NAND(``test_mode``, ``lrst_n``), shared with the ``lclk``
synchronizer's bypass through ``_60146_``. No existing net carries
NAND(``test_mode``, ``lclk_side_rst_n``), so one ``NAND2x1`` was added. This
is the one cell that the plan allows.

The window rule of the ECO stages (``flow/eco_window.tcl``) also destroyed the
wires of four tie nets on the replay SRAMs' write masks, and the router laid
them again exactly as before. The detailed route ended with no violation
(empty ``eco_link_reset_drc.rpt``) and placed no filler.

Layers
------

``python3 runs/eco_layers.py`` on release 1.2's and the ECO's hand-off DEFs:

::

   cells added 1: eco1_link_reset_bypass (NAND2x1_ASAP7_75t_R)
   cells removed 3: FILLER_176_2387 (FILLER_ASAP7_75t_R) FILLER_176_2389 (FILLER_ASAP7_75t_R) FILLER_176_2391 (FILLER_ASAP7_75t_R)
   cells moved or changed 0:
   net _18022_: pins changed, 20 segments removed, 9 added, layers M1 M2 M3 M4 VIA12 VIA23 VIA34
   net eco1_link_reset_bypass_n: pins changed, 0 segments removed, 13 added, layers M1 M2 M3 VIA12 VIA23
   net net6989: pins changed, 102 segments removed, 108 added, layers M1 M2 M3 M4 VIA12 VIA23 VIA34
   net net820: pins changed, 24 segments removed, 12 added, layers M1 M2 M3 VIA12 VIA23
   net net8720: pins changed, 60 segments removed, 69 added, layers M1 M2 M3 M4 M5 M6 VIA12 VIA23 VIA34 VIA45 VIA56
   layers changed: M1 (5 nets) M2 (5 nets) M3 (5 nets) M4 (3 nets) M5 (1 nets) M6 (1 nets) VIA12 (5 nets) VIA23 (5 nets) VIA34 (3 nets) VIA45 (1 nets) VIA56 (1 nets)

The masks that change are M1 to M6 and the vias V1 to V5, with the base
layers, since the gate replaced fillers. M7 to M9 and V6 to V8 are unchanged.
The sign-off's frozen check holds ports, pins, pin order, outline and the
clock tree, and lists no layer. It counts cells added 1, removed 0, resized 0,
moved 0 (fillers are not counted) and nets rerouted 5.

Timing of the new paths
-----------------------

The clears of the two ``fclk`` stages now come from ``lclk`` flops through
``_60287_`` and ``place6989``. At SS, in OpenSTA on the hand-off SPEF
(``make eco-recovery``, ``runs/eco_recovery.tcl``), the recovery check from
``u_link.u_lclk_fclk_reset.stage2_n`` has +631.5 ps against the crossing
bound of 1,000 ps. The path through the new
gate is constant in ``func``, where ``test_mode`` is 0.

Before and after
----------------

Sign-off figures of full run 14 (release 1.2) and of the ECO on its database.

.. list-table::
   :header-rows: 1

   * - figure
     - full run 14
     - ECO
   * - fclk setup at SS
     - +20.0 ps (0.020047 ns)
     - +20.0 ps (0.020047 ns)
   * - five worst fclk setup paths at SS
     - +20.0, +21.0, +21.1, +21.4, +21.5 ps
     - the same paths and slacks
   * - lclk setup at SS
     - +42.7 ps
     - +42.7 ps
   * - hold at FF, func and shift
     - +5.1 and +5.1 ps (0.005089 ns)
     - +5.1 and +5.1 ps (0.005089 ns)
   * - fclk skew and insertion (own clock report, routed)
     - 67.7 and 319.5 ps
     - 67.7 and 319.5 ps
   * - lclk skew and insertion
     - 12.5 and 127.2 ps
     - 12.4 and 127.3 ps
   * - clock-pin slew at TT
     - 43.449 ps
     - 43.45 ps
   * - port registers off their mean at SS, fclk and lclk
     - 23.4 and 4.7 ps
     - 23.4 and 4.7 ps
   * - cells placed, cell area
     - 51,757, 8,900.90 um2
     - 51,758, 8,900.99 um2
   * - hold buffers, SLVT share
     - 4.21%, 5.22%
     - 4.21%, 5.22%
   * - power, IR drop VDD and VSS
     - 64.95 mW, 1.73% and 1.13%
     - 64.95 mW, 1.73% and 1.13%
   * - synthesized cells (files.synth)
     - 42,036
     - 42,141

The five worst fclk paths are unchanged: ``req02_data[3]`` to
``g_ingress[2].u_ingress.push_global`` (+20.0 ps), ``prsp08_valid`` to
``u_combine.captured_valid[8]`` (+21.0), ``g_ingress[14].u_ingress.dequeue``
to ``u_bus.bus_entry[24]`` (+21.1), ``g_ingress[15].u_ingress.dequeue`` to
``u_bus.bus_entry[20]`` (+21.4) and ``prsp09_valid`` to
``u_combine.captured_valid[9]`` (+21.5). The patched RTL synthesized to 105
more cells than release 1.2's, because the synthesis script restructures the
netlist for a one-line change too. Only equivalence reads that netlist.

Sign-off of the ECO
-------------------

``signoff run signoff/ivh_eco1.toml --record`` on this result gave
``SIGNOFF PASS ivh_eco1: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record``. Equivalence with the patched synthesized netlist and the rtl
check against the patched RTL passed, and so did the crossings check with one
entry of the reset scheme for the new crossing (it fails without that entry,
both on this database and on the synthesized patched netlist alone). The
mutant draw on the patched RTL caught 29 of 30 and 20 of 20 in control logic,
one more mutant of each draw being proved equivalent. The survivor inverts the
write clock of the inbound response SRAM, as in full run 11, and stays a row
of ``signoff/pending`` with its reason. The draw's two test-mode mutants (the
select of a port release register stuck at 0, and the fclk synchronizer's
select inverted) were caught by the patched ``fclk`` reset run. Coverage,
gate-level runs (24 of 24), DRC on the sign-off's 42 windows and LVS passed.

Every own check passed on the ECO's database and views: the four-state run on
the patched RTL (and its planted fault), the floorplan check (the ingress
bands stay a listed miss), scan shift through all 16 chains, hold share,
SLVT share, the clock report and the integrator's read of the views.

The fresh draw ``--seed 5`` on the ECO's configuration (commit b82b2e4, in
a working checkout, ``--only mutants``) caught 28 of 30 and 19 of 20 in control
logic. Its survivors are the three arbiter mutants that release 1.2's RTL
left with the same draw. The port release register's test-mode select
inverted, which survived there, was caught by the patched ``fclk`` reset run
(row ``mutant-seed-5`` of ``signoff/pending``).
