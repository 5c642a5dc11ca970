Full run 13
===========

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit bad166a
with an empty build folder, at 8 threads, with no stage copied from another
run (18:44 to 20:40, 116 minutes). While the flow routed, the clone took
commit 184432e by fast-forward; it changes only the floorplan check's count
of release registers, its planted faults and records, none of them an input
of a flow stage, and the own checks at the end ran from it. The first CI
rehearsal on bad166a had found the planted-fault script crashing; the second,
on 184432e from a clean clone with an empty HOME, passed in 12 minutes.

``SIGNOFF PASS ivh: 28 passed`` in both modes. Every own check passed on the
final database, each failing on its planted fault, except the fclk skew of
the routed clock report: **97.4 ps against the limit of 80 ps** (requirement:
skew within 80 ps per domain). The placed design coloured by unit is
``full_run_13_units.png``, drawn by ``make final-image``. This run is
therefore not a release: release 1.1 stays the signed-off one.

Changes against full run 11:

- One port release register per gated fclk output (24 ``ivh_port_release``
  copies under ``u_fclk_reset``), each held 3 um inside its pin through
  global placement, in place of the one synchronizer flop behind all 24.
- The core outline is fixed at the RTL-freeze size (``CORE_SIZE``); the new
  netlist alone would have grown the die to 151.470 x 126.090 um.
- The floorplan check counts the release registers and measures each
  agent's ingress centroid; the placement regions and seeds of the plan were
  tried and not taken (``placement_trials.rst``), so the placement is made as
  in full run 11.

Sign-off lines
--------------

::

   SIGNOFF PASS ivh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clocks | 43.449 ps (at most 60), u_arbiter.ingress_head_config[8]$_DFFE_PP_/CLK; 0 of 13492 pins over
   ir | 1.7293 % (at most 3), 12.1 mV at u_link.u_rx_rsp_ram.u_ram (118.662, 48.528)
   ir | 1.1306 % (at most 3), 7.91 mV at place8064 (87.588, 57.78)
   power | 64.95 mW on the run test=workload, mode func, corner TT

and from the own checks::

   CHECK clock-skew-fclk 74.0 80 pass          (after the tree, placement parasitics)
   CHECK clock-insertion-fclk 305.2 350 pass
   clock-report: fclk latest 441.1 ps at g_ingress[7].u_ingress.entry[29]$_DFF_P_/CLK
   clock-report: fclk earliest 343.7 ps at u_arbiter.replay_fresh[0]$_SDFF_PN0_/CLK
   CHECK clock-insertion-fclk 349.2 350 pass   (routed, sign-off SPEF)
   CHECK clock-skew-fclk 97.4 80 FAIL
   PASS release_register: 24 release registers, one for each gated output, each within 10 um of its pin, farthest 6.0 um
   WAIVED ingress_band: listed miss, row 'ingress-bands' of signoff/pending

Worst fclk paths at SS
----------------------

From the sign-off's ``timing/func/SS/setup.rpt``:

.. list-table::
   :header-rows: 1

   * - full run 11
     - full run 13
   * - +7.1 ``u_fclk_reset.stage2_n`` -> ``req14_ready``
     - +11.3 ``g_ingress[14].u_ingress.dequeue`` -> ``u_bus.bus_entry[23]``
   * - +11.3 ``u_fclk_reset.stage2_n`` -> ``crsp_sw_valid``
     - +13.9 ``g_ingress[14].u_ingress.dequeue`` -> ``u_bus.bus_entry[29]``
   * - +15.7 ``u_fclk_reset.stage2_n`` -> ``req03_ready``
     - +16.9 ``g_ingress[11].u_ingress.read_pointer[1]`` -> ``u_bus.bus_entry[11]``
   * - +17.6 ``u_fclk_reset.stage2_n`` -> ``snp_sw_valid``
     - +17.6 ``u_arbiter.table_one`` -> ``u_arbiter.g_ingress[15].behind_count[3]``
   * - +19.0 ``u_fclk_reset.stage2_n`` -> ``snp_nw_valid``
     - +19.7 ``u_combine.result_retry`` -> ``g_replay[2].u_replay.stored[7]``

