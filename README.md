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

![Placed design by unit, full run 17](runs/full_run_17_units.png)

The picture is the placed design of full run 17, drawn by the flow from its
final database (`make final-image`), with the cells coloured by unit, the
eight SRAMs outlined and the pin groups on their edges. The four replay SRAMs
stand in a row across the centre and the four link SRAMs in two columns at
the east edge. Release 1.4 is the flow and design of commit 0aeb9c5, built by
full run 17 from a clean clone. Every figure below comes from full run 17
unless another run is named.

## Release 1.4

Up to release 1.3 all sixteen SRAM clock pins hung on the free-running trees.
The SRAMs' views charge 1.345 pJ on every clock edge, accessed or not, which
was 39.8 mW of the 64.95 mW that the workload drew. Release 1.4:

- Gates each SRAM port's clock by that port's access enable, with one
  `ICGx8DC` per pin in the SRAM wrapper (`rtl/ivh_sram_clock_gate.sv`). No
  enable is rewired and no latency moves. In `shift` the gates open with
  `scan_en`. The x8 cell drives the 25 fF pin in about a leaf buffer's delay,
  where an `ICGx1` would break the macro's transition limit.
- Hangs each gate's clock pin, in the clock stage, on the parent net of the
  leaf that clocks the flops launching into its port, so the SRAM pin arrives
  with them (within 17.5 ps at SS and 15.1 ps at FF, routed).
- Carries release 1.3's link reset change in its RTL, built from synthesis,
  with the reset crossing entry and the `scan_clk` period in the sign-off
  configuration. The ECO configuration and patches left main. Release 1.3
  rebuilds from commit b82b2e4.
- Lowers the workload power from 64.95 to 26.12 mW (estimates), against an aim
  of 35 mW that the configuration holds as a goal. Every SRAM clock pin rose
  exactly once per access cycle of its port (`make sram-toggles`).

## Release 1.3

Release 1.3 lifted release 1.2's rule that both clocks must run in reset. The
synchronizer that releases the link reset into `fclk` is cleared by the
`lclk` side's own reset, so the `fclk` side leaves reset after the `lclk`
side, and `lclk` may stop across either reset. It was delivered as an ECO on
release 1.2's routed database (`runs/eco_link_reset.rst`), with patched bench
runs that stop `lclk` across each reset in mid-traffic
(`runs/stopped_clock_runs.rst`). Those bench runs are now part of the locked
testbench.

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

## Targets and results (release 1.4)

Measured on full run 17 (commit 0aeb9c5) unless the row names another run.

