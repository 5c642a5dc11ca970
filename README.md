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

![Placed design by unit, full run 14](runs/full_run_14_units.png)

The picture is the placed design of full run 14, drawn by the flow from its
final database (`make final-image`), with the cells coloured by unit, the
eight SRAMs outlined and the pin groups on their edges. The four replay SRAMs
stand in a row across the centre and the four link SRAMs in two columns at
the east edge. Release 1.3 is that layout with one ECO, which adds one gate
and moves no cell. It is the flow, design and ECO of commit b82b2e4, built by
full run 15 from a clean clone. Every figure below comes from full run 15
unless another run is named.

## Release 1.3

Release 1.2 needed both clocks running while either reset was asserted. With
`lclk` stopped across a reset, its `fclk` side of the link left reset on the
old pointers of the `lclk` side, read words of the receive FIFOs that the
reset should have emptied, and took a stale pointer for free space. The
socket's link layer stops `lclk` while the link is down, so release 1.3 lifts
that rule for `lclk`:

- The synchronizer that releases the link reset into `fclk` is cleared by the
  `lclk` side's own reset instead of by `lrst_n`, so the `fclk` side leaves
  reset two `fclk` edges after the `lclk` side. `fclk` must still run in
  reset. With `lclk` stopped after a reset, global operations wait until it
  has run two edges.
- It is delivered as an ECO on release 1.2's routed database. Release 1.2's
  RTL, flow and scripts are unchanged and rebuild that database. The RTL
  change and the new bench steps are patches in `eco/`, applied to copies in
  the build folder, and `eco/link_reset.py` reconnects the synchronizer's
  clear pins and test-mode bypass, adds one `NAND2x1` where three fillers
  stood, and routes the five changed nets again. The ECO has its own sign-off
  configuration, `signoff/ivh_eco1.toml`, with the locked limits of release
  1.2, a frozen table against release 1.2's database and an entry for the new
  reset crossing.
- The patched bench stops `lclk` across `lrst_n` and across `frst_n` in
  mid-traffic, in the existing reset runs, and fails on release 1.2's RTL
  (`runs/stopped_clock_runs.rst`). A test-mode step in the `fclk` reset run
  catches the test-mode mutants that survived release 1.2's bench.

## Release 1.2

Against release 1.1 (tag v1.1, commit df5eb39):

