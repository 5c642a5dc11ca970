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

![Placed layout at depth 5](runs/place_depth5.png)

The picture is the placed design before the clock tree: the four replay SRAMs
in a row across the centre, the four link SRAMs in two columns at the east
edge, agent ports on the north and south edges.

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| snoop operations per cycle | 1.0 | 1.000 | testbench, workload run | 2e5a07a |
| combined response after partial responses | at most 4 cycles | 3 | testbench, workload run | 2e5a07a |
| replay latency after partial responses | at most 7 cycles | 6 | testbench, workload run | 2e5a07a |
| single-agent streaming at depths 2 and 6 | 1.0 per cycle | 1.000 and 1.000 | `make depth` | 2e5a07a |
| mutants caught | 85%, and 70% in control logic | 26 of 30, 19 of 20 | `make mutants` | 2e5a07a |
| RTL coverage | 90% of lines and branches | 99.5% and 98.1% (not yet in CI) | testbench, all runs | 883824b |
| cells as placed | about 48,000 | 43,992 before the clock tree and hold repair, at `INGRESS_DEPTH` 5 | `runs/place_depth5.rst` | 96cd9f2 |
| placed timing at SS, fclk (stage target) | WNS no worse than -56 ps | -2.3 ps, 3 endpoints | `runs/place_depth5.rst` | 96cd9f2 |
| placed timing at SS, lclk (stage target) | WNS no worse than -50 ps | +105.4 ps | `runs/place_depth5.rst` | 96cd9f2 |
| floorplan | 1.2:1, 54% | 1.200, 54.00%, core 146.3 x 121.2 um | `runs/place_depth5.rst` | 96cd9f2 |
| setup and hold at SS, FF, TT, both modes | met | not run yet | | |
| hold buffers | under 8% of cell area | not run yet | | |
| clock skew and insertion | 80 ps, 350 ps | not run yet | | |
| SLVT share | at most 28% | 0% at placement | `runs/place_depth5.rst` | 96cd9f2 |
| static IR drop | at most 3% per rail | not run yet | | |

The testbench figures are printed by `signoff run signoff/ivh.toml --only
bench`, which CI repeats at every landing. The placed figures come from the
flow's own timing report at SS with ideal clocks.

## Status

The design is not signed off. It has been taken through detailed placement at
full size; clock trees, scan stitching, routing, GDS and the full sign-off run
have not been run yet. The Murphi protocol models run, but found seven faults in the link flush as
specified, which are not yet resolved in the interface note or checked
against the RTL. Five mutants survive the testbench. Every open item stands in
`signoff/pending` with its figure or reason.

## Using the repository

The test command is `make ci`, which CI runs from `.ci/run`. It runs the
sign-off command on the lock, the design description and the testbench, then
the mutation check, the flow through detailed placement, an early sign-off of
the constraints on the placed database, and the floorplan check (also on a
database with planted faults, which must fail).

| target | what it does |
|---|---|
| `make sim` | every testbench run in Verilator |
| `make depth` | single-agent streaming at `INGRESS_DEPTH` 2 and 6 |
| `make model` | the two Murphi protocol models, outside CI (needs Debian's `rumur`, about 65 minutes) |
| `make synth`, `make place` | the flow stages, each saving its database under `build/ivh/` |
| `make early` | constraints and taps judged on the placed database |
| `make check-floorplan` | own check of the placed design against the floorplan and scan targets |
| `make signoff` | every sign-off check (needs the routed design, not built yet) |

Required tools: the `signoff` command (the project's sign-off, installed on the
machine), OpenROAD, Yosys with `read_slang`, Verilator, Python 3, ImageMagick
for the layout picture. The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7`; no kit file is kept here.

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
