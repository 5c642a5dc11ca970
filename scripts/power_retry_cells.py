#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(", re.M)

# The kit's sequential models are UDPs whose outputs change in the active region, and behind a
# zero-delay clock tree of uneven depth a flop would take its neighbour's new value at the same
# edge. These update on non-blocking assignments instead.
SEQUENTIAL = {
    r"SDFHx\d": "(QN, D, SE, SI, CLK);\n  output reg QN;\n  input D, SE, SI, CLK;\n"
                "  always @(posedge CLK) QN <= ~(SE ? SI : D);",
    r"SDFLx\d": "(QN, D, SE, SI, CLK);\n  output reg QN;\n  input D, SE, SI, CLK;\n"
                "  always @(negedge CLK) QN <= ~(SE ? SI : D);",
    r"DFFHQNx\d": "(QN, D, CLK);\n  output reg QN;\n  input D, CLK;\n  always @(posedge CLK) QN <= ~D;",
    r"DFFLQNx\d": "(QN, D, CLK);\n  output reg QN;\n  input D, CLK;\n  always @(negedge CLK) QN <= ~D;",
    r"DFFHQx\d": "(Q, D, CLK);\n  output reg Q;\n  input D, CLK;\n  always @(posedge CLK) Q <= D;",
    r"DFFLQx\d": "(Q, D, CLK);\n  output reg Q;\n  input D, CLK;\n  always @(negedge CLK) Q <= D;",
    r"DFFASRHQNx\d": "(QN, D, RESETN, SETN, CLK);\n  output reg QN;\n  input D, RESETN, SETN, CLK;\n"
                     "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                     "    if (!RESETN) QN <= 1'b1;\n    else if (!SETN) QN <= 1'b0;\n    else QN <= ~D;",
    r"DLLx\d": "(Q, D, CLK);\n  output reg Q;\n  input D, CLK;\n  always @(CLK or D) if (!CLK) Q <= D;",
    r"DHLx\d": "(Q, D, CLK);\n  output reg Q;\n  input D, CLK;\n  always @(CLK or D) if (CLK) Q <= D;",
    r"ICGx\w+": "(GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n  reg enable;\n"
                "  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;\n  assign GCLK = CLK & enable;",
}


def kit_modules(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for name, ports, body in re.findall(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule\b", text, re.S):
            outputs = set()
            for declared in re.findall(r"\boutput\b([^;]*);", body):
                outputs.update(re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]|\b(reg|wire|logic)\b", " ", declared)))
            modules[name] = ([port.strip() for port in (ports or "").split(",") if port.strip()], outputs)
    return modules


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--kit", nargs="+", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

cells = sorted(set(INSTANCE.findall(Path(arguments.netlist).read_text())))
kit = kit_modules(arguments.kit)
lines = []
missing = []
for cell in cells:
    base = FLAVOUR.sub("", cell)
    family = next((body for pattern, body in SEQUENTIAL.items() if re.fullmatch(pattern, base)), None)
    if family:
        lines.append(f"module {cell} {family}\nendmodule\n")
        continue
    if cell in kit:
        continue

    # Other flavours are the R cell's logic under another name.
    twin = f"{base}_ASAP7_75t_R"
    if twin not in kit:
        missing.append(cell)
        continue
    ports, outputs = kit[twin]
    declarations = "".join(f"  {'output' if port in outputs else 'input'} {port};\n" for port in ports)
    connections = ", ".join(f".{port}({port})" for port in ports)
    lines.append(f"module {cell} ({', '.join(ports)});\n{declarations}  {twin} kit ({connections});\nendmodule\n")

if missing:
    print(f"power-retry: no model for {', '.join(missing)}")
    sys.exit(1)
Path(arguments.output).write_text("\n".join(lines))
print(f"power-retry: {len(cells)} cell types, {len(lines)} models written")
