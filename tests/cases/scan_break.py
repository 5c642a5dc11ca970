import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_shift  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--chain", type=int, required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--macros", nargs="*", default=[])
arguments = parser.parse_args()
work = Path(arguments.output).parent
work.mkdir(parents=True, exist_ok=True)

netlist, models, _ = scan_shift.load(arguments.netlist, arguments.cells, arguments.macros, work)
flops, _, _, fault = scan_shift.Tracer(netlist, models).chain(arguments.chain)
if fault or not flops:
    sys.exit(f"scan_break: chain {arguments.chain} is not whole in {arguments.netlist}: {fault}")

# CUT
# The middle flop's SI goes back to its own QN, as every flop is wired before stitching.
flop = netlist.instances[flops[len(flops) // 2]]
output = flop.pins["QN"][0]
bus_bit = re.fullmatch(r"(\w+)\[\d+\]", output)
plain = re.fullmatch(r"[A-Za-z_]\w*", output) or (bus_bit and bus_bit.group(1) in netlist.buses)
reference = output if plain else f"\\{output} "
statement = netlist.text[flop.start:flop.end]
cut, count = re.subn(r"\.SI\s*\(.*?\)", lambda match: f".SI({reference})", statement, count=1, flags=re.S)
if count != 1:
    sys.exit(f"scan_break: no SI connection found on {flop.name}")
Path(arguments.output).write_text(netlist.text[:flop.start] + cut + netlist.text[flop.end:])
print(f"scan_break: chain {arguments.chain} cut at {flop.name}, flop {len(flops) // 2 + 1} of {len(flops)}")
