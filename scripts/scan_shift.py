#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"(BUFx|HB\dxp|INVx|CKINVDCx)")
INVERTER = re.compile(r"(INVx|CKINVDCx)")
SCAN_FLOP = re.compile(r"SDF[HL]x")
LOCKUP = re.compile(r"DLLx")
AND_GATE = re.compile(r"AND2x")
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S", re.S)


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins              # pin name to list of bit nets, most significant first
        self.start = start            # span of the statement in the netlist text
        self.end = end

    @property
    def base(self):
        return KIT_SUFFIX.sub("", self.cell)


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.module = None
        self.ports = {}               # port name to (direction, bit names)
        self.buses = {}               # bus name to list of its bit names
        self.instances = {}
        self.assigns = {}             # bit net to the bit net or constant that drives it
        self.parse()

    # TOKENS AND STATEMENTS
    def statements(self):
        words = []
        start = None
        for match in TOKEN.finditer(self.text):
            word = match.group()
            if word.startswith(("//", "/*")):
                continue
            if start is None:
                start = match.start()
            if word == "endmodule":
                start = None
                continue
            if word == ";":
                yield words, start, match.end()
                words = []
                start = None
            else:
                words.append(word[1:] if word.startswith("\\") else word)

    def bits(self, words):
        if not words:
            return []
        if words[0] == "{":
            found = []
            depth = 0
            item = []
            for word in words[1:-1]:
                if word == "," and depth == 0:
                    found += self.bits(item)
                    item = []
                    continue
                depth += {"{": 1, "}": -1}.get(word, 0)
                item.append(word)
            return found + self.bits(item)
        if "'" in words[0]:
            width, value = words[0].split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            return [f"1'b{bit}" for bit in format(number, f"0{int(width or 32)}b")]
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return [f"{words[0]}[{words[2]}]"]
        if len(words) > 1:
            raise ValueError(f"unparsed connection: {' '.join(words)}")
        return self.buses.get(words[0], [words[0]])

    def declare(self, words):
        kind = words[0]
        rest = words[1:]
        width = None
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in [word for word in rest if word != ","]:
            if width:
                step = -1 if width[0] >= width[1] else 1
                self.buses[name] = [f"{name}[{index}]" for index in range(width[0], width[1] + step, step)]
            if kind in ("input", "output", "inout"):
                self.ports[name] = (kind, self.buses.get(name, [name]))

    def parse(self):
        for words, start, end in self.statements():
            if not words:
                continue
            if words[0] == "module":
                self.module = words[1]
            elif words[0] in ("input", "output", "inout", "wire"):
                self.declare(words)
            elif words[0] == "assign":
                split = words.index("=")
                for left, right in zip(self.bits(words[1:split]), self.bits(words[split + 1:])):
                    self.assigns[left] = right
            elif len(words) > 2 and words[2] == "(":
                self.instances[words[1]] = Instance(words[0], words[1], self.connections(words[3:-1]), start, end)
            else:
                raise ValueError(f"unparsed statement: {' '.join(words[:8])}")

    def connections(self, words):
        pins = {}
        index = 0
        while index < len(words):
            if words[index] != ".":
                index += 1
                continue
            name = words[index + 1]
            depth = 0
            close = index + 2
            while True:
                depth += {"(": 1, ")": -1}.get(words[close], 0)
                if depth == 0:
                    break
                close += 1
            pins[name] = self.bits(words[index + 3:close])
            index = close + 1
        return pins


# CELL MODELS
def read_models(paths):
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declared in re.findall(r"\boutput\b(.*?)(?=;|\binput\b|\boutput\b|\binout\b|\)\s*;)", body, re.S):
                declared = re.sub(r"\[[^\]]*\]|\b(logic|wire|reg|signed)\b", " ", declared)
                names.update(re.findall(r"[A-Za-z_]\w*", declared))
            outputs[module] = names
    return outputs


def model_for(cell, models):
    if cell in models:
        return cell
    kit_twin = KIT_SUFFIX.sub("_ASAP7_75t_R", cell)
    return kit_twin if kit_twin in models else None


