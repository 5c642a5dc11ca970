Hand-off views read as an integrator
====================================

The hand-off views come from the final database of full run 8 (commit
56c0ed1). We wrote them again with ``make handoff`` at this change's flow and
read each of them once with ``make handoff-read``, as the chip's integrator
would. No OpenROAD or OpenSTA session ran at more than 4 threads
(``FLOW_THREADS=4`` on the command line, while the committed setting stays 8).

Build folder
------------

The build folder held copies of full run 8's ``1_synth.v``, ``1_synth.stamp``,
``6_final.odb``, ``6_final.gds`` and its hand-off folder, and none of the
stage databases in between. Make would have remade those stages from
synthesis to reach ``6_final.odb``, so for this read a build folder that held
the final database without the threshold-swap stage before it handed the
database off under its own path. That rule was taken out of the flow
afterwards, and the hand-off is now made from the flow's own final database
only (full run 9). The hand-off stamps are also written
under ``make -n``, so a dry run lists only the views whose inputs changed.
With full run 8's views and the views script of main, ``make -n handoff``
listed only the outputs that full run 8 does not have (the models under their
new names, the links to the database and GDS, the hold-buffer report). Our
change to the views script then redid every view once, and the dry run now
lists nothing.

The DEF, the abstract and both netlists came out as in full run 8. The SDC
files differ in the order of two derate lines, the SPEF in its date line and
the GDS in the dates of its structures.

Changes to the hand-off
-----------------------

- Timing models for both modes at SS, TT and FF: ``ivh_func_ss.lib`` to
  ``ivh_shift_ff.lib`` (were ``ivh_ss.lib``, ``ivh_tt.lib``, ``ivh_ff.lib``,
  ``func`` only). Each is written in a session with only its corner's
  libraries.
- The ``shift`` models are written with ``scan_en`` free, as in the flow's
  shift repair. Written with the ``shift`` SDC, which holds ``scan_en`` at 1,
  the SS model had no arc at 11 of the 16 scan outputs and no check at 12 of
  the 16 scan inputs, because OpenSTA passes no clock edge through an ICG whose
  test enable is held at 1.
- The hand-off folder now holds ``ivh.odb`` and ``ivh.gds`` (hard links to
  ``6_final.odb`` and ``6_final.gds``) and ``ivh_hold_share.rpt``.

The hold-buffer report is that of full run 8::

   source    buffers  HB cells       um2   share
   ports        1919      1908    195.53   2.23%
   sram          221       221     22.56   0.26%
   scan          757       757     77.26   0.88%
   other         278       278     28.37   0.32%
   total        3175      3164    323.72   3.69%
   CHECK hold-share 3.69% 8% pass

What was read
-------------

.. list-table::
   :header-rows: 1

   * - view
     - file in ``handoff/``
     - read by
   * - abstract LEF
     - ``ivh.lef``
     - top level, pin comparison
   * - netlist
     - ``ivh.v``
     - block read, pin comparison
   * - SPEF
     - ``ivh.spef``
     - block read
   * - SDC
     - ``ivh_func.sdc``, ``ivh_shift.sdc``
     - block read, before the SPEF
   * - timing models
     - ``ivh_func_ss.lib`` to ``ivh_shift_ff.lib``
     - top level, model check
   * - routed database
     - ``ivh.odb``
     - hold-buffer report
   * - GDS, DEF, netlist with supplies
     - ``ivh.gds``, ``ivh.def``, ``ivh_power.v``
     - not read

Models
------

The model check compares the pins of the abstract, the netlist and every
model, and each model against the kit's corner and against the slower
corners::

   handoff-models: 1983 signal pins and 2 supply pins in the abstract, 1983 ports in the netlist
   handoff-models: func ff 0.77 V 0.0 C, 424 clock-to-output arcs, 2816 setup and hold checks, 76 outputs without an arc, 67 inputs without a check
   handoff-models: func tt/ss clock-to-output over 424 arcs: min 0.695, median 0.744, max 0.760
   handoff-models: func ff/tt clock-to-output over 424 arcs: min 0.754, median 0.809, max 0.821
   handoff-models: func fclk -> snp_sw_valid at 1.44 fF: ss 576.2 tt 435.1 ff 355.5 ps
   handoff-models: shift scan_clk -> scan_out[0] at 1.44 fF: ss 601.2 tt 429.5 ff 334.6 ps

