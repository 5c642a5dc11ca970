import argparse
import re
import sys

# EXPLAINED WARNINGS
# Each entry: a name, the modes it applies to, the message, and why it may stand. A count in the
# message is matched exactly, so a change in it fails the read.
EXPLAINED = [
    ("kit arcs from an output", ("func", "1000_func", "shift"), r"(\[WARNING STA-1212\]|Warning 1212:) \S+asap7sc7p5t_SIMPLE_(L|R|SL)VT_(SS|TT|FF)_nldm_211120"
     r"\.lib\.gz line \d+, timing group from output port\.",
     "The kit's FAx1 and HAxp5 cells give SN an arc from their own output CON, which the timer "
     "drops. Neither cell is used in the block or the top."),
    ("16 chain heads unclocked", ("func", "1000_func"), r"Warning: There are 16 unconstrained endpoints\.",
     "The SI pins of the 16 chain heads are reached only from scan_in, which has no clock in func. "
     "The func SDC bounds them with set_max_delay 555 -ignore_clock_latency, reported in the path "
     "delay group."),
]

WARNING = re.compile(r"^(\[(WARNING|ERROR) [A-Z]+-\d+\]|Warning|Error)")

parser = argparse.ArgumentParser()
parser.add_argument("--mode", required=True)
parser.add_argument("--done", required=True, help="line that the session prints last")
parser.add_argument("log")
args = parser.parse_args()

with open(args.log, errors="replace") as handle:
    lines = handle.read().splitlines()

counts = {}
unexplained = []
for line in lines:
    if not WARNING.match(line):
        continue
    for name, modes, pattern, reason in EXPLAINED:
        if args.mode in modes and re.fullmatch(pattern, line):
            counts[name] = counts.get(name, 0) + 1
            break
    else:
        unexplained.append(line)

for name, modes, pattern, reason in EXPLAINED:
    if name in counts:
        print(f"handoff-warnings: {counts[name]} x {name}")
        print(f"  explained: {reason}")
for line in unexplained:
    print(f"handoff-warnings: UNEXPLAINED {line}")

finished = any(line.startswith(args.done) for line in lines)
if not finished:
    print(f"handoff-warnings: the session did not reach '{args.done}'")
verdict = "pass" if finished and not unexplained else "FAIL"
print(f"CHECK handoff-warnings {args.log} {len(unexplained)} unexplained {verdict}")
sys.exit(0 if verdict == "pass" else 1)
