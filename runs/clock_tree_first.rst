First clock trees
=================

These runs built the fclk and lclk trees on the placed database of the
previous link unit (before the flush rules), at SS with clock wires estimated
on M5. Each changed one group of settings in ``flow/clock_tree.tcl`` and was
read with ``report_clock_latency`` and the latest and earliest sinks. The
figures below count from time zero, so they include the 62 ps that the SDC's
outside driver takes to reach the clock pin; the project's clock report
(``make clock-report``) leaves that out.

First tree
----------

The tool's own lines::

   [INFO CTS-0011]  Clock net "fclk_root" for macros has 118 sinks.
   [INFO CTS-0011]  Clock net "fclk_root_regs" for registers has 3771 sinks.
     62.23   62.23 ^ fclk (in)
     81.01  143.25 ^ u_fclk_mux.u_mux/Y (AO22x2_ASAP7_75t_R)
    295.00         network latency g_ingress[0].u_ingress.port_data[56]$_DFF_P_/CLK
           456.86 network latency g_replay[0].u_replay.held[1]$_SDFF_PN0_/CLK

The global placer had put the fclk mux at the die centre, 77 um from its pin,
so the outside driver and an RVT AO22 took 143 ps before the first buffer. The
tree builder puts the 118 clock gates on a tree of their own and the ungated
flops on another, and balances them only at the gates' clock pins, so the flops
behind the gates came a gate stage later. Leaves of 40 um diameter left 42 ps
of wire at some flops.

Fixes
-----

- The muxes move to their clock pins before the tree is built, and the muxes
  and clock gates take SLVT. The mux stage fell from 81 to 35 ps.
- Leaf clusters of 16 sinks and 20 um diameter.
- The SRAM clock pins were first hung on the leaf that clocks most of their
  launch flops. One leaf fed the four replay SRAMs' write clocks, because their
  write data comes from one retry register, and those pins arrived 439 to
  532 ps. Each pin now takes a launch leaf only if its buffer is within 20 um
  and drives no other SRAM, and otherwise the nearest free leaf of flops on the
  same root. Leaves that feed clock gates are never used, since they arrive a
  gate's delay early.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - fclk sinks, earliest to latest (ps from time zero)
     - note
   * - first tree
     - 295 to 457
     - mux at the die centre, RVT mux and gates, 20 sinks in 40 um
   * - mux at pin, SLVT
     - 244 to 398
     - replay write clocks on one leaf
   * - 16 sinks in 20 um
     - 237 to 353 (SRAM pins 439 to 532)
     - as above
   * - SRAM pins on near leaves
     - 273 to 342
     - kept

On the last tree, after chain stitching and hold repair in both modes, the
clock report gave::

   CHECK clock-insertion-fclk 280.0 350 pass
   CHECK clock-skew-fclk 69.5 80 pass
   CHECK clock-insertion-lclk 147.5 350 pass
   CHECK clock-skew-lclk 31.4 80 pass

These are placement estimates. The same tree was then taken through global
routing with no overflow and fclk setup at -0.5 ps (the grant loop) after
repair; the routed figures of the frozen netlist are in the full-run record.