- Each of the 24 fclk outputs that are gated in reset has its own port
  release register beside its pin, so no output path starts at the reset
  synchronizer (release 1.1's five worst paths all did). This is the one RTL
  change after the freeze.
- After routing, a clock ECO in two rounds on extracted wires clocks a late
  clock gate one level higher, or splits the buffer under it. The tree is
  balanced on the placement estimate, on which the long gated branches to
  agents 6, 7 and 15, whose entry registers spread across the die's middle,
  were about half as slow as routed: full run 13, without the ECO, read
  97.4 ps of fclk skew.
- The threshold swaps after the shift ECO take func setup at SS up to 20 ps.

The placement regions that the plan adds for the link unit and the centre
logic were tried and not taken (trials A to Q in `runs/placement_trials.rst`):
held in regions, the link table's and completion paths missed setup at SS by
196 to 537 ps on the global routes. The arbiter therefore stands in the
north-east and the link logic in the south-east, and agents 4 to 7 and 12 to
15 lie 18 to 52 um outside their eighths of their edges, a listed miss (row
`ingress-bands` of `signoff/pending`).

## Targets and results (release 1.3)

Measured on the ECO's database of full run 15 (configuration `ivh_eco1`),
unless the row names another run or configuration.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| snoop operations per cycle | 1.0 | 1.000 | patched testbench, workload run, full run 15 | b82b2e4 |
| combined response after partial responses | at most 4 cycles | 3 | patched testbench, full run 15 | b82b2e4 |
| replay latency after partial responses | at most 7 cycles | 6 | patched testbench, full run 15 | b82b2e4 |
| single-agent streaming at depths 2 and 6 | 1.0 per cycle | 1.000 and 1.000 on the patched RTL | `make eco-depth`, working checkout | b82b2e4 |
| lclk stopped across `lrst_n` and `frst_n` | the link leaves reset empty, and the fclk side after the lclk side | both reset runs pass on the patched RTL and fail on release 1.2's (`response_slots_bound`) | full run 15, sign-off bench and `make eco-bench-fails` | b82b2e4 |
| mutants caught | 85%, and 70% in control logic | 29 of 30, 20 of 20 (default draw, one more of each proved equivalent); `--seed 5`: 28 of 30, 19 of 20 | full run 15, sign-off; `--seed 5` in a working checkout | b82b2e4 |
| RTL coverage | 90% of lines and branches | 99.5% and 98.8% | full run 15, sign-off | b82b2e4 |
| cells as placed | about 48,000 | 51,758 routed (no taps or fill), 8,900.99 um2, at `INGRESS_DEPTH` 5; the ECO added 1 cell and moved none | full run 15, sign-off goals | b82b2e4 |
| floorplan | 1.2:1, 54% at RTL freeze | die 151.362 x 126.090 um (19,085.2 um2), 54.11%; outline, ports, pins and pin order unchanged by the ECO | full run 15, sign-off goal, frozen and floorplan check | b82b2e4 |
| setup at SS, both modes | met (release aim: fclk at least +20 ps) | met; fclk +20.0 ps, lclk +42.7 ps, shift +4,653 ps | full run 15, sign-off | b82b2e4 |
| hold at SS, TT, FF, func | met (release aim: at FF no worse than +5.1 ps) | met; +19.4, +10.1, +5.1 ps | full run 15, sign-off | b82b2e4 |
| hold at SS, TT, FF, shift | met | met; +8.4, +10.1, +5.1 ps | full run 15, sign-off | b82b2e4 |
| new reset crossing (lclk side reset into the fclk synchronizer's clears) | within the `func` SDC's 1,000 ps bound, listed as a reset crossing | recovery +631.5 ps against 1,000 ps at SS; crossings check passes with its entry | full run 15, `make eco-recovery`, sign-off | b82b2e4 |
| hold buffers | under 8% of cell area | 4.21% | full run 15, `make hold-share` | b82b2e4 |
| clock skew | at most 80 ps | fclk 67.7 ps, lclk 12.4 ps; clock tree unchanged by the ECO | full run 15, `make clock-report`, sign-off frozen | b82b2e4 |
| clock insertion | at most 350 ps | fclk 319.5 ps, lclk 127.3 ps | full run 15, `make clock-report` | b82b2e4 |
| SLVT share | at most 28% | 5.22% | full run 15, `make slvt-share` | b82b2e4 |
| static IR drop | at most 3% per rail | VDD 1.73%, VSS 1.13% (estimates) | full run 15, sign-off | b82b2e4 |
| slew, capacitance, fanout | Liberty limits | met | full run 15, sign-off | b82b2e4 |
| clock-pin slew at TT | 60 ps | 43.45 ps | full run 15, sign-off | b82b2e4 |
| snoop registers at the edges | against their pins | 368 within 10 um, farthest 6.4 um | full run 15, floorplan check | b82b2e4 |
| port release registers | one per gated output, beside its pin | 24, farthest 6.0 um from its pin | full run 15, floorplan check | b82b2e4 |
| ingress bands | each agent's logic behind its own eighth of its edge | missed: agents 4 to 7 and 12 to 15 18 to 52 um outside (listed in `signoff/pending`) | full run 15, floorplan check | b82b2e4 |
| DRC, LVS, routing, antennas | clean | clean. DRC ran on the sign-off's sample of 42 of the die's 208 windows and left out the markers of rules that stock blocks also break. LVS traced metal to cell pins, as the kit has no LVS deck. The kit has no antenna rules. | full run 15, sign-off | b82b2e4 |
| constraints | the specification's budgets | sdc, constrained and exceptions pass | full run 15, sign-off | b82b2e4 |

Release 1.2's own configuration (`ivh`) on the same run gave the figures of
full run 14 (`runs/full_run_15.rst`).

The testbench figures are printed by `signoff run signoff/ivh.toml --only
bench`, which CI repeats at every landing. Figures marked as estimates rest on
the SRAMs' typical-only views.

## Status

The design is signed off at release 1.3. Full run 15 was one `make -j2 -k
signoff` from a clean clone of commit b82b2e4 with an empty build folder, at
8 threads, with no stage copied from another run. It rebuilt release 1.2's
database, ran the ECO on it and gave `SIGNOFF PASS ivh: 28 passed` and
`SIGNOFF PASS ivh_eco1: 29 passed`. `--release` on the same build gave the
lines recorded in `runs/release_1.3.rst`. Setup and hold are met at SS, TT
and FF in both modes on both databases, and every own check passed on each
final database, each also failing on its planted fault. Releases 1.1 and 1.2
stay buildable from commits df5eb39 and 29477d2; their records are
`runs/release_1.1.rst` and `runs/release_1.2.rst`. The ECO's record is
`runs/eco_link_reset.rst`.

What stands:

- The ingress bands are missed (above). The fclk skew is met by moving
  clocks after routing, not by moving the ingress logic, so the tree that
  the flow builds is not the tree that is signed off: the own clock report
  reads both (74.0 ps after the tree, 67.7 ps routed).
- Func setup at SS is +20.0 ps, at the aim with nothing to spare, and hold at
  FF +5.1 ps in both modes, as in releases 1.1 and 1.2.
- Mutants: the ECO's default draw catches 29 of 30 and 20 of 20; its
  survivor inverts the inbound response SRAM's write clock. The fresh draw
  `--seed 5` catches 28 of 30 and 19 of 20, with three arbiter survivors.
  The bench patch of this release adds only the link reset and test-mode
  steps, so these stay rows of `signoff/pending`.
- The `shift` hold at SS fell by 0.17 ps with the ECO (+8.5 to +8.4 ps), on
  a path that the ECO did not touch; the cause was not traced.
- A top that does not balance its tree to the block's register arrivals
  misses hold (see `doc/integration.rst`).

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
coverage, then on the lock, the design description and the testbench of the
release 1.3 ECO (with its patches applied to copies), then the mutation check, the four-state reset run and its planted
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
| `make eco` | the release 1.3 ECO: the patches in `eco/` applied to copies under `build/ivh_eco1/src/`, the patched RTL synthesized, and release 1.2's final database edited and routed incrementally into `build/ivh_eco1/6_final.odb` |
| `make eco-sim`, `eco-check-design`, `eco-fourstate`, `eco-bench-fails` | the patched bench on the patched RTL, the ECO's sign-off of lock, design and bench, the four-state run on the patched RTL, and the patched bench's reset runs on release 1.2's RTL, which must fail |
| `make eco-image`, `eco-clock-arrival`, `eco-recovery`, `eco-depth` | the ECO's window picture for its run record, the integration note's clock arrival table and the recovery of the new reset crossing, each read on the ECO's database, and single-agent streaming at depths 2 and 6 on the patched RTL |
| `make -j2 -k signoff` | the whole flow to GDS and the hand-off views, then the ECO and its views, the sign-off command on both configurations side by side, then every own check on each final database (several hours) |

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
