Full run 12
===========

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit df5eb39
with an empty build folder, at 8 threads, with no stage copied from another
run (11:35 to 13:16, on a newly laid machine whose build folders were empty).
Commit df5eb39 adds only run records and documents to commit a8cbac3, so the
flow, the constraints and the RTL are those of full run 11.

``SIGNOFF PASS ivh: 28 passed`` in both modes (not applicable: frozen,
antenna, rebuilt, levels, faults, record), and every own check passed on the
final database, each failing on its planted fault. ``--record`` rewrote
``runs/signoff.csv`` with no change against full run 11's rows.

Against full run 11
-------------------

Every figure that both runs report is the same:

- flow: the shift ECO listed 1,269 func endpoints under 150 ps at SS and
  4,209 nets on their paths, and found 430 endpoints with hold misses, as in
  full run 11;
- sign-off: fclk setup at SS +7.1 ps (``u_fclk_reset.stage2_n`` to
  ``req14_ready``), lclk +56.9 ps, shift +4,519.6 ps; hold in func
  +21.6 / +13.1 / +6.0 ps and in shift +21.6 / +13.1 / +5.1 ps at SS / TT /
  FF; power 64.9 mW; VDD drop 1.73% (12.1 mV, at
  ``u_link.u_rx_rsp_ram.u_ram``), VSS 1.08%;
- own checks: hold buffers 3.73%, SLVT 5.24%, fclk skew and insertion 53.5 and
  299.1 ps after the tree, 74.4 and 325.5 ps routed, lclk 14.7 and 132.4,
  15.5 and 129.0 ps; scan chains 16 of 16, 841 and 842 flops;
- hand-off: every view has the size in bytes of full run 11's (``ivh.odb``
  134,362,272, ``ivh.gds`` 91,195,826, ``ivh.spef`` 104,786,701, and the
  rest as listed in ``release_1.1.rst``). The files' contents were not
  compared, since full run 11's build folder was lost with its machine.

Stage times (s) at 8 threads: global placement 175, repair 37, detailed
placement 12, tree 37, repair after the tree 150, shift hold 75, global route
278, shift hold at global route 90, detailed route 1,041, fill 17, shift ECO
724 and 672, threshold swaps 152. The run took 100 minutes, against 130 for
full run 11.

Hand-off read
-------------

The block sessions counted 0 unclocked register pins and 0 unconstrained
endpoints in both modes at SS, TT and FF (16 func endpoints, the SI pins of
the chain heads, bounded by a path delay only), and 0 untimed pins of the 118
clock gates and 8 SRAMs in ``shift``. A top whose tree is balanced to the
block's clock pins instead of its register arrivals reads these worst hold
slacks::

   handoff-read: top func ss pin-balanced hold worst -79.2 ps
   handoff-read: top func tt pin-balanced hold worst -76.3 ps
   handoff-read: top func ff pin-balanced hold worst -74.9 ps
   handoff-read: top shift ss pin-balanced hold worst -37.3 ps
   handoff-read: top shift tt pin-balanced hold worst -58.9 ps
   handoff-read: top shift ff pin-balanced hold worst -71.6 ps

With the top balanced to the register arrivals, its worst hold is +116.3 ps
in func and +162.1 ps in shift, both at FF.
