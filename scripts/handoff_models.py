import argparse
import fnmatch
import gzip
import re
import statistics
import sys
import tomllib

CORNERS = ["ss", "tt", "ff"]
# Each corner's clock-to-output must be at least this much below the slower corner's.
MIN_STEP = 0.05
MODE_CLOCKS = {"func": {"fclk", "lclk"}, "shift": {"scan_clk"}}
# Ports that may have no arc besides the constant outputs and unread inputs of the sign-off
# configuration: the clocks, the pins that the mode holds, and scan_out, which func holds at 0.
MODE_UNARCED = {"func": {"scan_out*"}, "shift": set()}
MODE_UNCHECKED = {"func": {"fclk", "lclk", "scan_clk", "test_mode", "scan_en"},
                  "shift": {"fclk", "lclk", "scan_clk", "test_mode", "frst_n", "lrst_n"}}
# Speed grades of func, whose models take func's clocks and pins.
GRADES = {"1000_func": "func"}
for grade, base in GRADES.items():
    MODE_CLOCKS[grade] = MODE_CLOCKS[base]
    MODE_UNARCED[grade] = MODE_UNARCED[base]
    MODE_UNCHECKED[grade] = MODE_UNCHECKED[base]

failures = []


def fail(message):
    failures.append(message)
    print(f"handoff-models: FAIL {message}")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def voltage_map(text):
    return {name: float(value) for name, value in
            re.findall(r"^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.eE+]+)\s*\)\s*;", text, re.M)}


def nominal(text):
    found = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*([-0-9.]+)", text, re.M)
        found[key] = float(match.group(1)) if match else None
    return found


# LIBERTY MODEL
def read_model(path):
    text = read_text(path)
    model = {"library": None, "pins": {}, "arcs": {}, "checks": set(), "nominal": nominal(text),
             "voltages": voltage_map(text), "supplies": {}, "related": {}}
    match = re.search(r"^library\s*\(\s*(\S+?)\s*\)", text, re.M)
    model["library"] = match.group(1) if match else None
    pin = related = kind = supply = None
    for line in text.splitlines():
        line = line.strip()
        if match := re.match(r'pin\("(.+)"\)', line):
            pin, related, kind, supply = match.group(1), None, None, None
            model["related"][pin] = {}
        elif match := re.match(r'pg_pin\s*\(\s*"?(\w+)"?\s*\)', line):
            pin = None
            supply = model["supplies"].setdefault(match.group(1), {})
        elif match := re.match(r'(pg_type|voltage_name)\s*:\s*"?(\w+)"?\s*;', line):
            if supply is not None:
                supply[match.group(1)] = match.group(2)
        elif match := re.match(r'(related_power_pin|related_ground_pin)\s*:\s*"?(\w+)"?\s*;', line):
            if pin is not None:
                model["related"][pin][match.group(1)] = match.group(2)
        elif match := re.match(r"direction\s*:\s*(\w+);", line):
            if pin is not None:
                model["pins"].setdefault(pin, match.group(1))
        elif line.startswith("timing()"):
            related = kind = None
        elif match := re.match(r'related_pin\s*:\s*"(.+)";', line):
            related = match.group(1)
        elif match := re.match(r"timing_type\s*:\s*(\w+);", line):
            kind = match.group(1)
            if kind.startswith(("setup", "hold")):
                model["checks"].add((pin, related, kind))
        elif line.startswith("cell_rise(") or line.startswith("cell_rise ("):
            model["current"] = (pin, related, kind)
        elif (match := re.match(r'values\("([^"]+)"', line)) and model.get("current"):
            arc = model.pop("current")
            if arc[2] == "rising_edge":
                model["arcs"][arc[:2]] = float(match.group(1).split(",")[0])
        elif line.startswith(("rise_transition", "cell_fall", "fall_transition", "rise_constraint",
                              "fall_constraint")):
            model.pop("current", None)
    model.pop("current", None)
    return model


# ABSTRACT AND NETLIST
def lef_pins(path):
    pins = {}
    supplies = {}
    name = None
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
        elif words[:1] == ["DIRECTION"] and name:
            pins[name] = words[1].lower()
        elif words[:1] == ["USE"] and name and words[1] in ("POWER", "GROUND"):
            pins.pop(name, None)
            supplies[name] = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
            name = None
    return pins, supplies


def netlist_ports(path, module):
    text = read_text(path)
    start = text.find(f"module {module} ")
    if start < 0:
        start = text.find(f"module {module}(")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        return {}
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                             text[start:end], re.M):
        direction, _, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def compare_pins(label, expected, found, source):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(pin for pin in set(expected) & set(found) if expected[pin] != found[pin])
    for name, pins in (("missing", missing), ("extra", extra), ("other direction", turned)):
        if pins:
            shown = ", ".join(pins[:5]) + (" ..." if len(pins) > 5 else "")
            fail(f"{label}: {len(pins)} pins {name} against {source}: {shown}")