| target | specification | measured | source |
|---|---|---|---|
| snoop operations per cycle | 1.0 | 1.000 | testbench, workload run |
| combined response after partial responses | at most 4 cycles | 3 | testbench |
| replay latency after partial responses | at most 7 cycles | 6 | testbench |
| single-agent streaming at depths 2 and 6 | 1.0 per cycle | 1.000 and 1.000 | `make depth` in a working checkout of commit 537395d (same RTL and bench as 0aeb9c5) |
| lclk stopped across `lrst_n` and `frst_n` | the link leaves reset empty, and the fclk side after the lclk side | both reset runs pass | sign-off bench |
| power, workload run at TT (release aim) | at most 35 mW | 26.12 mW, of which SRAMs 10.18 and clock network 5.96 (estimates; 64.95 in release 1.3) | sign-off goal |
| SRAM clock pins toggle only on access | edges equal accesses | equal on all 16 pins (0 on the replay SRAMs, 556 to 571 on the link SRAMs) | `make sram-toggles` |
| mutants caught | 85%, and 70% in control logic | 29 of 30, 20 of 20 (default draw, one more of each proved equivalent); `--seed 5`: 28 of 30, 19 of 20 | sign-off; `--seed 5` in a working checkout |
| RTL coverage | 90% of lines and branches | 99.5% and 98.8% | sign-off |
| cells as placed | about 48,000 | 51,130 routed (no taps or fill), 8,841.05 um2, at `INGRESS_DEPTH` 5 | sign-off |
| floorplan | 1.2:1, 54% at RTL freeze | die 151.362 x 126.090 um (19,085.2 um2), 54.17% | sign-off goal, floorplan check |
| setup at SS, both modes | met (release aim: fclk at least +20 ps) | met; fclk +20.8 ps, lclk +82.5 ps, shift +4,588 ps | sign-off |
| hold at SS, TT, FF, func | met (release aim: at FF no worse than +5 ps) | met; +22.6, +12.7, +5.3 ps | sign-off |
| hold at SS, TT, FF, shift | met | met; +22.6, +12.7, +5.0 ps | sign-off |
| link reset crossing (lclk side's reset into the fclk synchronizer's clears) | within the `func` SDC's 1,000 ps bound, listed as a reset crossing | recovery +675.9 ps at SS; crossings check passes | `make reset-recovery`, sign-off |
| hold buffers | under 8% of cell area (release aim 4.5%) | 3.68% | `make hold-share` |
| clock skew, SRAM pins counted | at most 80 ps | fclk 62.9 ps, lclk 7.0 ps routed; the clock ECO after routing changed nothing | `make clock-report` |
| clock insertion | at most 350 ps | fclk 310.6 ps, lclk 120.9 ps | `make clock-report` |
| SRAM clock pins against their launch flops | the clock stage's aim, 40 ps | 17.5 ps at SS, 15.1 ps at FF | `make sram-clock-report` |
| SLVT share | at most 28% | 5.31% | `make slvt-share` |
| static IR drop | at most 3% per rail | VDD 0.79%, VSS 0.87% (estimates) | sign-off |
| slew, capacitance, fanout | Liberty limits | met | sign-off |
| clock-pin slew at TT | 60 ps | 47.81 ps at registers, 22.5 ps at SRAM pins | sign-off, `make sram-clock-report` |
| snoop registers at the edges | against their pins | 368 within 10 um, farthest 6.4 um | floorplan check |
| port release registers | one per gated output, beside its pin | 24, farthest 6.0 um from its pin | floorplan check |
| ingress bands | each agent's logic behind its own eighth of its edge | missed: agents 3 to 7 and 12 to 15 9.3 to 61.6 um outside (listed in `signoff/pending`) | floorplan check, `runs/ingress_distance.py` |
| DRC, LVS, routing, antennas | clean | clean. DRC ran on the sign-off's sample of windows and left out the markers of rules that stock blocks also break. LVS traced metal to cell pins, as the kit has no LVS deck. The kit has no antenna rules. | sign-off |
| constraints | the specification's budgets | sdc, constrained and exceptions pass | sign-off |

The testbench figures are printed by `signoff run signoff/ivh.toml --only
bench`, which CI repeats at every landing. Figures marked as estimates rest on
the SRAMs' typical-only views.

## Status

The design is signed off at release 1.4. Full run 17 was one `make -j2 -k
signoff` from a clean clone of commit 0aeb9c5 with an empty build folder, at
8 threads, with no stage copied from another run, and gave `SIGNOFF PASS ivh:
28 passed`. `--release` on the same build gave `SIGNOFF PASS ivh: 29 passed`
(`runs/release_1.4.rst`). Setup and hold are met at SS, TT and FF in both
modes, and every own check passed, each also failing on its planted fault.
Releases 1.1, 1.2 and 1.3 stay buildable from commits df5eb39, 29477d2 and
b82b2e4; their records are `runs/release_1.1.rst` to `runs/release_1.3.rst`.

What stands:

- The ingress bands are missed, as in releases 1.2 and 1.3 (row
  `ingress-bands` of `signoff/pending`). The regions tried for them missed
  setup (`runs/placement_trials.rst`).
- Func setup at SS is +20.8 ps and hold at FF +5.0 ps in `shift`, at the
  aims with nothing to spare.
- The power is an estimate on typical-only SRAM views, and the workload
  reaches no replay SRAM, since every retry takes the bypass. A workload that
  fills the replay queues draws up to 2.42 mW more for each replay pin clocked
  in every cycle.
- Mutants: the default draw's survivor holds an SRAM gate's test enable at 1,
  which changes only power and no port; the fresh draw `--seed 5` leaves three
  arbiter survivors. Both stay rows of `signoff/pending`.
- A top that does not balance its tree to the block's register arrivals
  misses hold (see `doc/integration.rst`).

The fclk skew, which releases 1.2 and 1.3 met only by the clock ECO after
routing, is met by the tree that the flow builds: the ECO measured 65.2 ps and
changed nothing.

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
| `make fourstate`, `scan-shift`, `hold-share`, `slvt-share`, `clock-report`, `sram-clock-report`, `sram-toggles`, `check-floorplan` | own checks, each with a `-fails` run on a planted fault |
| `make clock-arrival`, `reset-recovery`, `sram-pins`, `final-image` | figures and the picture of the run records and the integration note, read on the final database |
| `make -j2 -k signoff` | the whole flow to GDS and the hand-off views, the sign-off command, then every own check on the final database (about two and a half hours at 8 threads) |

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
