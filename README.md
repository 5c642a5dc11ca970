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

![Routed layout](runs/full_run_1.png)

The picture is the routed design: the four replay SRAMs in a row across the
centre, the four link SRAMs in two columns at the east edge, agent ports on the
north and south edges.

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| snoop operations per cycle | 1.0 | 1.000 | testbench, workload run | e26a442 |
| combined response after partial responses | at most 4 cycles | 3 | testbench, workload run | e26a442 |
| replay latency after partial responses | at most 7 cycles | 6 | testbench, workload run | e26a442 |
| single-agent streaming at depths 2 and 6 | 1.0 per cycle | 1.000 and 1.000 | `make depth` | 2e5a07a |
| mutants caught | 85%, and 70% in control logic | 29 of 30, 20 of 20 | full run 1, sign-off | bddeda1 |
| RTL coverage | 90% of lines and branches | 99.5% and 98.5% | full run 1, sign-off | bddeda1 |
| cells as placed | about 48,000 | 49,218 routed (no taps or fill), 8,503.5 um2, at `INGRESS_DEPTH` 5 | full run 1 | bddeda1 |
| floorplan | 1.2:1, 54% | 1.200, 54.03%, die 151.362 x 126.090 um | full run 1 | bddeda1 |
| setup at SS, both modes | met | func -7.8 ps (1 endpoint), shift met | full run 1, sign-off | bddeda1 |
| hold at SS, TT, FF, both modes | met | func -1.4 ps at FF (4 endpoints), shift -14.5 ps at the scan inputs | full run 1, sign-off | bddeda1 |
| hold buffers | under 8% of cell area | 2.58% (219 um2) | full run 1, `make hold-share` | bddeda1 |
| clock skew | at most 80 ps | fclk 95.0 ps, lclk 31.9 ps | full run 1, `make clock-report` | bddeda1 |
| clock insertion | at most 350 ps | fclk 336.6 ps, lclk 150.3 ps | full run 1, `make clock-report` | bddeda1 |
| SLVT share | at most 28% | 4.77% | full run 1, `make slvt-share` | bddeda1 |
| static IR drop | at most 3% per rail | VDD 3.41% (estimate) | full run 1, sign-off | bddeda1 |
| slew, capacitance, fanout | Liberty limits | scan_en net over the slew limit (321 ns) | full run 1, sign-off | bddeda1 |
| DRC, LVS, routing, antennas | clean | clean. DRC ran on 42 of 208 windows and left out 30,660 markers of rules that stock blocks also break. LVS traced metal to cell pins, as the kit has no LVS deck. The kit has no antenna rules. | full run 1, sign-off | bddeda1 |

The testbench figures are printed by `signoff run signoff/ivh.toml --only
bench`, which CI repeats at every landing. Figures marked as estimates rest on
the SRAMs' typical-only timing view.

## Status

The design is not signed off. Full run 1 took the frozen RTL through every
stage to GDS and through the whole sign-off in both modes. Function, logic,
layout and decks pass. These items are open, each in `signoff/pending` with
its figure:

- a func setup miss of 7.8 ps, which a threshold-swap ECO (`make eco-vt`)
  clears in sign-off's slack check, and hold misses of up to 1.4 ps (func)
  and 14.5 ps (shift, at the scan inputs)
- the slew of the `scan_en` net, which had no buffer tree
- a VDD drop of 3.41% at the east link column
- fclk skew of 95 ps and clock-pin slew of 172 ps at TT, both from one SRAM
  read clock on a distant leaf
- the scan inputs had no func input delay
- one mutant survivor

The run was not made by one `make signoff`. Its routing stage hung for over
an hour in an antenna check on a kit without antenna rules, so the routed
database was saved from the running process, and fill and sign-off were run
by hand in a build folder of their own. Since then the flow builds the
`scan_en` tree before routing, gives SRAM clock pins far from their leaf a
buffer of their own, skips that antenna check and gives the scan inputs a
func budget. None of these changes has had a full run yet. The
scripted ECO stage (`make eco`) repairs the func misses on the routed
database, but its rerouting of the changed nets failed, so it is outside
`make signoff`. `runs/full_run_1.rst` has the figures and the causes.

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
| `make eco`, `make eco-vt` | ECO stages on the routed database, outside `make signoff` for now: repair with rerouting, and threshold swaps alone |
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
