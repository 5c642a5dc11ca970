Power recovery trials
=====================

Release 1.6 takes cells on paths with slack back to slower flavours once the
agent inputs' hold cells are gone. We tried OpenROAD's own recovery at
placement and on global routes, and a threshold back-swap of our own in the
threshold ECO, on the databases of full run 20 (commit 037bc6f) and of a
rebuild of full run 18. Every trial ran at 8 threads, or 4 for the sessions
read by hand, while the full runs shared the machine.

Placement
---------

``repair_timing -recover_power 100 -setup_margin 50`` at the end of placement
repair, on full run 20's global placement, had not finished its first
iteration after 50 minutes and was stopped. With 5% of the paths it took
302 s for the whole stage (58 s without it) and resized 1,390 instances, all
by threshold (the cell area did not change). The placement estimate kept
``wns max 0.00`` and ``tns max 0.00``, and the slow-corner leakage of the
flops fell from 0.369 to 0.336 mW. Carried on to global route (trial A), it
gave::

   fclk setup at SS after repair      +14.70 ps   (full run 20: +14.60 ps)
   hold buffers after the shift stage  1,474, 1.74%   (1,590, 1.87%)
   of which on agent inputs            79   (113)
   LVT / RVT / SLVT cells              22,485 / 27,450 / 2,903   (23,853 / 26,123 / 2,944)
   overflow                            0

The slower flops also need fewer hold buffers. The step, with
``PLACE_RECOVER_PERCENT`` 5, is part of full run 21's flow change
(``full_run_21_flow.diff``), not of main's flow.

Global routes
-------------

The same command with ``-skip_size_down`` on the rebuild of full run 18's
global routes resized 1,393 instances in 608 s, changed the width of 3, and
took the total negative slack from -16.9 to -1,402.6 ps while the worst
slack stayed at -16.9 ps. It lets every path fall to the worst slack, so on a
design with a positive worst slack it would pile the paths up there. It was
not used.

Threshold ECO
-------------

Our own back-swap takes each data cell above a setup floor to the next slower
flavour in batches from the largest slack down, and swaps back every cell of
a batch whose paths fall under the floor. The first versions were tried on
full run 20's global routes, with estimated parasitics:

- Clock buffers were taken as data cells (the pin property ``is_clock`` is 0
  on them), and 11,501 swaps left setup at -18.9 ps and hold at -59.9 ps. The
  stage now skips every cell on a net of type ``CLOCK``.
- With the clock cells kept, hold missed by 9.1 ps at replay SRAM data pins,
  whose hold time grows with the input slew faster than a slower driver adds
  delay. SRAM drivers now keep their flavour, and a swap is undone when its
  cell's or its drivers' hold slack falls under ``HOLD_MARGIN``.
- Hold at scan inputs then still missed by 5.2 ps, on nets whose load fell from
  8.6 to 1.6 fF after a swap: the estimate of a net is remade from the
  placement once a cell on it changes, so that trial said nothing of the
  routed case.

On full run 20's routed database (the shift ECO's output), the threshold ECO
with the back-swap at a 40 ps floor and a setup aim of 25 ps took 4,782 and
then 25 cells to slower flavours, and 35 back to faster ones for setup. Its
database, timed by ``signoff run signoff/ivh_1000.toml --only slack``::

   PASS  slack        39 of 39 items passed, 237 s
   figures: period_ns=1 setup_slack_ns=0.025192 hold_slack_ns=0.005836

Setup at SS at the grade rose from +20.4 to +25.2 ps, and hold at FF stayed
at +5.8 ps in both modes. The combinational leakage at TT read in the stage
fell from 13.6 to 9.7 uW, of a total of 1.20 mW, of which the SRAMs' views
give 1.03 mW and the clock tree's SLVT buffers, which the back-swap leaves
alone, 0.115 mW. These settings are those of full run 21.

Shift ECO's func-critical list
------------------------------

The shift ECO was run again on full run 20's clock ECO output with its
func-critical list read under the grade's SDC. The list grew from 736 to 4,864
nets, and the first round put in the same 226 hold buffers (the split by
source differed by one buffer type at a scan input). With the port repair
against each input's own minimum, the conflict that full run 19 showed is
gone. The second round was stopped to free the machine, so its shift hold at
FF was not read. The list at the grade is part of full run 21.