Every clock-to-output arc is at least 5% faster at each faster corner, and the
nominal voltage and temperature of each model are those of the kit's corner.
The ports without an arc are the constant outputs and unread inputs that the
sign-off configuration lists, the clocks and the pins that the mode holds, and
in ``func`` the 16 scan outputs. The models carry ``VDD`` and ``VSS`` as plain
inputs without arcs, since ``write_timing_model`` writes no ``pg_pin``.

Top level
---------

``tests/cases/handoff_top.v`` instantiates ``ivh`` with a ``DFFHQNx1``
register on each side of ``req00_valid`` and ``snp_sw_valid`` (on ``fclk``),
``lnk_rx_op_valid`` and ``lnk_tx_op_valid`` (on ``lclk``) and scan chain 0 (on
``scan_clk``). ``scripts/handoff_top.tcl`` reads the technology and cell LEFs,
the abstract, the corner's cell libraries and the mode's model, links the top
and times it with ideal clocks, one OpenROAD session per mode and corner.

With ideal clocks, OpenSTA takes the model's clock tree path off the block's
clock pin, the shortest for setup and the longest for hold. It so assumes a
top tree balanced to the block's registers, which the block's port budgets
assume too, and it takes the most favourable balance within the tree's
spread. The second pass gives each clock pin that latency back, as if the top
tree ended at the pin like at any other sink.

.. list-table:: Worst slack at the top in ps, top tree balanced to the block's registers / to its clock pins
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - block tree (``fclk`` or ``scan_clk``)
   * - ``func``
     - SS
     - +680.9 / +509.3
     - +240.2 / +36.2
     - 210.1 to 284.7
   * - ``func``
     - TT
     - +814.9 / +660.6
     - +165.9 / -6.4
     - 163.6 to 222.7
   * - ``func``
     - FF
     - +867.9 / +741.5
     - +120.2 / -31.0
     - 138.2 to 189.8
   * - ``shift``
     - SS
     - +9679.8 / +9372.9
     - +311.5 / -52.9
     - 287.9 to 364.5
   * - ``shift``
     - TT
     - +9795.2 / +9554.8
     - +212.8 / -58.4
     - 211.1 to 271.2
   * - ``shift``
     - FF
     - +9869.3 / +9650.6
     - +157.9 / -63.9
     - 158.7 to 221.8

The misses of the second pass are at ``req00_valid`` and ``scan_in[0]``, where
a top register with no more clock latency than the block's pin launches about
one block tree too early. The top must balance its tree against the block's
insertion, as the port budgets say.

Block
-----

``scripts/handoff_block.tcl`` reads the corner's cell libraries and the SRAM
views, the netlist, the mode's SDC and then the SPEF in OpenSTA 3.1.0, one
session per mode and corner. The SDC is read ahead of the SPEF, so it is seen
to stand on the netlist and Liberty alone. ``scripts/handoff_warnings.py``
fails the read on any warning or error that is not in its list.

.. list-table:: Worst slack in ps, this read / sign-off of full run 8
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - ``func``
     - SS
     - +0.2 / +0.2 (``lclk`` +32.9 / +32.9)
     - +23.3 / +23.3
   * - ``func``
     - TT
     - +104.7 / +105.6
     - +14.6 / +14.6
   * - ``func``
     - FF
     - +155.8 / +157.3
     - +5.6 / +5.6
   * - ``shift``
     - SS
     - +4644.6 / +4644.6
     - +23.4 / +23.3
   * - ``shift``
     - TT
     - +4713.2 / not in the record
     - +16.1 / +14.6
   * - ``shift``
     - FF
     - +4752.0 / not in the record
     - +5.8 / +5.6

