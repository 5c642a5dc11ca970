Hand-off read of full run 10's database
=======================================

We wrote the hand-off views of full run 10's database again at this change's
flow and read them with ``make handoff-read`` and ``make handoff-read-fails``.
Two things changed since full run 10's own read. The ``shift`` SDC now leaves
``scan_en`` free, and the timing models give their supplies as ``pg_pin``
groups. No OpenROAD or OpenSTA session ran at more than 4 threads
(``FLOW_THREADS=4`` on the command line).

Build folder
------------

The build folder held copies of full run 10's ``6_final.odb``, ``6_final.gds``
and hand-off folder, and no earlier stage. Every make command was given
``-o build/ivh/6_final.odb``, so make took the final database as it was and
remade no stage of the flow. The views stamp covers the SDC files and the views
script, both of which changed, so ``make handoff`` wrote every view again
except the hold-buffer report and ``ivh.odb``, which were left as copied. The DEF, the abstract and both netlists came out
byte for byte as in full run 10, and the SPEF differs only in its date line.
The ``func`` SDC differs in the order of two derate lines.

Cause and fix
-------------

With ``scan_en`` held at 1, the clock gate's conditioned falling arc is true,
and OpenSTA drops the gate's unconditioned arc, the only one with a rising
edge. Every register behind a gate was then untimed in a plain OpenSTA session
on the hand-off views. Full run 10's own read listed this as an explained
warning::

   Warning: There are 16128 unconstrained endpoints.

The ``shift`` SDC now leaves ``scan_en`` free. The hand-off ``ivh_shift.sdc``
lost its case analysis on ``scan_en``, and its port budgets now refer to the
register at the mean ``scan_clk`` arrival taken over the gated registers too
(``g_ingress[7].u_ingress.entry[354]``, was ``snp_ne_data[59]``). The budget
values are unchanged. The read no longer explains any unconstrained endpoint
in ``shift``. Each block session counts the unclocked register pins and the
unconstrained endpoints, and fails on any::

   handoff-read: shift ss endpoints: 0 unclocked register pins, 0 unconstrained endpoints, 0 bounded by a path delay only
   handoff-read: shift ss 118 clock gates and 8 SRAMs, 0 of their pins untimed
   handoff-read: func ss endpoints: 0 unclocked register pins, 0 unconstrained endpoints, 16 bounded by a path delay only

The 16 ``func`` endpoints are the SI pins of the chain heads. ``check_setup``
lists them, because no clock launches ``scan_in`` in ``func``, but the SDC
bounds them by ``set_max_delay 555``, so they have a requirement and are
counted apart. Every corner gave the same counts.

``write_timing_model`` writes ``VDD`` and ``VSS`` as plain inputs.
``flow/model_supplies.py`` rewrites each model with the corner's voltage from
the kit's Liberty, and the model check now requires it::

   voltage_map (VDD, 0.63);
   voltage_map (VSS, 0);
   ...
   pg_pin (VDD) {
     pg_type : primary_power;
     voltage_name : "VDD";
   }
   ...
   pin("req00_valid") {
     related_power_pin : VDD;
     related_ground_pin : VSS;

   handoff-models: func ss pg_pin VDD 0.63 V, VSS 0.0 V, 1983 signal pins related to them
   handoff-models: shift tt pg_pin VDD 0.7 V, VSS 0.0 V, 1983 signal pins related to them
   handoff-models: shift ff pg_pin VDD 0.77 V, VSS 0.0 V, 1983 signal pins related to them

The top-level read in OpenROAD took the rewritten models without a new
warning.

Before and after
----------------

.. list-table:: Block sessions in ``shift``, full run 10's own read / this read
   :header-rows: 1

   * - corner
     - unconstrained endpoints
     - setup worst (ps)
     - hold worst (ps)
   * - SS
     - 16,128 / 0
     - +4612.8 / +4606.0
     - +28.2 / +23.0
   * - TT
     - 16,128 / 0
     - +4694.8 / +4694.7
     - +16.3 / +11.9
   * - FF
     - 16,128 / 0
     - +4740.2 / +4740.2
     - +5.7 / +4.5

The hold figures now include the gated registers. At SS the worst hold ends at
``g_ingress[13].u_ingress.entry[370]``, behind an ingress clock gate. Full run
10's sign-off gave +23.0, +11.9 and +5.1 ps, from its own extraction. The
worst setup path at SS now starts at ``scan_en``, which the held SDC did not
time. The ``func`` figures and every top-level figure are as in full run 10's
own read.

Planted faults
--------------

``make handoff-read-fails`` read a copy of the views with six faults, and a
second copy whose ``shift`` SDC takes one SRAM write enable out of timing with a
false path. Every read failed::

   handoff-models: FAIL abstract: 1 pins missing against netlist: req00_valid
   handoff-models: FAIL func ff: library is named ivh_func_ss, not ivh_func_ff
   handoff-models: FAIL shift tt: supply VDD is a plain input pin, not a pg_pin
   handoff-models: FAIL shift ff: pg_pin VDD at 0.7 V, the kit's corner has 0.77 V
   [ERROR FLW-0046] handoff-read: u_ivh/req00_valid not found, the abstract has no such pin
   handoff-warnings: UNEXPLAINED Warning 366: ivh_func.sdc line 504, port 'req00_valid_q' not found.
   handoff-read: shift ss endpoints: 0 unclocked register pins, 16128 unconstrained endpoints, 0 bounded by a path delay only
   handoff-read: shift ss 118 clock gates and 8 SRAMs, 118 of their pins untimed
   handoff-read: shift tt 118 clock gates and 8 SRAMs, 1 of their pins untimed
   handoff-read: untimed u_link.u_rx_op_ram.u_ram/wen_in

The two ``shift ss`` lines come from ``tests/cases/ivh_shift_scan_en_held.sdc``,
the ``shift`` SDC with ``scan_en`` held at 1. The 118 untimed pins are the clock
outputs of all 118 clock gates. The second copy had no unconstrained endpoint
and failed on the SRAM pin alone.

Left open
---------

- The held-SDC fault is read at SS and the SRAM fault at TT. The other corners
  were not run with them.
- The top level (``tests/cases/handoff_top.v``) now leaves ``scan_en`` free in
  ``shift``, as the SDC does, and every top figure stayed the same. It gives
  ``scan_en`` no input delay, so the model's check at ``scan_en`` is not timed
  at the top.
- The enable checks of the clock gates were not seen to fail on their own. The
  held SDC fails the gates at their clock outputs.
- ``pg_pin`` is checked in the model text and by OpenSTA reading it. No
  power-aware tool read the models.
- The GDS, the DEF, the netlist with supplies and the routed database were not
  read by an integrator's script.
