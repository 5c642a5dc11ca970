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

![Placed design by unit](runs/full_run_11_units.png)

The picture is the placed design of full run 11, drawn by the flow from its
final database (`make final-image`), with the cells coloured by unit, the
eight SRAMs outlined and the pin groups on their edges. The four replay SRAMs
stand in a row across the centre and the four link SRAMs in two columns at
the east edge. The ingress logic of agents 0 to 7 lies behind the north
edge and that of agents 8 to 11 behind the south edge, but the ingress logic
of agents 12 to 15 lies west of its pins, because the link logic fills the
south-east quadrant, and the arbiter sits in the north-east. Release 1.1 is
commit df5eb39, built by full run 12 from a clean clone. It adds only records
to commit a8cbac3, whose clean build, full run 11, gave the same figures.
Every figure below comes from these two runs unless another run is named.

## Release 1.2 attempt (main, not released)

![Placed design by unit, full run 13](runs/full_run_13_units.png)

The main branch holds the release 1.2 change: each of the 24 fclk outputs
that are gated in reset has its own port release register beside its pin,
so no output path starts at the reset synchronizer any more (the five worst
paths of release 1.1 all did). Full run 13 built commit bad166a (with
184432e's check fixes for the own checks) from a clean clone: `SIGNOFF PASS
ivh: 28 passed` in both modes, func setup at SS +11.3 ps (release 1.1: +7.1),
hold +5.3 ps at FF, and every own check passing except one. **The routed fclk
skew reads 97.4 ps against the required 80 ps**, so this build is not a
release, and release 1.1 (tag v1.1, commit df5eb39) stays the signed-off
design whose figures the table below gives.

The picture above is full run 13's final database. The placement regions
that the plan adds for the link unit and the centre logic were tried (trials
A to Q in `runs/placement_trials.rst`) and not taken: held in regions, the
link table's and completion paths missed setup at SS by 196 to 537 ps on the
global routes. Without them the arbiter stands in the north-east and the link
logic in the south-east, agents 4 to 7 and 12 to 15 lie 18 to 52 um outside
their eighths of their edges, and agent 7's entry registers, spread across
the middle, sit on the longest gated clock branch. That placement causes both
the skew miss and the worst setup path (agent 14's bus multiplexer, +11.3 ps
against an aim of +20). The full record is `runs/full_run_13.rst`; the open
items are rows `fclk-skew`, `ingress-bands` and the mutant rows of
`signoff/pending`.

## Targets and results (release 1.1)

| target | specification | measured | run | commit |
|---|---|---|---|---|
| snoop operations per cycle | 1.0 | 1.000 | testbench, workload run, full runs 11 and 12 | a8cbac3, df5eb39 |
| combined response after partial responses | at most 4 cycles | 3 | testbench, full runs 11 and 12 | a8cbac3, df5eb39 |
| replay latency after partial responses | at most 7 cycles | 6 | testbench, full runs 11 and 12 | a8cbac3, df5eb39 |
| single-agent streaming at depths 2 and 6 | 1.0 per cycle | 1.000 and 1.000 | `make depth` | 7c22056 |
| mutants caught | 85%, and 70% in control logic | 29 of 30, 20 of 20 (default draw); draws 2, 3 and 4: 28, 28 and 29 of 30 | full runs 11 and 12, sign-off; other draws in `runs/full_run_11.rst` | a8cbac3, df5eb39 |
| RTL coverage | 90% of lines and branches | 99.5% and 98.5% | full runs 11 and 12, sign-off | a8cbac3, df5eb39 |
| cells as placed | about 48,000 | 51,144 routed (no taps or fill), 8,829.9 um2, at `INGRESS_DEPTH` 5 | full runs 11 and 12 | a8cbac3, df5eb39 |
| floorplan | 1.2:1, 54% at RTL freeze | die 151.362 x 126.090 um (19,085.2 um2), 54.03% | full runs 11 and 12, sign-off goal and floorplan check | a8cbac3, df5eb39 |
| setup at SS, both modes | met | met; fclk +7.1 ps, lclk +56.9 ps, shift +4,520 ps | full runs 11 and 12, sign-off | a8cbac3, df5eb39 |
| hold at SS, TT, FF, func | met | met; +21.6, +13.1, +6.0 ps | full runs 11 and 12, sign-off | a8cbac3, df5eb39 |
| hold at SS, TT, FF, shift | met | met; +21.6, +13.1, +5.1 ps | full runs 11 and 12, sign-off | a8cbac3, df5eb39 |
| hold buffers | under 8% of cell area | 3.73% (329.2 um2): ports 2.14%, SRAM inputs 0.28%, scan 1.00%, other 0.32% | full runs 11 and 12, `make hold-share` | a8cbac3, df5eb39 |
| clock skew | at most 80 ps | fclk 74.4 ps, lclk 15.5 ps | full runs 11 and 12, `make clock-report` | a8cbac3, df5eb39 |
| clock insertion | at most 350 ps | fclk 325.5 ps, lclk 129.0 ps | full runs 11 and 12, `make clock-report` | a8cbac3, df5eb39 |
| SLVT share | at most 28% | 5.24% | full runs 11 and 12, `make slvt-share` | a8cbac3, df5eb39 |
| static IR drop | at most 3% per rail | VDD 1.73%, VSS 1.08% (estimates) | full runs 11 and 12, sign-off | a8cbac3, df5eb39 |
| slew, capacitance, fanout | Liberty limits | met | full runs 11 and 12, sign-off | a8cbac3, df5eb39 |
| clock-pin slew at TT | 60 ps | 41.4 ps | full runs 11 and 12, sign-off | a8cbac3, df5eb39 |
| snoop registers at the edges | against their pins | 368 within 10 um, farthest 6.5 um | full runs 11 and 12, floorplan check | a8cbac3, df5eb39 |
| DRC, LVS, routing, antennas | clean | clean. DRC ran on the sign-off's sample of 42 of the die's 208 windows and left out the markers of rules that stock blocks also break. LVS traced metal to cell pins, as the kit has no LVS deck. The kit has no antenna rules. | full runs 11 and 12, sign-off | a8cbac3, df5eb39 |
| constraints | the specification's budgets | sdc, constrained and exceptions pass | full runs 11 and 12, sign-off | a8cbac3, df5eb39 |

The testbench figures are printed by `signoff run signoff/ivh.toml --only
bench`, which CI repeats at every landing. Figures marked as estimates rest on
the SRAMs' typical-only views.

## Status

The design is signed off at release 1.1. Full run 12 was one `make
signoff` from a clean clone of commit df5eb39 with an empty build folder, at
8 threads, with no stage copied from another run, and repeated every figure
of full run 11 (commit a8cbac3, the same flow and design). The sign-off
command gave `SIGNOFF PASS ivh: 28 passed` in both modes, and `--release` on
the same build gave `SIGNOFF PASS ivh: 29 passed`, as recorded in
`runs/release_1.1.rst`. Setup and hold are met at SS,
TT and FF in both modes, and every own check passed on the run's final
database, each also failing on its planted fault.

Against release 1.0, the `shift` SDC leaves `scan_en` free, so a plain
OpenSTA session on the hand-off views times every register behind a clock
gate. Hold repair no longer puts buffers on the shared wire from an input to
its port buffer, and the shift ECO keeps its hold margins off func paths
with little setup slack, so func setup at SS rose from +2.2 to +7.1 ps. The
shift ECO routes on its first try. The Liberty models carry `pg_pin`
supplies, and the testbench passes the bar on mutant draws 2, 3 and 4.

What stands:

- Func setup at SS is +7.1 ps at `req14_ready`, short of the 10 ps aimed at.
  The ingress logic of agents 12 to 15 sits west of its pins.
- Three mutant survivors that no port can show are listed in
  `signoff/pending`, and others of draws 2 to 4 that the runs do not reach
  are in `runs/full_run_11.rst`.
- Hold at FF is +5.1 ps, and fclk skew 74.4 ps against 80.
- A top that does not balance its tree to the block's register arrivals
  misses hold (see `doc/integration.rst`).

What stands on main after full run 13 (release 1.2 attempt):

- fclk skew 97.4 ps routed against the required 80 ps (row `fclk-skew`).
- Func setup at SS +11.3 ps against the aim of +20 ps, at agent 14's bus
  multiplexer; one attempt (the port release registers) was run in full,
  and the placement trials that were to shorten the ingress paths failed on
  setup at global route.
- The ingress bands: the floorplan check's `ingress_band` measure fails and
  is waived by its pending row `ingress-bands`, which it prints.
- Mutants: default draw 27 of 30 and 20 of 20; fresh draw `--seed 5` 26 of
  30 and 19 of 20 (measured once). The testbench is locked for this release,
  so the survivors are rows of `signoff/pending`.
- The integration note still gives release 1.1's clock-arrival and port
  tables; its reset text states the release edge of the port release
  registers, which only main has.

## RTL freeze

The RTL is frozen at commit 79c9d76 (`INGRESS_DEPTH` 5). At this netlist
(41,999 cells after synthesis) the floorplan at 54% utilization and 1.2:1
gives a die of 151.362 x 126.090 um and a core of 147.042 x 121.770 um. Later
RTL changes need a reason from a report, a review or a failing test. The port
release registers (commit bad166a) are such a change: release 1.1's worst-path
report had all five worst fclk paths starting at the reset synchronizer. The
flow keeps the frozen core (`CORE_SIZE` in `flow/flow.mk`) for every later
netlist, within half a point of the 54% utilization (54.11% at bad166a).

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
| `make eco-clock`, `make eco-shift`, `make eco-vt` | the ECO stages of every run on the routed database: two rounds of fclk skew repair at clock gates, two rounds of shift hold and slew, each with rerouting, then threshold swaps alone, which also take func setup at SS up to 20 ps |
| `make gds`, `make handoff` | GDS, routed database, abstract LEF, netlists, SPEF, SDC of both modes, Liberty models of both modes at SS, TT and FF, hold-buffer report |
| `make handoff-read` | every hand-off view read once as the integrator would, with a `-fails` run on planted faults |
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
- `doc/integration.rst`: what the chip's integrator needs to place and time the
  block, and the hand-off views.
- `runs/`: the run table and a record of each run that decided something.
