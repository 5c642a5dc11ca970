import argparse
import os
import re
import shutil
import sys

# PLANTED FAULTS
# The abstract loses req00_valid, the fast func model is the slow one under the fast one's name, and
# the func SDC names a port that the netlist does not have. Every other view is linked unchanged.
MISSING_PIN = "req00_valid"
SDC_PORT = "req00_valid"
SDC_BAD_PORT = "req00_valid_q"

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--design", default="ivh")
args = parser.parse_args()

if os.path.isdir(args.output):
    shutil.rmtree(args.output)
os.makedirs(args.output)
for name in sorted(os.listdir(args.views)):
    source = os.path.join(args.views, name)
    if os.path.isfile(source):
        os.symlink(os.path.abspath(source), os.path.join(args.output, name))


def replace(name, text):
    target = os.path.join(args.output, name)
    os.remove(target)
    with open(target, "w") as handle:
        handle.write(text)


def read(name):
    with open(os.path.join(args.views, name)) as handle:
        return handle.read()


# ABSTRACT WITHOUT A PIN
lef = read(f"{args.design}.lef")
lef, removed = re.subn(rf"^  PIN {re.escape(MISSING_PIN)}\n.*?^  END {re.escape(MISSING_PIN)}\n", "", lef,
                       flags=re.M | re.S)
if removed != 1:
    sys.exit(f"handoff-faults: pin {MISSING_PIN} not found once in the abstract")
replace(f"{args.design}.lef", lef)

# SLOW MODEL UNDER THE FAST NAME
replace(f"{args.design}_func_ff.lib", read(f"{args.design}_func_ss.lib"))

# SDC WITH AN UNKNOWN PORT
sdc = read(f"{args.design}_func.sdc")
sdc, renamed = re.subn(rf"\[get_ports \{{{re.escape(SDC_PORT)}\}}\]", f"[get_ports {{{SDC_BAD_PORT}}}]", sdc, count=1)
if renamed != 1:
    sys.exit(f"handoff-faults: port {SDC_PORT} not found in the func SDC")
replace(f"{args.design}_func.sdc", sdc)

print(f"handoff-faults: {args.output}: abstract without {MISSING_PIN}, SS model as ivh_func_ff.lib,"
      f" func SDC with {SDC_BAD_PORT}")