# TRACING
class Tracer:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.drivers = {}
        for direction, bits in netlist.ports.values():
            if direction == "input":
                for bit in bits:
                    self.drivers[bit] = ("port", bit)
        for instance in netlist.instances.values():
            for pin in models[model_for(instance.cell, models)]:
                for bit in instance.pins.get(pin, []):
                    self.drivers[bit] = (instance, pin)
        for left, right in netlist.assigns.items():
            self.drivers[left] = ("assign", right)

    def source(self, net):
        inversions = 0
        for _ in range(10000):
            if net.startswith("1'b"):
                return ("constant", net), inversions
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net), inversions
            if driver[0] == "port":
                return driver, inversions
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver
            if not BUFFER.match(instance.base):
                return driver, inversions
            if INVERTER.match(instance.base):
                inversions += 1
            net = instance.pins["A"][0]
        return ("loop", net), inversions

    # Walk back from scan_out to scan_in. The flops are returned in shift order.
    def chain(self, index):
        driver, inversions = self.source(f"scan_out[{index}]")
        if not isinstance(driver[0], Instance) or not AND_GATE.match(driver[0].base):
            return None, 0, 0, f"missing, scan_out[{index}] is driven by {describe(driver)} and not by a gate with test_mode"
        gate = driver[0]
        sides = {pin: self.source(gate.pins[pin][0]) for pin in ("A", "B")}
        data = [pin for pin, (source, _) in sides.items() if source != ("port", "test_mode")]
        if len(data) != 1:
            return None, 0, 0, f"missing, gate {gate.name} on scan_out[{index}] has no single test_mode input"
        driver, more = sides[data[0]]
        inversions += more

        flops = []
        latches = 0
        seen = set()
        while True:
            element = driver[0]
            if driver == ("port", f"scan_in[{index}]"):
                return flops[::-1], latches, inversions, None
            if not isinstance(element, Instance):
                return flops[::-1], latches, inversions, f"broken, walked back to {describe(driver)}"
            if element.name in seen:
                return flops[::-1], latches, inversions, f"broken, loop through {element.name}"
            seen.add(element.name)
            if SCAN_FLOP.match(element.base) and driver[1] == "QN":
                flops.append(element.name)
                inversions += 1
                net = element.pins["SI"][0]
            elif LOCKUP.match(element.base) and driver[1] == "Q":
                latches += 1
                net = element.pins["D"][0]
            else:
                return flops[::-1], latches, inversions, f"broken, walked back to {describe(driver)}"
            driver, more = self.source(net)
            inversions += more


def describe(driver):
    if isinstance(driver[0], Instance):
        return f"{driver[0].name} ({driver[0].cell}) pin {driver[1]}"
    return f"{driver[0]} {driver[1]}"


# SIMULATION
TOP = """`timescale 1ns/1ps
module scan_shift_top;
{declarations}
  logic [{last}:0] stimulus [{cycles}];
  integer out;

  {module} dut (
{connections}
  );

  initial begin
    $readmemh("{stimulus}", stimulus);
    out = $fopen("{result}", "w");
    test_mode = 1'b1;
    scan_en = 1'b1;
{held}
    // A long first low phase lets every clock gate latch its enable.
    scan_clk = 1'b0;
    #20;
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = stimulus[cycle];
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      #4 $fwrite(out, "%h\\n", scan_out);
    end
    $fclose(out);
    $finish;
  end
endmodule
"""

WRAPPER = """module {name} ({ports});
{declarations}
  {model} kit ({connections});
endmodule
"""