No path starts at the synchronizer any more. The worst path now is the bus
multiplexer of agent 14: ``dequeue`` (349 ps clock arrival) through a
repeater, the head select and two AND4/AO21 stages of the multiplexer tree,
with 18.2 fF of wire after ``place6322``, into ``u_bus.bus_entry[23]``
(1,406.5 ps arrival, 1,417.8 required). Agent 14's ingress registers lie
52 um west of its eighth and 43 um deep (table below), so its head
multiplexer crosses the die. The aim of +20 ps at SS is missed by 8.7 ps;
the cause is the same placement of the ingress units that the regions were
meant to fix.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - full run 11
     - full run 13
   * - fclk setup at SS (extracted, sign-off)
     - +7.1 ps
     - +11.3 ps
   * - lclk setup at SS
     - +56.9 ps
     - +42.7 ps
   * - hold func SS / TT / FF
     - +21.6 / +13.1 / +6.0 ps
     - +26.6 / +14.3 / +5.3 ps
   * - hold shift SS / TT / FF
     - +21.6 / +13.1 / +5.1 ps
     - +8.9 / +14.3 / +5.3 ps
   * - fclk skew and insertion after the tree
     - 53.5 and 299.1 ps
     - 74.0 and 305.2 ps
   * - fclk skew and insertion routed
     - 74.4 and 325.5 ps
     - **97.4** and 349.2 ps
   * - lclk skew and insertion after the tree, routed
     - 14.7 and 132.4, 15.5 and 129.0 ps
     - 10.8 and 129.9, 12.5 and 127.2 ps
   * - clock-pin slew at TT
     - 41.4 ps
     - 43.4 ps
   * - hold buffers
     - 3.73% (ports 2.14, SRAM 0.28, scan 1.00, other 0.32)
     - 4.17% (370.7 um2: ports 2.53, SRAM 0.25, scan 1.04, other 0.34)
   * - SLVT share
     - 5.24%
     - 5.22%
   * - VDD and VSS drop (estimates)
     - 1.73% and 1.08%
     - 1.73% and 1.13%
   * - power (TT, workload)
     - 64.9 mW
     - 65.0 mW
   * - cells and area as routed
     - 51,144, 8,829.9 um2
     - 51,717, 8,896.5 um2
   * - cells after synthesis
     - 41,991
     - 42,036
   * - mutants, default draw
     - 29 of 30, 20 of 20
     - 27 of 30, 20 of 20 (two new survivors in test-mode selects, see
       ``signoff/pending``)
   * - mutants, fresh draw ``--seed 5`` (measured once)
     - not drawn
     - 26 of 30, 19 of 20

The release 1.1 record names the placement of agents 12 to 15 (40 to 80 um
west of their pins) from its unit picture; its database is not on this
machine, so the per-agent figures of full run 11 were not measured. Full run
13, with ``runs/ingress_distance.py`` on the final database (centroid of the
504 registers of each ingress unit)::

   agent  centroid x, y (um)  outside eighth (um)  depth (um)  from pin middle (um)
       0     14.1,   99.9                  0.0        24.0                  26.7
       1     27.2,  105.2                  0.0        18.8                  21.3
       2     40.4,  106.9                  0.0        17.0                  24.7
       3     55.4,  104.3                  1.9        19.7                  30.8
       4     57.3,  108.1                 18.4        15.8                  43.4
       5     60.4,  103.5                 33.7        20.4                  63.3
       6     77.3,   93.5                 35.2        30.5                  74.8
       7     82.5,   86.8                 48.4        37.1                  94.7
       8     14.2,   31.3                  0.0        29.2                  32.0
       9     31.0,   23.8                  0.0        21.6                  22.9
      10     45.9,   21.8                  0.0        19.7                  21.8
      11     53.6,   49.2                  3.7        47.0                  59.9
      12     56.1,   12.7                 19.6        10.5                  39.3
      13     54.9,   47.5                 39.2        45.3                  93.7
      14     60.6,   45.6                 51.8        43.4                 104.4
      15     81.7,   44.2                 49.1        42.1                 100.4

The arbiter and bus logic stand in the north-east quadrant again, and the
link logic in the south-east, as in full run 11; now agents 4 to 7 and 13 to
15 are displaced.

fclk skew
---------

The latest fclk sink is ``g_ingress[7].u_ingress.entry[29]`` at 441.1 ps,
the earliest ``u_arbiter.replay_fresh[0]`` at 343.7 ps. Agent 7's pins are
at the north-east corner, but this entry register stands at (68.1, 38.9) um,
south of the replay row, clocked through its entry gate at (64.4, 70.7) um
and a branch buffer near (64.5, 71.3) um whose leaf buffer is 40 um away at
(75.5, 42.9) um. The entry registers of agent 7 are spread across the die's
middle, and the gated branch that reaches them is the longest of the tree.
After the tree the skew read 74.0 ps on the placement estimate; the routed
clock wires added 23.4 ps. The cause is the same ingress placement. No clock
ECO was tried in this session.

Status
------

Not released. Every sign-off check passes, but the routed fclk skew breaks a
requirement, and the 20 ps setup aim is missed. ``--release`` on this build
is recorded in ``release_1.2_attempt.rst``.
