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

![Routed layout](runs/full_run_10.png)

The picture is the routed design of full run 10, drawn by the flow without
wires: the four replay SRAMs in a row across the centre, the four link SRAMs
in two columns of two at the east edge, and the standard cells around them.
Release 1.0 is commit 49ff8b5, the commit of full run 10, from which every
figure below comes unless another run is named.

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| snoop operations per cycle | 1.0 | 1.000 | testbench, workload run, full run 10 | 49ff8b5 |
| combined response after partial responses | at most 4 cycles | 3 | testbench, full run 10 | 49ff8b5 |
| replay latency after partial responses | at most 7 cycles | 6 | testbench, full run 10 | 49ff8b5 |
| single-agent streaming at depths 2 and 6 | 1.0 per cycle | 1.000 and 1.000 | `make depth` | 2e5a07a |
| mutants caught | 85%, and 70% in control logic | 29 of 30, 20 of 20 | full run 10, sign-off | 49ff8b5 |
| RTL coverage | 90% of lines and branches | 99.5% and 98.5% | full run 10, sign-off | 49ff8b5 |
| cells as placed | about 48,000 | 51,295 routed (no taps or fill), 8,846.7 um2, at `INGRESS_DEPTH` 5 | full run 10 | 49ff8b5 |
| floorplan | 1.2:1, 54% at RTL freeze | die 151.362 x 126.090 um (19,085.2 um2), 54.03% | full run 10, sign-off goal and floorplan check | 49ff8b5 |
| setup at SS, both modes | met | met; fclk +2.2 ps, lclk +52.9 ps, shift +4,613 ps | full run 10, sign-off | 49ff8b5 |
| hold at SS, TT, FF, func | met | met; +23.0, +11.9, +5.1 ps | full run 10, sign-off | 49ff8b5 |
| hold at SS, TT, FF, shift | met | met; +23.0, +11.9, +5.1 ps | full run 10, sign-off | 49ff8b5 |
| hold buffers | under 8% of cell area | 3.93% (347.8 um2): ports 2.32%, SRAM inputs 0.27%, scan 1.00%, other 0.34% | full run 10, `make hold-share` | 49ff8b5 |
| clock skew | at most 80 ps | fclk 73.8 ps, lclk 14.6 ps | full run 10, `make clock-report` | 49ff8b5 |
| clock insertion | at most 350 ps | fclk 341.5 ps, lclk 126.7 ps | full run 10, `make clock-report` | 49ff8b5 |
| SLVT share | at most 28% | 5.23% | full run 10, `make slvt-share` | 49ff8b5 |
| static IR drop | at most 3% per rail | VDD 1.73%, VSS 1.08% (estimates) | full run 10, sign-off | 49ff8b5 |
| slew, capacitance, fanout | Liberty limits | met | full run 10, sign-off | 49ff8b5 |
| clock-pin slew at TT | 60 ps | 41.9 ps | full run 10, sign-off | 49ff8b5 |
| snoop registers at the edges | against their pins | 368 within 10 um, farthest 6.5 um | full run 10, floorplan check | 49ff8b5 |
| DRC, LVS, routing, antennas | clean | clean. DRC left out the markers of rules that stock blocks also break. LVS traced metal to cell pins, as the kit has no LVS deck. The kit has no antenna rules. | full run 10, sign-off | 49ff8b5 |
| constraints | the specification's budgets | sdc, constrained and exceptions pass | full run 10, sign-off | 49ff8b5 |

The testbench figures are printed by `signoff run signoff/ivh.toml --only
bench`, which CI repeats at every landing. Figures marked as estimates rest on
the SRAMs' typical-only views.

## Status

The design is signed off at release 1.0. Full run 10 was one `make
signoff` from a clean clone of commit 49ff8b5 with an empty build folder, at
8 threads, with no stage copied from another run. The sign-off command gave
`SIGNOFF PASS ivh: 28 passed` in both modes, and `--release` on the same
build passed too (`runs/release_1.0.rst`). Setup and hold are met at SS, TT
and FF in both modes, and every own check passed on the run's final
database: the four-state reset run, scan shift through all 16 chains, the
hold-buffer and SLVT shares, skew and insertion of both domains after the
tree and once routed, the floorplan check and the read of the hand-off views.
Each check also failed on its planted fault.

What stays listed in `signoff/pending`, as a weakness rather than a missed
target: one mutant survivor, which inverts the write clock of the inbound
response SRAM and changes no output while both clocks run. Margins are thin
in places: func setup at SS is +2.2 ps after 6 threshold swaps, hold +5.1 ps
at FF, and fclk insertion 341.5 ps against 350. The shift ECO's detailed
route needed its fourth and last try after three DRT-1231 stops.

Full run 9 (commit 7b43eee) passed the sign-off too but missed fclk skew
with 95.2 ps, because the request port registers held at the edges spread
the entry flops. The records `runs/full_run_9.rst`, `runs/full_run_10.rst`
and `runs/closure_trials.rst` have the figures and the causes.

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