# The kit's sequential models are built on UDPs whose outputs change in the active region. Behind a
# zero-delay clock tree of uneven depth a flop then takes its neighbour's new value at the same edge,
# and chains come out short. These models update on non-blocking assignments instead.
SEQUENTIAL = {
    r"SDFHx\d": "(QN, D, SE, SI, CLK);\n  output reg QN;\n  input D, SE, SI, CLK;\n"
                "  always @(posedge CLK) QN <= ~(SE ? SI : D);",
    r"SDFLx\d": "(QN, D, SE, SI, CLK);\n  output reg QN;\n  input D, SE, SI, CLK;\n"
                "  always @(negedge CLK) QN <= ~(SE ? SI : D);",
    r"DFFHQNx\d": "(QN, D, CLK);\n  output reg QN;\n  input D, CLK;\n  always @(posedge CLK) QN <= ~D;",
    r"DFFLQNx\d": "(QN, D, CLK);\n  output reg QN;\n  input D, CLK;\n  always @(negedge CLK) QN <= ~D;",
    r"DFFASRHQNx\d": "(QN, D, RESETN, SETN, CLK);\n  output reg QN;\n  input D, RESETN, SETN, CLK;\n"
                     "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                     "    if (!RESETN) QN <= 1'b1;\n    else if (!SETN) QN <= 1'b0;\n    else QN <= ~D;",
    r"DLLx\d": "(Q, D, CLK);\n  output reg Q;\n  input D, CLK;\n  always @(CLK or D) if (!CLK) Q <= D;",
    r"DHLx\d": "(Q, D, CLK);\n  output reg Q;\n  input D, CLK;\n  always @(CLK or D) if (CLK) Q <= D;",
    r"ICGx\w+": "(GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n  reg enable;\n"
                "  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;\n  assign GCLK = CLK & enable;",
}


def write_sequential(cells, path):
    lines = []
    for cell in sorted(cells):
        for family, body in SEQUENTIAL.items():
            if re.fullmatch(family, KIT_SUFFIX.sub("", cell)):
                lines.append(f"module {cell} {body}\nendmodule\n")
    path.write_text("\n".join(lines))


def write_wrappers(cells, models, model_text, path):
    # The kit models only the R flavour. The other flavours are the same logic under another name.
    lines = []
    for cell in sorted(cells):
        model = model_for(cell, models)
        if model == cell:
            continue
        ports = model_text[model]
        declarations = "\n".join(f"  {'output' if port in models[model] else 'input'} {port};" for port in ports)
        lines.append(WRAPPER.format(name=cell, ports=", ".join(ports), declarations=declarations, model=model,
                                    connections=", ".join(f".{port}({port})" for port in ports)))
    path.write_text("\n".join(lines))


