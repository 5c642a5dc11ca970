import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

RUNS = ["both", "fclk", "lclk"]
TESTBENCH = "tests/cases/ivh_fourstate_tb.sv"


def fail(message):
    print(f"fourstate: {message}")
    print("CHECK fourstate unreadable 0 FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--build", default="build/checks/fourstate")
parser.add_argument("--cell-libs", required=True)
parser.add_argument("--cell-models", required=True)
args = parser.parse_args()

for tool in ("yosys", "iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")

rtl = pathlib.Path(args.rtl)
rtl_files = sorted(rtl.glob("*.sv")) + sorted(rtl.glob("sram/*.sv"))
if not any(path.name == "ivh.sv" for path in rtl_files):
    fail(f"no ivh.sv under {rtl}")
cell_libs = args.cell_libs.split()
cell_models = args.cell_models.split()
for path in cell_libs + cell_models + [TESTBENCH]:
    if not os.path.isfile(path):
        fail(f"missing {path}")

build = pathlib.Path(args.build)
build.mkdir(parents=True, exist_ok=True)
netlist = build / "ivh_elaborated.v"
netlist.unlink(missing_ok=True)

# ELABORATION
# Icarus cannot compile the arbiter's loop indices into multi-dimensional packed arrays, so
# Yosys elaborates the RTL first, without optimization. An if with an unknown condition then
# becomes a multiplexer that gives X, where the RTL would take the else branch, so the run is
# slightly more pessimistic than the RTL alone.
environment = dict(os.environ, CELL_LIBS=" ".join(cell_libs), RTL_FILES=" ".join(map(str, rtl_files)),
                   ELABORATED_NETLIST=str(netlist))
result = subprocess.run(["yosys", "-q", "-l", str(build / "elaborate.log"), "-c", "scripts/fourstate_elaborate.tcl"],
                        env=environment, capture_output=True, text=True)
if result.returncode != 0 or not netlist.is_file():
    print(result.stdout + result.stderr)
    fail("elaboration failed, see " + str(build / "elaborate.log"))
if re.search(r"^\s*initial\b", netlist.read_text(), re.MULTILINE):
    fail("the elaborated netlist gives registers an initial value")

# COMPILE
simulation = build / "ivh_fourstate.vvp"
simulation.unlink(missing_ok=True)
command = ["iverilog", "-g2012", "-o", str(simulation), "-s", "ivh_fourstate_tb", TESTBENCH, str(netlist)]
for model in cell_models:
    command += ["-l", model]
result = subprocess.run(command, capture_output=True, text=True)
(build / "compile.log").write_text(result.stdout + result.stderr)
if result.returncode != 0 or not simulation.is_file():
    print("\n".join(line for line in (result.stdout + result.stderr).splitlines() if "error" in line)[:3000])
    fail("compilation failed, see " + str(build / "compile.log"))

# RUNS
failures = []
for run in RUNS:
    log = build / f"{run}.log"
    try:
        result = subprocess.run(["vvp", "-n", str(simulation), f"+run={run}"], capture_output=True, text=True,
                                timeout=300)
    except subprocess.TimeoutExpired:
        fail(f"run {run} timed out")
    output = result.stdout + result.stderr
    log.write_text(output)

    if result.returncode != 0 or re.search(r"VVP ERROR|%load/v error|internal error", output):
        fail(f"run {run} stopped with an error, see {log}")
    done = re.search(rf"^FOURSTATE DONE run={run} failures=(\d+)$", output, re.MULTILINE)
    if not done or f"FOURSTATE PHASE {run}: after release" not in output:
        fail(f"run {run} did not finish its release phase, see {log}")

    run_failures = re.findall(r"^FOURSTATE FAIL .*$", output, re.MULTILINE)
    if len(run_failures) != int(done.group(1)):
        fail(f"run {run} counts {done.group(1)} failures but prints {len(run_failures)}")
    failures += run_failures

for line in failures:
    print(line)
verdict = "pass" if not failures else "FAIL"
print(f"CHECK fourstate {len(failures)} 0 {verdict}")
sys.exit(0 if not failures else 1)
