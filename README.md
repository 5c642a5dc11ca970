# bujumbura-ivh

`ivh` is the ordered invalidation hub of one server socket. Sixteen agents
(twelve cluster ports and four memory home agents) send invalidation and
ownership requests into per-agent ingress queues, and an arbiter places one
operation per `fclk` cycle on the snooped bus, which leaves as four
registered quadrant copies. `fclk` runs at 900 MHz, and the same database is
also signed off at a 1,000 MHz speed grade. Every agent returns a partial response a fixed
window later, and the hub broadcasts the combined response. Retried operations
wait in four SRAM replay queues and rise in priority with their retry count.
Operations and responses of the other socket cross a 1 GHz `lclk` link through
four two-clock SRAM FIFOs. The block is implemented flat in ASAP7, from
SystemVerilog to GDS, with our own OpenROAD Tcl flow under make, in two modes
(`func` and `shift`).

![Placed design by unit, full run 22](runs/full_run_22_units.png)

The picture is the placed design of full run 22, drawn by the flow from its
final database (`make final-image`), with the cells coloured by unit, the
eight SRAMs outlined and the pin groups on their edges. The four replay SRAMs
stand in a row across the centre and the four link SRAMs in two columns at
the east edge. Main is release 1.6 in progress, and it is not signed off.
Full run 22 built main's RTL and flow (commits d7ee4bb, 10e41ae, c6091b5 and
6283b36, whose flow inputs differ only after the clock ECO, after the
threshold swaps and in the swaps' aim) to the final database and ran the sign-off at both grades. Both read
`SIGNOFF OPEN`: every check passes, and the goal of the replay bound behind
higher-level heads stays open (section What stands). Release 1.5 is
the flow and design of commit f74edaf (full run 18) and rebuilds from it.
Every figure below comes from full run 22 unless another run is named.

## Release 1.6 (in progress)

The requirements give the request and partial-response inputs a 60 ps
minimum input delay. Up to release 1.5 the `shift` SDC gave every input 0 ps,
and since `shift` leaves `scan_en` free it also times capture, in which the
agents' registers launch these inputs as in `func`. That limit was harsher
than the requirements on exactly the inputs whose hold buffers cost the most
setup, and it put 2,008 hold buffers on them (2.31 points of the cell area).
Release 1.6 removes them at that cause and recovers the area and power on the
same block (ports, outline, floorplan, memories, modes and clocks
unchanged, and the RTL only by the mends of three faults below). So far:

- The `shift` SDC gives these inputs the 60 ps minimum against the mean
  `scan_clk` arrival, written once for both modes (`constraints/agents.sdc`).
  Both grades' limits carry it.
- The shift ECO repairs every input against its own SDC minimum less its port
  margin, and its second pass restores the SDC's minimums. Before, it
  repaired every input against 0 ps and would have put the buffers back after
  routing.
- The hold-buffer report splits its port source into agent, link, scan and
  other inputs, and `make hold-share-stages` counts the buffers by source
  after every stage that adds them.
- The hand-off has Liberty models of the 1,000 MHz grade, written under its
  own SDC. The integration note gives the mean `scan_clk` arrival in `shift`
  and the capture minimum against it, and `make handoff-read` checks a
  capture case at FF against that reference.
- `make power-retry` is a power run of our own in which retries reach the
  replay SRAMs, beside the workload run, which reaches none.
- The link's `fclk` registers see a reset of the `lclk` domain only through
  two `fclk` flops behind the link reset synchronizer, and the synchronizers
  that carry `lclk` state into `fclk` have three stages, so no running `fclk`
  register takes the reset's assertion without an `fclk` edge. `lrst_n` must
  stay low for at least 1.5 ns (specification, Link reset sequencing). The
  sign-off's crossings check does not judge reset-domain crossings, so our
  own check `make reset-crossings` stands in for it (row
  `reset-domain-crossings` of `signoff/pending`).
- A head's age count and the completion wait end at or past the last count of
  `AGE_STEP`, so a step lowered while heads wait takes effect at once.
- The floor of the outbound operation FIFO clears once the synchronized freed
  count has reached or passed the purge point of a flush request.