def port_lists(paths):
    found = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for module, ports in re.findall(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;", text):
            found[module] = [port.strip() for port in ports.split(",") if port.strip()]
        for module in re.findall(r"\bmodule\s+(\w+)\s*;", text):
            found[module] = []
    return found


def simulate(netlist, chains, arguments, work):
    count = arguments.chains
    longest = max(length for length, _ in chains.values())
    cycles = longest + arguments.pattern
    generator = random.Random(arguments.seed)
    stimulus = [generator.getrandbits(count) for _ in range(cycles)]
    (work / "stimulus.hex").write_text("".join(f"{word:0{(count + 3) // 4}x}\n" for word in stimulus))

    # TOP
    held = []
    declarations = []
    for name, (direction, bits) in netlist.ports.items():
        width = f"[{len(bits) - 1}:0] " if name in netlist.buses else ""
        declarations.append(f"  logic {width}{name};")
        if direction == "input" and name not in ("test_mode", "scan_en", "scan_clk", "scan_in"):
            # Resets are held inactive, every other input low.
            value = "'1" if name.endswith("rst_n") else "'0"
            held.append(f"    {name} = {value};")
    connections = ",\n".join(f"    .{name}({name})" for name in netlist.ports)
    result = work / "scan_out.hex"
    (work / "scan_shift_top.sv").write_text(TOP.format(
        declarations="\n".join(declarations), last=count - 1, cycles=cycles, module=netlist.module,
        connections=connections, stimulus=work / "stimulus.hex", result=result, held="\n".join(held)))

    # BUILD
    sources = [work / "scan_shift_top.sv", Path(arguments.netlist), work / "sequential_cells.v", work / "cell_flavours.v"]
    sources += [Path(path) for path in arguments.cells + arguments.macros]
    build = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-SPECIFYIGN", "--top-module", "scan_shift_top", "-Mdir", str(work / "obj")]
    with open(work / "build.log", "w") as log:
        done = subprocess.run(build + [str(path) for path in sources], stdout=log, stderr=subprocess.STDOUT,
                              timeout=arguments.timeout)
    if done.returncode:
        raise RuntimeError(f"verilator build failed, see {work / 'build.log'}")

    # RUN
    result.unlink(missing_ok=True)
    with open(work / "run.log", "w") as log:
        done = subprocess.run([str(work / "obj" / "Vscan_shift_top")], stdout=log, stderr=subprocess.STDOUT,
                              timeout=arguments.timeout)
    if done.returncode or not result.exists():
        raise RuntimeError(f"simulation failed, see {work / 'run.log'}")
    observed = [int(line, 16) for line in result.read_text().split()]
    if len(observed) != cycles:
        raise RuntimeError(f"simulation wrote {len(observed)} of {cycles} cycles")

    # COMPARE
    # After edge k the output shows the bit shifted in at edge k - length, inverted once for every
    # inversion on the chain.
    misses = {}
    for index, (length, parity) in chains.items():
        for edge in range(length, cycles + 1):
            expected = (stimulus[edge - length] >> index & 1) ^ parity
            if (observed[edge - 1] >> index & 1) != expected:
                misses[index] = f"first mismatch after edge {edge} of {cycles}"
                break
    return misses, cycles - longest + 1


def load(netlist_path, cell_files, macro_files, work):
    netlist = Netlist(netlist_path)
    cells = {instance.cell for instance in netlist.instances.values()}
    write_sequential(cells, work / "sequential_cells.v")
    models = read_models(cell_files + macro_files)
    sequential = read_models([work / "sequential_cells.v"])
    twice = sorted(set(models) & set(sequential))
    if twice:
        raise ValueError(f"sequential cells also modelled in the cell files: {', '.join(twice[:4])}")
    models.update(sequential)
    unmodelled = sorted(cell for cell in cells if model_for(cell, models) is None)
    if unmodelled:
        raise ValueError(f"no model for {', '.join(unmodelled)}")
    return netlist, models, port_lists(cell_files + macro_files)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--pattern", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    def stop(reason):
        print(f"CHECK scan_shift 0/{arguments.chains} {reason} FAIL")
        sys.exit(1)

    # NETLIST AND MODELS
    try:
        netlist, models, model_text = load(arguments.netlist, arguments.cells, arguments.macros, work)
    except (OSError, ValueError) as error:
        stop(f"cannot run, {error}")
    for port in ("scan_clk", "scan_en", "test_mode", "scan_in", "scan_out"):
        if port not in netlist.ports:
            stop(f"cannot run, port {port} missing")

    # CHAINS
    tracer = Tracer(netlist, models)
    faults = {}
    chains = {}
    owner = {}
    for index in range(arguments.chains):
        flops, latches, inversions, fault = tracer.chain(index)
        for flop in flops or []:
            owner.setdefault(flop, []).append(index)
        if fault:
            faults[index] = f"chain {index} {fault}"
            continue
        chains[index] = (len(flops), inversions % 2)
        print(f"scan_shift: chain {index} {len(flops)} flops, {latches} lockup latches, "
              f"{'inverting' if inversions % 2 else 'non-inverting'}")
    scan_flops = [instance.name for instance in netlist.instances.values() if SCAN_FLOP.match(instance.base)]
    unchained = [name for name in scan_flops if name not in owner]
    shared = {name: indices for name, indices in owner.items() if len(indices) > 1}
    for name, indices in shared.items():
        for index in indices:
            faults.setdefault(index, f"chain {index} shares flop {name} with chains {indices}")
    if unchained:
        print(f"scan_shift: {len(unchained)} of {len(scan_flops)} scan flops on no chain, first {unchained[0]}")
    for fault in faults.values():
        print(f"scan_shift: {fault}")

    # SHIFT
    passing = 0
    if chains:
        write_wrappers({instance.cell for instance in netlist.instances.values()}, models, model_text,
                       work / "cell_flavours.v")
        try:
            misses, compared = simulate(netlist, chains, arguments, work)
        except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
            stop(f"shift not simulated: {error}")
        for index, miss in misses.items():
            print(f"scan_shift: chain {index} shift: {miss}")
        passing = len([index for index in chains if index not in misses and index not in faults])
        print(f"scan_shift: {compared} pattern bits compared on every traced chain")
    lengths = [length for length, _ in chains.values()]
    span = f"lengths {min(lengths)} to {max(lengths)}" if lengths else "no chain traced"
    verdict = "pass" if passing == arguments.chains and not unchained else "FAIL"
    print(f"CHECK scan_shift {passing}/{arguments.chains} {span}, {len(scan_flops) - len(unchained)} of "
          f"{len(scan_flops)} scan flops chained {verdict}")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