parser = argparse.ArgumentParser()
parser.add_argument("--design", default="ivh")
parser.add_argument("--lef", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--model", nargs="+", required=True, metavar="MODE:CORNER:FILE")
parser.add_argument("--kit", nargs="+", required=True, metavar="CORNER:FILE")
parser.add_argument("--show", nargs="+", default=[], metavar="MODE:PIN")
parser.add_argument("--config", required=True, help="sign-off configuration with the allowed constant ports")
args = parser.parse_args()

with open(args.config, "rb") as handle:
    allowed = tomllib.load(handle).get("allow", [])
constant_outputs = {name for entry in allowed if entry["what"] == "constant_output" for name in entry["names"]}
unread_inputs = {name for entry in allowed if entry["what"] == "unread_input" for name in entry["names"]}
if not constant_outputs or not unread_inputs:
    fail(f"no constant outputs or unread inputs listed in {args.config}")


def unexpected(pins, listed, extra):
    return [pin for pin in pins if pin not in listed and not any(fnmatch.fnmatchcase(pin, name) for name in extra)]


# SUPPLIES
# Each supply of the abstract must be a pg_pin of its type at the voltage that the kit's Liberty of
# the corner maps it to, and every signal pin must name both supplies.
PG_TYPES = {"POWER": "primary_power", "GROUND": "primary_ground"}


def check_supplies(label, model, supplies, kit_map):
    for supply, use in sorted(supplies.items()):
        if supply in model["pins"]:
            fail(f"{label}: supply {supply} is a plain {model['pins'][supply]} pin, not a pg_pin")
            model["pins"].pop(supply)
            continue
        found = model["supplies"].get(supply)
        if found is None:
            fail(f"{label}: no pg_pin {supply}")
            continue
        if found.get("pg_type") != PG_TYPES[use]:
            fail(f"{label}: pg_pin {supply} has pg_type {found.get('pg_type')}, not {PG_TYPES[use]}")
        voltage = model["voltages"].get(found.get("voltage_name"))
        if supply not in kit_map:
            fail(f"{label}: the kit's Liberty maps no voltage to {supply}")
        elif voltage != kit_map[supply]:
            fail(f"{label}: pg_pin {supply} at {voltage} V, the kit's corner has {kit_map[supply]} V")
    extra = sorted(set(model["supplies"]) - set(supplies))
    if extra:
        fail(f"{label}: pg_pins {', '.join(extra)} are not supplies of the abstract")
    power = [supply for supply, use in supplies.items() if use == "POWER"]
    ground = [supply for supply, use in supplies.items() if use == "GROUND"]
    unrelated = [pin for pin, related in model["related"].items() if pin not in supplies
                 and (related.get("related_power_pin") not in power or related.get("related_ground_pin") not in ground)]
    if unrelated:
        shown = ", ".join(unrelated[:5]) + (" ..." if len(unrelated) > 5 else "")
        fail(f"{label}: {len(unrelated)} signal pins without related_power_pin and related_ground_pin"
             f" of the abstract's supplies: {shown}")
    described = ", ".join(f"{supply} {model['voltages'].get(found.get('voltage_name'))} V"
                          for supply, found in sorted(model["supplies"].items()))
    print(f"handoff-models: {label} pg_pin {described or 'none'},"
          f" {len(model['related']) - len(unrelated)} signal pins related to them")


lef, supplies = lef_pins(args.lef)
ports = netlist_ports(args.netlist, args.design)
if not lef:
    fail(f"no pins read from {args.lef}")
if not ports:
    fail(f"no ports of module {args.design} read from {args.netlist}")
compare_pins("abstract", ports, lef, "netlist")
print(f"handoff-models: {len(lef)} signal pins and {len(supplies)} supply pins in the abstract,"
      f" {len(ports)} ports in the netlist")

kit = {}
kit_voltages = {}
for entry in args.kit:
    corner, path = entry.split(":", 1)
    text = read_text(path)
    kit[corner] = nominal(text)
    kit_voltages[corner] = voltage_map(text)

models = {}
for entry in args.model:
    mode, corner, path = entry.split(":", 2)
    model = read_model(path)
    models.setdefault(mode, {})[corner] = model
    label = f"{mode} {corner}"
    if model["library"] != f"{args.design}_{mode}_{corner}":
        fail(f"{label}: library is named {model['library']}, not {args.design}_{mode}_{corner}")
    if model["nominal"] != kit[corner]:
        fail(f"{label}: nominal {model['nominal']} in {path}, the kit's {corner} cells have {kit[corner]}")
    check_supplies(label, model, supplies, kit_voltages[corner])
    compare_pins(label, lef, model["pins"], "abstract")
    clocks = {related for _, related in model["arcs"]} | {related for _, related, _ in model["checks"]}
    if clocks != MODE_CLOCKS[mode]:
        fail(f"{label}: arcs relate to {sorted(clocks)}, the mode's clocks are {sorted(MODE_CLOCKS[mode])}")
    outputs = sorted(pin for pin, direction in lef.items() if direction == "output")
    inputs = sorted(pin for pin, direction in lef.items() if direction == "input")
    unarced = [pin for pin in outputs if not any(arc[0] == pin for arc in model["arcs"])]
    unchecked = [pin for pin in inputs if not any(check[0] == pin for check in model["checks"])]
    print(f"handoff-models: {label} {model['nominal']['nom_voltage']} V {model['nominal']['nom_temperature']} C,"
          f" {len(model['arcs'])} clock-to-output arcs, {len(model['checks'])} setup and hold checks,"
          f" {len(unarced)} outputs without an arc, {len(unchecked)} inputs without a check")
    for kind, pins in (("clock-to-output arc", unexpected(unarced, constant_outputs, MODE_UNARCED[mode])),
                       ("setup or hold check", unexpected(unchecked, unread_inputs, MODE_UNCHECKED[mode]))):
        if pins:
            shown = ", ".join(pins[:5]) + (" ..." if len(pins) > 5 else "")
            fail(f"{label}: {len(pins)} ports have no {kind}: {shown}")

# CORNER ORDER
for mode, corners in sorted(models.items()):
    if sorted(corners) != sorted(CORNERS):
        fail(f"{mode}: models for {sorted(corners)}, not {CORNERS}")
        continue
    arcs = set.intersection(*(set(corners[corner]["arcs"]) for corner in CORNERS))
    if not arcs:
        fail(f"{mode}: no clock-to-output arc common to every corner")
        continue
    steps = {"tt/ss": [], "ff/tt": []}
    slow = []
    for arc in sorted(arcs):
        ss, tt, ff = (corners[corner]["arcs"][arc] for corner in CORNERS)
        steps["tt/ss"].append(tt / ss)
        steps["ff/tt"].append(ff / tt)
        if tt > (1 - MIN_STEP) * ss or ff > (1 - MIN_STEP) * tt:
            slow.append(f"{arc[1]}->{arc[0]} {ss:.1f}/{tt:.1f}/{ff:.1f} ps")
    for name, values in steps.items():
        print(f"handoff-models: {mode} {name} clock-to-output over {len(values)} arcs:"
              f" min {min(values):.3f}, median {statistics.median(values):.3f}, max {max(values):.3f}")
    if slow:
        fail(f"{mode}: {len(slow)} arcs not {MIN_STEP:.0%} faster at each faster corner: {', '.join(slow[:3])}")

# GRADES AGAINST FUNC
# A grade's model is written under its own SDC and must have exactly the arcs and checks of func at
# the same corner. Its values are printed against func's, not judged.
for grade, base in sorted(GRADES.items()):
    if grade not in models:
        continue
    for corner in CORNERS:
        graded, based = models[grade].get(corner), models.get(base, {}).get(corner)
        if graded is None or based is None:
            fail(f"{grade} {corner}: no {base} model at {corner} to compare with")
            continue
        label = f"{grade} {corner}"
        for kind, found, expected in (("arcs", set(graded["arcs"]), set(based["arcs"])),
                                      ("checks", graded["checks"], based["checks"])):
            if found != expected:
                shown = ", ".join(f"{pin} from {related}" for pin, related, *_ in sorted(found ^ expected)[:3])
                fail(f"{label}: {len(found ^ expected)} {kind} differ from the {base} model: {shown}")
        common = set(graded["arcs"]) & set(based["arcs"])
        if common:
            change = [graded["arcs"][arc] - based["arcs"][arc] for arc in common]
            print(f"handoff-models: {label} clock-to-output against {base} over {len(common)} arcs:"
                  f" min {min(change):+.1f}, max {max(change):+.1f} ps")

for entry in args.show:
    mode, pin = entry.split(":", 1)
    for arc in sorted(arc for arc in models.get(mode, {}).get("ss", {}).get("arcs", {}) if arc[0] == pin):
        values = [models[mode][corner]["arcs"].get(arc) for corner in CORNERS]
        shown = " ".join(f"{corner} {value:.1f}" if value is not None else f"{corner} none"
                         for corner, value in zip(CORNERS, values))
        print(f"handoff-models: {mode} {arc[1]} -> {pin} at 1.44 fF: {shown} ps")

verdict = "FAIL" if failures else "pass"
print(f"CHECK handoff-models {len(failures)} {verdict}")
sys.exit(1 if failures else 0)