- After the clock ECO, registers that the tree builder hung on a branch net
  above the leaves move to a leaf, and the ECO routes destroy and route again
  every kept wire that ends flush on a router window edge of any pass.
- After the threshold swaps, clock pins whose slew on the routed wires is over
  55 ps move to a nearer leaf of their branch, with their leaf nets routed
  again.

Full run 20 (commit 037bc6f) took the agent-input buffers from 2,008 to 324,
the hold-buffer share from 3.96% to 2.13%, and the cell area from 8,865.0 to
8,698.0 um2, with setup at the grade at +20.4 ps and hold at FF at +5.8 ps in
both modes (`runs/full_run_20.rst`). The recovery of cells on paths with
slack and the shift ECO's func-critical list read at the grade are in trial,
not on main (`runs/recovery_trials.rst`). A threshold back-swap of our own in
the threshold ECO took setup at the grade from +20.4 to +25.2 ps on full run
20's routed database, with hold at FF unchanged at +5.8 ps. Full run 21,
which carried these steps from a clean clone, stopped when the router of the
first clock ECO round found no access point on a flop's data pin
(`runs/full_run_21.rst`), so they are not yet signed off. Full run 22 met the
same stop in its shift ECO and found its cause, a kept wire ending flush on a
window edge of the router's third pass. The shift ECO and the sinks stage now
clear such wire ends for every pass, and the clock ECO still for the first
pass only.

Full run 22 built main's RTL with this flow (`runs/full_run_22.rst`). Its tree
came out more skewed than full run 20's (115.9 against 77.6 ps before the
clock ECO), and the shift ECO put more hold buffers on shift paths and port
inputs, so the agent inputs hold 552 buffers and the share is 2.68%. Its first
sign-off missed the clock slew at TT on one register's clock pin (66.4 ps
against 60 ps), and the clock slew stage moved that pin to a nearer leaf
(35.4 ps after it). With the threshold swaps aiming at 27 ps, setup at the
grade is +28.5 ps without the back-swap, and hold at FF +5.0 ps in both
modes.

## Release 1.5

`fclk` is a quarter of the DRAM clock, so a socket with DDR5-8000 memory needs
the hub at 1,000 MHz. Release 1.5 closes the same block (ports, outline,
floorplan, memories, modes, RTL) at that speed grade and signs off one final
database at both grades:

- Each grade has its own `func` SDC (`constraints/ivh_func.sdc` at 1.111 ns,
  `constraints/ivh_1000_func.sdc` at 1.000 ns), which sets the period and
  sources the common constraints. These take the agents' budgets as 65% and
  50% of the period.
- `signoff/ivh_1000.toml` judges the same build as `signoff/ivh.toml` against
  the grade's locked limits, with its own design file (`design_1000.json`), so
  the grade's bench, power run, toggle check, coverage and mutants run at
  1.000 ns. `make signoff` runs both.
- The flow closes against the grade, and placement repair may use SLVT. With
  LVT and RVT alone it ended 58.7 ps short of the grade on the placement
  estimate (`runs/grade_trial.rst`).
- No RTL changed. The trials found every failing class of release 1.4 at the
  grade bound by its cells, not its wires.

Release 1.4 rebuilds from commit 0aeb9c5.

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

## Targets and results (main, full run 22)

Measured on full run 22 (commits d7ee4bb, 10e41ae, c6091b5 and 6283b36, `runs/full_run_22.rst`)
unless the row names another run. Where the grades differ, the 900 MHz figure
comes from `signoff/ivh.toml` and the 1,000 MHz figure from
`signoff/ivh_1000.toml`, both on the same database. Release 1.5's figures
(full run 18, commit f74edaf) are in `runs/release_1.5.rst`.

