import argparse
import re
import sys

# SRAM clock pins with the enable that opens each one's gate, and the clock that drives it.
PORTS = []
for queue in range(4):
    macro = f"g_replay[{queue}].u_replay.u_sram.u_macro"
    PORTS.append((f"{macro}.rclk", f"{macro}.ren_in", "fclk"))
    PORTS.append((f"{macro}.wclk", f"{macro}.wen_in", "fclk"))
for fifo, write_clock, read_clock in (("rx_op", "lclk", "fclk"), ("rx_rsp", "lclk", "fclk"),
                                      ("tx_op", "fclk", "lclk"), ("tx_rsp", "fclk", "lclk")):
    macro = f"u_link.u_{fifo}_ram.u_ram"
    PORTS.append((f"{macro}.rclk", f"{macro}.ren_in", read_clock))
    PORTS.append((f"{macro}.wclk", f"{macro}.wen_in", write_clock))

# A pin may rise once more or less than its enable's high cycles, where an enable pulse straddles
# either end of the counted window.
TOLERANCE = 1


def fail(message):
    print(f"sram-toggles: {message}")
    print("CHECK sram-toggles unreadable 0 FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--activity", required=True)
parser.add_argument("--run-log", required=True)
args = parser.parse_args()

# WINDOW
periods = {}
try:
    run_log = open(args.run_log).read()
except OSError as error:
    fail(f"cannot read {args.run_log}: {error.strerror}")
for clock, period, cycles in re.findall(r"^SIGNOFF clock (\w+) ([0-9.]+) (\d+)$", run_log, re.MULTILINE):
    periods[clock] = (float(period), int(cycles))
for clock in ("fclk", "lclk"):
    if clock not in periods or periods[clock][0] <= 0:
        fail(f"no period of {clock} in {args.run_log}")
window_ns = periods["fclk"][0] * periods["fclk"][1]
print(f"sram-toggles: window {window_ns:.1f} ns, fclk {periods['fclk'][1]} cycles, lclk {periods['lclk'][1]} cycles")

# ACTIVITY
# Each line gives a net or pin its toggle rate per second and the share of time it is high.
activity = {}
line_pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
try:
    lines = open(args.activity).read().splitlines()
except OSError as error:
    fail(f"cannot read {args.activity}: {error.strerror}")
for line in lines:
    match = line_pattern.match(line)
    if match:
        name = match.group(1).replace("\\[", "[").replace("\\]", "]")
        activity[name] = (float(match.group(2)), float(match.group(3)))

# COUNTS
# A gated clock rises once in each cycle whose enable was high at the edge, and the enable
# changes only after an edge, so its high time in periods is the port's access count.
misses = 0
worst = 0
print(f"{'pin':48} {'clock':5} {'edges':>7} {'accesses':>8} {'extra':>6}")
for pin, enable, clock in PORTS:
    for name in (pin, enable):
        if name not in activity:
            fail(f"no activity for {name}")
    period_ns, _ = periods[clock]
    edges = activity[pin][0] * window_ns * 1e-9 / 2
    accesses = activity[enable][1] * window_ns / period_ns
    extra = round(edges) - round(accesses)
    verdict = "" if abs(extra) <= TOLERANCE else "  MISS"
    if verdict:
        misses += 1
    worst = max(worst, abs(extra))
    print(f"{pin:48} {clock:5} {edges:7.0f} {accesses:8.0f} {extra:+6d}{verdict}")

print(f"CHECK sram-toggles {worst} {TOLERANCE} {'FAIL' if misses else 'pass'}")
sys.exit(1 if misses else 0)
