Full run 21
===========

``make -j2 -k signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
e7600d8 (not on main), with an empty build folder,
at 8 threads (04:09 to 05:33). It added to full run 20's flow the recovery
steps of ``recovery_trials.rst``: ``repair_timing -recover_power`` on 5% of the
paths at the end of placement repair, the threshold ECO's back-swap at a
40 ps floor with its setup aim at 25 ps, and the shift ECO's func-critical
list read under the grade's SDC. It stopped in the first clock ECO round,
and nothing after it ran::

   [INFO FLW-0116] 4 gates lifted one level, 0 gate buffers split
   [INFO FLW-0118] 4 clock nets to route again
   [ERROR DRT-1231] Pin g_ingress\[1\].u_ingress.entry\[326\]$_DFF_P_/D does not have access point
   [ERROR FLW-0119] detailed route failed, see build/ivh/reports/6_1_eco_clock_route.log

Up to the fill the run repeated recovery trial A: global route read +14.7 ps
at SS after its repair, with no overflow, and 1,474 hold buffers (1.74%, 79 on
agent inputs) after the shift stage on the global routes. Detailed routing
took 1,649 s and ended clean. The clock ECO measured 78.4 ps of routed fclk
skew (full run 20: 77.6 ps) and lifted four entry gates of agents 12 and 15
one level, against two in full run 20.

The router of the ECO's own session then failed on the data pin of a flop of
agent 1's ingress queue, far from the four gates. That flop has the same cell
(``SDFHx1_ASAP7_75t_L``), place and orientation as in full run 20, whose ECO
route passed, and the main route of this run had given it access. The
stage, run once more by hand on the same database, failed the same way at the
same pin, so the failure repeats. The cause is not found. The threshold back-swap and the grade's func-critical list
were therefore not judged on a database of this run, and the trials' figures
stand for them. The flow on main stays that of full run 20.

Commit e7600d8 is commit 037bc6f with the hold-share checks and documents
that commit 19b6602 put on main, and the flow change in ``full_run_21_flow.diff`` (``git diff
037bc6f e7600d8 -- flow/``), which ``git apply`` puts on full run 20's flow.
