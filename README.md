# bujumbura-ivh

`ivh` is the ordered invalidation hub of one server socket. Sixteen agents
(twelve cluster ports and four memory home agents) send invalidation and
ownership requests into per-agent ingress queues, and an arbiter places one
operation per 900 MHz `fclk` cycle on the snooped bus, which leaves as four
registered quadrant copies. Every agent returns a partial response a fixed
window later, and the hub broadcasts the combined response. Retried operations
wait in four SRAM replay queues and rise in priority with their retry count.
Operations and responses of the other socket cross a 1 GHz `lclk` link through
four two-clock SRAM FIFOs. The block is implemented flat in ASAP7, from
SystemVerilog to GDS, with our own OpenROAD Tcl flow under make, in two modes
(`func` and `shift`).

![Routed layout](runs/full_run_8.png)

The picture is the routed design of full run 8: the four replay SRAMs in a row across the
centre, the four link SRAMs in two columns at the east edge, agent ports on the
north and south edges.

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| snoop operations per cycle | 1.0 | 1.000 | testbench, workload run | e26a442 |
| combined response after partial responses | at most 4 cycles | 3 | testbench, workload run | e26a442 |
| replay latency after partial responses | at most 7 cycles | 6 | testbench, workload run | e26a442 |
| single-agent streaming at depths 2 and 6 | 1.0 per cycle | 1.000 and 1.000 | `make depth` | 2e5a07a |
| mutants caught | 85%, and 70% in control logic | 29 of 30, 20 of 20 | full run 8, sign-off | 56c0ed1 |
| RTL coverage | 90% of lines and branches | 99.5% and 98.5% (full run 3); the check passes in full run 8 | sign-off | 113518a, 56c0ed1 |
| cells as placed | about 48,000 | 50,659 routed (no taps or fill), 8,762.7 um2, at `INGRESS_DEPTH` 5 | full run 8 | 56c0ed1 |
| floorplan | 1.2:1, 54% | 1.200, 54.03%, die 151.362 x 126.090 um | full run 1 | bddeda1 |
| setup at SS, both modes | met | met, func +0.2 ps, lclk +32.9 ps | full run 8, sign-off | 56c0ed1 |
| hold at SS, TT, FF, func | met | met, worst +5.6 ps at FF | full run 8, sign-off | 56c0ed1 |
| hold at SS, TT, FF, shift | met | met, worst +5.6 ps at FF | full run 8, sign-off | 56c0ed1 |
| hold buffers | under 8% of cell area | 3.69% (323.7 um2): ports 2.23%, SRAM inputs 0.26%, scan 0.88%, other 0.32% | full run 8, `make hold-share` | 56c0ed1 |
| clock skew | at most 80 ps | fclk 65.6 ps, lclk 25.7 ps | full run 8, `make clock-report` | 56c0ed1 |
| clock insertion | at most 350 ps | fclk 295.5 ps, lclk 138.9 ps | full run 8, `make clock-report` | 56c0ed1 |
| SLVT share | at most 28% | 4.84% | full run 8, `make slvt-share` | 56c0ed1 |
| static IR drop | at most 3% per rail | VDD 3.08%, VSS 1.86% (estimate) | full run 8, sign-off | 56c0ed1 |
| slew, capacitance, fanout | Liberty limits | met | full run 8, sign-off | 56c0ed1 |
| clock-pin slew at TT | 60 ps | 70.4 ps on 4 of 13,468 pins | full run 8, sign-off | 56c0ed1 |
| DRC, LVS, routing, antennas | clean | clean. DRC ran on 42 of 208 windows and left out the markers of rules that stock blocks also break. LVS traced metal to cell pins, as the kit has no LVS deck. The kit has no antenna rules. | full run 8, sign-off | 56c0ed1 |
| constraints | the specification's budgets | sdc, constrained and exceptions pass | full run 8, sign-off | 56c0ed1 |

The testbench figures are printed by `signoff run signoff/ivh.toml --only
bench`, which CI repeats at every landing. Figures marked as estimates rest on
the SRAMs' typical-only timing view. Full run 8 took full run 7's stages
through fill and ran the ECO stages, the hand-off, the sign-off and the own
checks at commit 56c0ed1, whose flow is that of main; its run record says
which runs built the earlier stages.

## Status

The design is not signed off. Full run 6 was one `make signoff` from an empty
build folder to GDS and through the whole sign-off in both modes. Full runs 7
and 8 took its placement, and full run 8 full run 7's routes, through the
changed later stages of the current flow. In full run 8, function, logic,
layout, decks, constraints, the electrical limits, setup and hold in both
modes at every corner, and the skew, insertion, hold-buffer and SLVT targets
pass. These items are open, each in `signoff/pending` with its figure:

- clock-pin slew of 70.4 ps at TT on 4 pins, at the far sinks of leaf nets under
  the ingress entry clock gates
- a VDD drop of 3.08% at the supply pins of the east link SRAMs, half of it
  between the grid and the SRAMs' M4 supply bars
- one mutant survivor, which inverts the write clock of the inbound response
  SRAM

The func rerouting ECO (`make eco`) routes clean (full run 4) but worsened
shift hold, so it stays outside `make signoff`. The records
`runs/full_run_3.rst` to `runs/full_run_8.rst` have the figures and the
causes.

## RTL freeze

The RTL is frozen at commit 79c9d76 (`INGRESS_DEPTH` 5). At this netlist
(41,999 cells after synthesis) the floorplan at 54% utilization and 1.2:1
gives a die of 151.362 x 126.090 um and a core of 147.042 x 121.770 um. Later
RTL changes need a reason from a report, a review or a failing test.

## Using the repository

The test command is `make ci`, which CI runs from `.ci/run`. It runs the
sign-off command on the lock, the design description, the testbench and its
coverage, then the mutation check, the four-state reset run and its planted
fault, the flow through detailed placement, an early sign-off of the
constraints on the placed database, and the floorplan check (also on a
database with planted faults, which must fail).

| target | what it does |
|---|---|
| `make sim` | every testbench run in Verilator |
| `make depth` | single-agent streaming at `INGRESS_DEPTH` 2 and 6 |
| `make model` | the two Murphi protocol models, outside CI (needs Debian's `rumur`, about 65 minutes) |
| `make synth`, `place`, `cts`, `route`, `final` | the flow stages, each saving its database under `build/ivh/` |
| `make eco-shift`, `make eco-vt` | the ECO stages of every run on the routed database: two rounds of shift hold and slew with rerouting, then threshold swaps alone |
| `make eco` | func repair with rerouting on the routed database, outside `make signoff` |
| `make gds`, `make handoff` | GDS, abstract LEF, netlists, SPEF, SDC of both modes, Liberty models at SS, TT and FF |
| `make early` | constraints and taps judged on the placed database |
| `make fourstate`, `scan-shift`, `hold-share`, `slvt-share`, `clock-report`, `check-floorplan` | own checks, each with a `-fails` run on a planted fault |
| `make signoff` | the whole flow to GDS and the hand-off views, the sign-off command, then every own check on the final database (several hours) |

Required tools: the `signoff` command (the project's sign-off, installed on the
machine), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
with its Python module, Python 3, ImageMagick for the layout picture. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`; no kit file is kept here.

`build/` is not part of the repository. Every stage is rebuilt by make when the
content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, pipeline and the
  derivation of sizes and margins.
- `doc/interface.rst`: ports, formats, registers and the outcome where requests
  meet.
- `doc/design_review.rst`: the review of the plan, with the test or run that
  covers each finding.
- `runs/`: the run table and a record of each run that decided something.