| target | specification | 900 MHz (`ivh`) | 1,000 MHz (`ivh_1000`) | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | OPEN, 27 passed, open: goals (higher-heads replay bound); lock not applicable in the clone, passes in the project | OPEN, 27 passed, open: goals (higher-heads replay bound); lock not applicable in the clone, passes in the project | sign-off |
| snoop operations per cycle | 1.0 | 1.000 | 1.000 | testbench, workload run |
| combined response after partial responses | at most 4 cycles | 3 | 3 | testbench |
| replay latency after partial responses | at most 7 cycles | 6; 7 over 76,462 retries into an otherwise empty queue under mixed traffic | same RTL | testbench; `make replay-exceptions`, seeds 1 to 4 |
| replay latency behind replay heads of a higher level | at most 7 cycles | 76, missed (listed in `signoff/pending`); 82 under mixed traffic | same RTL | testbench, `replay_order` run; `make replay-exceptions` |
| replay latency, both boost cycles in a suspension of the boost | at most 7 cycles | 69, missed | same RTL | `make replay-exceptions`, seeds 1 to 4 |
| replay latency, both boost cycles taken by boosted retries of two lower queues | at most 7 cycles | 52, missed | same RTL | `make replay-exceptions`, seeds 1 to 4 |
| replay latency, both boost cycles taken by boosted retries of one lower queue | at most 7 cycles | 37, missed | same RTL | `make replay-exceptions`, seeds 1 to 4 |
| replay latency, both boost cycles lost in other ways (for example one in a suspension) | at most 7 cycles | 25, missed | same RTL | `make replay-exceptions`, seeds 1 to 4 |
| single-agent streaming at depths 2 and 6 | 1.0 per cycle | 1.000 and 1.000 (release 1.4 RTL, commit 537395d) | same RTL | `make depth` |
| setup at SS (release 1.6 aim at the grade: at least +25 ps) | met | fclk +49.5 ps (worst path, in lclk: `u_link.tx_rsp_prefetch_count` to `u_link.tx_rsp_freed_gray`) | fclk +28.5 ps (`u_arbiter.replay_two[1]` to `u_arbiter.g_age[3].age_count[4]`), aim met | sign-off |
| hold at SS, TT, FF, func (aim at FF at least +5 ps) | met | +9.1, +7.8, +5.0 ps | +9.1, +7.8, +5.0 ps | sign-off |
| hold at SS, TT, FF, shift (aim at FF at least +5 ps) | met | +7.5, +7.8, +5.0 ps | +7.5, +7.8, +5.0 ps | sign-off |
| power, workload run at TT (aim at most 35 mW) | | 26.32 mW (estimate) | 28.85 mW (estimate) | sign-off goal |
| power, retry run at TT | | 29.68 mW, replay SRAMs 31.6% (estimates, database of the second sign-off, before the swaps at 27 ps) | 32.64 mW, replay SRAMs 32.0% (estimates, same database) | `make power-retry` |
| leakage at TT (aim below release 1.5's 1.207 mW) | | 1.210 mW, aim missed | 1.210 mW, aim missed | sign-off |
| SRAM clock pins toggle only on access | edges equal accesses | equal on all 16 pins | equal on all 16 pins | `make sram-toggles` |
| mutants caught | 85%, and 70% in control logic | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off |
| RTL coverage | 90% of lines and branches | 99.5% and 98.8% | 99.5% and 98.8% | sign-off |
| cells as placed | about 48,000 | 50,886 routed (no taps or fill), 8,786.8 um2, at `INGRESS_DEPTH` 5 | same | sign-off |
| floorplan | 1.2:1, 54% at RTL freeze | die 151.362 x 126.090 um (19,085.2 um2), 54.17% | same | sign-off goal, floorplan check |
| hold buffers | under 8% of cell area (aim 2.0%) | 2.68%, of which agent inputs 0.64 points (aim 0.2), link inputs 0.08, SRAM inputs 0.28, scan chains 1.20 | same | `make hold-share` |
| clock skew, SRAM pins counted | at most 80 ps | fclk 77.7 ps, lclk 14.9 ps routed | same | `make clock-report` |
| clock insertion | at most 350 ps | fclk 342.5 ps, lclk 127.7 ps | same | `make clock-report` |
| SRAM clock pins against their launch flops | the clock stage's aim, 40 ps | 39.6 ps at SS | same | `make sram-clock-report` |
| SLVT share | at most 28% (release aim: no higher than 5.74%) | 5.94%, aim missed | same | `make slvt-share` |
| static IR drop | at most 3% per rail | VDD 1.39%, VSS 1.15% (estimates) | VDD 1.54%, VSS 1.28% (estimates) | sign-off |
| clock-pin slew at TT | 60 ps | 35.4 ps at register pins; 23.2 ps at SRAM pins | same | sign-off, `make sram-clock-report` |
| agent-input hold cells (design review S1 and T1) | the need removed at its cause | removed with the 60 ps minimum in `shift`; 552 buffers left | same | `make hold-share` |
| ingress bands | each agent's logic behind its own eighth of its edge | missed (listed in `signoff/pending`) | same | floorplan check |
| DRC, LVS, routing, antennas | clean | clean. DRC ran on the sign-off's sample of windows and left out the markers of rules that stock blocks also break. LVS traced metal to cell pins, as the kit has no LVS deck. The kit has no antenna rules. | same | sign-off |
| constraints | the specification's budgets | sdc, constrained and exceptions pass | same | sign-off |

The testbench figures are printed by `signoff run signoff/ivh.toml --only
bench`, which CI repeats at every landing. Figures marked as estimates rest on
the SRAMs' typical-only views.

## Status

The last signed-off release is 1.5 (full run 18, commit f74edaf, `SIGNOFF
PASS` 28 passed and `--release` 29 passed at both grades,
`runs/release_1.5.rst`). Main is not signed off. Its layout, full run 22, ran
`make -j2 -k handoff` in a clean clone of commit d7ee4bb with an empty build
folder up to the second clock ECO round, then `make -j2 -k handoff` and a
sign-off in a clean clone of commit 10e41ae with the same build folder, and
then `make -j2 -k final` in a clean clone of commit c6091b5 and a sign-off in
it at commit 43259ea, and last `make -j2 -k signoff SIGNOFF_FLAGS=--record` in
a clean clone of commit 6283b36 with a copy of that build folder, which ran
the threshold swaps and the clock slew stage again, at 8 threads. Each
commit keeps the inputs of the stages before its change, so make kept them,
and no stage was copied from another run. The first sign-off failed on the
clock slew at TT of one register's clock pin (66.4 ps against 60 ps). After
the clock slew stage, and again after the swaps at 27 ps, it gave `SIGNOFF OPEN ivh (not signed off): 27 passed;
open: goals` and `SIGNOFF OPEN ivh_1000 (not signed off): 27 passed; open:
goals`. The open goal is the replay bound behind replay heads of a higher
level (row of `signoff/pending`). Setup and hold are met at SS, TT and FF in
both modes at both grades. The lock check was not applicable there, because the clone lay
outside the project's folder, and passes in the project. Every own check passed on the final
database (reset crossings, four-state run, scan shift through all 16 chains,
hold share, SLVT share, clock and SRAM clock reports, SRAM toggles, floorplan,
hand-off read), each also failing on its planted fault.
`--release` was not run. Releases 1.1 to 1.4 stay buildable from commits
df5eb39, 29477d2, b82b2e4 and 0aeb9c5, and release 1.5 from f74edaf.

What stands:

- The replay bound of 7 cycles is missed behind replay heads of a higher
  level: a retry into an empty replay queue then loses its boost and waits
  until it has aged to their level (76 cycles in the bench's case, row of
  `signoff/pending`). A boost that also wins over those heads gave 6 cycles,
  but the locked reference model's priority check follows the stated rule and
  failed two runs with it, which stopped the mutation and coverage checks.
- The bound is also missed when a retry loses both boost cycles, to a
  suspension of the boost or to boosted retries of lower queues (up to 69
  cycles, `runs/replay_exceptions.rst`). The suspension keeps every head
  served, so the rule is kept and these cases are listed as misses. No locked
  goal measures them, so they have no row in `signoff/pending`.
- The sign-off's crossings check does not judge reset-domain crossings.
  `make reset-crossings` stands in for it (row `reset-domain-crossings` of
  `signoff/pending`, reason starting with 'tool:').
- Clock-gate clock pins reach 94.0 ps of slew at TT (the entry gates of agent
  8), against the 60 ps that register and SRAM clock pins meet. The sign-off's
  slew item counts register clock pins, and no check of ours reads the gates'
  pins.
- The clock ECO clears kept wire ends on the first pass's window edges only.
  Its two rounds routed clean in full run 22, but full run 21's stopped on
  such an end of a later pass. The shift ECO and the sinks stage source the
  check of every pass (`flow/eco_pass_windows.tcl`); the clock ECO does not
  yet, so that full run 22 kept its two rounds.
- `flow/scan_stitch.py` keeps a synchronizer's first stage followed by its
  second in the chain only for names without escaped brackets, so it matches
  no synchronizer of the database and leaves their order to the placement
  order. The sign-off's crossings check holds `scan_en` at 0 and passes.
- The tree of full run 22 was 38 ps more skewed than full run 20's before the
  clock ECO, and the final fclk skew (77.7 ps) and insertion (342.5 ps) lie
  close to their limits. The cause was not traced.
- Leakage (1.210 mW) and the SLVT share (5.94%) are not below
  release 1.5's, since no stage takes cells with slack back to slower
  flavours. The back-swap of `runs/recovery_trials.rst` is not on main.
- The agent inputs keep 552 hold buffers (0.64 points, aim 0.2), and the
  total share is 2.68% (aim 2.0%). Part of them come from the shift ECO's
  first round, whose session loads all three corners and counts the port
  budgets from one reference register instead of each corner's mean, as the
  sign-off does.
- The shift ECO reads its list of func-critical nets under the 900 MHz SDC.
- The ingress bands are missed, as in releases 1.2 to 1.5 (row
  `ingress-bands` of `signoff/pending`).
- The power figures are estimates on typical-only SRAM views. The workload
  reaches no replay SRAM, since every retry takes the bypass, so the retry run
  (`make power-retry`) gives the replay SRAMs' share. It is an upper case
  with the queues full for its whole window.
- Mutants: the default draw's survivor holds an SRAM gate's test enable at 1,
  which changes only power and no port (row of `signoff/pending`).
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
coverage, then the mutation check, the four-state reset run and its planted
fault, the reset crossing check on the synthesized netlist, the flow through detailed placement, an early sign-off of the
constraints on the placed database at both grades, and the floorplan check (also on a
database with planted faults, which must fail).

| target | what it does |
|---|---|
| `make sim` | every testbench run in Verilator |
| `make depth` | single-agent streaming at `INGRESS_DEPTH` 2 and 6 |
| `make replay-exceptions` | replay latency of retries into an otherwise empty queue under mixed traffic and retry storms, by the case that delays them, with a `-fails` run without the traffic that suspends the boost |
| `make model` | the two Murphi protocol models, outside CI (needs Debian's `rumur`, about 65 minutes) |
| `make synth`, `place`, `cts`, `route`, `final` | the flow stages, each saving its database under `build/ivh/` |
| `make eco-clock`, `make eco-shift`, `make eco-vt`, `make eco-slew` | the ECO stages of every run on the routed database: two rounds of fclk skew repair at clock gates and a move of registers hung above the leaves to a leaf, two rounds of shift hold and slew, each with rerouting, threshold swaps alone, which also take func setup at SS up to 27 ps, and last a move of clock pins over 55 ps of slew to a nearer leaf, with rerouting |
| `make gds`, `make handoff` | GDS, routed database, abstract LEF, netlists, SPEF, SDC of both modes and of the 1,000 MHz grade, Liberty models of both modes and of the grade at SS, TT and FF, hold-buffer report |
| `make handoff-read` | every hand-off view read once as the integrator would, with a `-fails` run on planted faults |
| `make early` | constraints and taps judged on the placed database |
| `make fourstate`, `scan-shift`, `hold-share`, `slvt-share`, `clock-report`, `sram-clock-report`, `sram-toggles`, `check-floorplan` | own checks, each with a `-fails` run on a planted fault |
| `make hold-share-stages` | hold buffers by source after every stage from the tree on |
| `make reset-crossings` | every register cleared asynchronously from another clock reaches only its own chain and a synchronizer's first stage, on the synthesized netlist, with a `-fails` run on a copy of the RTL that feeds `in_reset` from the link reset synchronizer directly |
| `make power-retry` | power at TT at both grades on a run of our own in which retries reach the replay SRAMs, with a `-fails` run without retries |
| `make clock-arrival`, `reset-recovery`, `sram-pins`, `final-image` | figures and the picture of the run records and the integration note, read on the final database |
| `make -j2 -k signoff` | the whole flow to GDS and the hand-off views, the sign-off command at both grades, then every own check on the final database (about three hours at 8 threads) |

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