Sign-off extracts its own parasitics, and this read uses the hand-off SPEF.
Their setup figures differ by up to 1.5 ps at TT and FF. For ``shift`` hold the
sign-off record gives the ``func`` paths, which end at ingress entry registers
behind clock gates. This read leaves those registers untimed in ``shift``
(below), so its ``shift`` hold figures come from the other registers.

The warnings that remain, each with its reason:

.. list-table::
   :header-rows: 1

   * - warning
     - where
     - reason
   * - ``STA-1212`` timing group from output port, 30 times
     - every session
     - The kit's ``FAx1`` and ``HAxp5`` give ``SN`` an arc from their own
       output ``CON``, which the timer drops. Neither cell is in the block or
       the top.
   * - 16 unconstrained endpoints
     - block, ``func``
     - The SI pins of the 16 chain heads are reached only from ``scan_in``,
       which has no clock in ``func``. The SDC bounds them with
       ``set_max_delay 555``, and they meet it by 261.5 ps at SS.
   * - 16128 unconstrained endpoints
     - block, ``shift``
     - The ``shift`` SDC holds ``scan_en`` at 1, and OpenSTA passes no clock
       through an ICG whose test enable is held at 1. The registers behind the
       clock gates (9,076 SI and 7,041 D pins) and the 11 scan outputs that
       they end are not timed.

Planted faults
--------------

``make handoff-read-fails`` reads a copy of the views with three faults:
``req00_valid`` taken out of the abstract, the SS ``func`` model copied over
``ivh_func_ff.lib``, and ``req00_valid`` renamed ``req00_valid_q`` in the
``func`` SDC. Every read failed and named its fault::

   handoff-models: FAIL abstract: 1 pins missing against netlist: req00_valid
   handoff-models: FAIL func ff: library is named ivh_func_ss, not ivh_func_ff
   handoff-models: FAIL func ff: nominal {'nom_voltage': 0.63, 'nom_temperature': 100.0} in build/handoff_read_faults/views/ivh_func_ff.lib, the kit's ff cells have {'nom_voltage': 0.77, 'nom_temperature': 0.0}
   handoff-models: FAIL func: 424 arcs not 5% faster at each faster corner: fclk->crsp_ne_data[0] 365.3/272.4/365.3 ps, ...
   [ERROR FLW-0046] handoff-read: u_ivh/req00_valid not found, the abstract has no such pin
   handoff-warnings: UNEXPLAINED Warning 366: ivh_func.sdc line 504, port 'req00_valid_q' not found.

``link_design`` itself links the top without a word when the abstract lacks a
pin that the top connects, so the top script looks up every block pin that it
times. Run by hand on the SS ``shift`` model written with the ``shift`` SDC,
the model check failed at 11 scan outputs without an arc and 1,181 inputs
without a check.

Left open
---------

- An integrator who times ``shift`` in OpenSTA with ``ivh_shift.sdc`` leaves
  every register behind a clock gate untimed. The hand-off SDC is the
  sign-off's and was not changed. A ``shift`` SDC with ``scan_en`` free, as
  the flow and the ``shift`` models use, would time them.
- The top must balance its tree to the block's registers. With the block's
  clock pins as plain sinks, hold misses by up to 31.0 ps in ``func`` and 63.9
  ps in ``shift`` at the registers of this top level.
- The models give the supplies as signal inputs, not as ``pg_pin``.
- The section "Hand-off views" of "Integration of the invalidation hub" still
  names the ``func``-only models ``ivh_ss.lib`` to ``ivh_ff.lib`` and says that
  ``shift`` is timed with ``ivh_shift.sdc``, so it must follow this change.
- ``make handoff-read`` and ``make handoff-read-fails`` are not yet among the
  own checks that ``make signoff`` runs.
- The GDS, the DEF, the netlist with supplies and the routed database were not
  read by an integrator's script. The SRAM arcs of every model rest on the
  SRAMs' typical view and are estimates at SS and FF.
