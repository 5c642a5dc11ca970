import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True, help="kit Liberty of the model's corner")
parser.add_argument("--model", required=True, help="model written by write_timing_model, rewritten in place")
parser.add_argument("--power", default="VDD")
parser.add_argument("--ground", default="VSS")
args = parser.parse_args()

# SUPPLY VOLTAGES OF THE CORNER
kit = read_text(args.kit)
voltages = dict(re.findall(r"^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.eE+]+)\s*\)\s*;", kit, re.M))
nominal = re.search(r"^\s*nom_voltage\s*:\s*([-0-9.eE+]+)\s*;", kit, re.M)
for supply in (args.power, args.ground):
    if supply not in voltages:
        sys.exit(f"model-supplies: no voltage_map for {supply} in {args.kit}")
if not nominal or float(nominal.group(1)) != float(voltages[args.power]):
    sys.exit(f"model-supplies: {args.kit} gives {args.power} {voltages[args.power]} V"
             f" but nom_voltage {nominal.group(1) if nominal else 'none'}")

model = read_text(args.model)

# VOLTAGE MAP
model, mapped = re.subn(r"^(\s*voltage_unit\s*:.*;\n)",
                        rf"\1  voltage_map ({args.power}, {voltages[args.power]});\n"
                        rf"  voltage_map ({args.ground}, {voltages[args.ground]});\n",
                        model, count=1, flags=re.M)
if mapped != 1:
    sys.exit(f"model-supplies: no voltage_unit in {args.model}")

# SUPPLY PINS
for supply, kind in ((args.power, "primary_power"), (args.ground, "primary_ground")):
    pattern = rf'^(\s*)pin\("{supply}"\) \{{\n\s*direction : input;\n\s*capacitance : [0.]+;\n\s*\}}\n'
    model, replaced = re.subn(pattern, rf'\1pg_pin ({supply}) {{\n\1  pg_type : {kind};\n'
                              rf'\1  voltage_name : "{supply}";\n\1}}\n', model, flags=re.M)
    if replaced != 1:
        sys.exit(f"model-supplies: {supply} is not a plain input without load once in {args.model}")

# SIGNAL PINS
model, related = re.subn(r'^(\s*)(pin\("[^"]+"\) \{\n)',
                         rf"\1\2\1  related_power_pin : {args.power};\n\1  related_ground_pin : {args.ground};\n",
                         model, flags=re.M)

with open(args.model, "w") as handle:
    handle.write(model)
print(f"model-supplies: {args.model}: pg_pin {args.power} at {voltages[args.power]} V and {args.ground} at"
      f" {voltages[args.ground]} V from {args.kit}, {related} signal pins related to them")
