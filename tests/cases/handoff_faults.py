import argparse
import os
import re
import shutil
import sys

# PLANTED FAULTS
# The abstract loses req00_valid, the fast func model is the slow one under the fast one's name, the
# grade's typical model is the 900 MHz one under the grade's name, the typical shift model gives VDD
# as a plain input, the fast shift model maps VDD to the typical voltage, the func SDC names a port
# that the netlist does not have, and the shift SDC holds scan_en at 1. A second copy has one SRAM
# write enable taken out of the shift SDC's timing. Every other view is linked unchanged.
MISSING_PIN = "req00_valid"
SDC_PORT = "req00_valid"
SDC_BAD_PORT = "req00_valid_q"
GRADE_MODEL = "1000_func_tt"
GRADE_SOURCE_MODEL = "func_tt"
PLAIN_SUPPLY_MODEL = "shift_tt"
WRONG_VOLTAGE_MODEL = "shift_ff"
WRONG_VOLTAGE = "0.7"
UNTIMED_SRAM_PIN = "u_link.u_rx_op_ram.u_ram/wen_in"

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--design", default="ivh")
parser.add_argument("--held-sdc", required=True, help="shift SDC that holds scan_en at 1")
parser.add_argument("--sram-output", required=True, help="copy with one SRAM pin untimed in shift")
args = parser.parse_args()

for folder in (args.output, args.sram_output):
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for name in sorted(os.listdir(args.views)):
        source = os.path.join(args.views, name)
        if os.path.isfile(source):
            os.symlink(os.path.abspath(source), os.path.join(folder, name))


def replace(name, text, folder=args.output):
    target = os.path.join(folder, name)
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

# 900 MHZ MODEL UNDER THE GRADE'S NAME
replace(f"{args.design}_{GRADE_MODEL}.lib", read(f"{args.design}_{GRADE_SOURCE_MODEL}.lib"))

# SUPPLY AS A PLAIN PIN
model = read(f"{args.design}_{PLAIN_SUPPLY_MODEL}.lib")
model, plain = re.subn(r"^(\s*)pg_pin \(VDD\) \{\n.*?^\1\}\n",
                       r'\1pin("VDD") {\n\1  direction : input;\n\1  capacitance : 0.0000;\n\1}\n', model,
                       count=1, flags=re.M | re.S)
if plain != 1:
    sys.exit(f"handoff-faults: no pg_pin VDD in the {PLAIN_SUPPLY_MODEL} model")
replace(f"{args.design}_{PLAIN_SUPPLY_MODEL}.lib", model)

# SUPPLY AT ANOTHER CORNER'S VOLTAGE
model = read(f"{args.design}_{WRONG_VOLTAGE_MODEL}.lib")
model, mapped = re.subn(r"^(\s*voltage_map \(VDD, )[-0-9.eE+]+\);", rf"\g<1>{WRONG_VOLTAGE});", model, count=1,
                        flags=re.M)
if mapped != 1:
    sys.exit(f"handoff-faults: no voltage_map for VDD in the {WRONG_VOLTAGE_MODEL} model")
replace(f"{args.design}_{WRONG_VOLTAGE_MODEL}.lib", model)

# SDC WITH AN UNKNOWN PORT
sdc = read(f"{args.design}_func.sdc")
sdc, renamed = re.subn(rf"\[get_ports \{{{re.escape(SDC_PORT)}\}}\]", f"[get_ports {{{SDC_BAD_PORT}}}]", sdc, count=1)
if renamed != 1:
    sys.exit(f"handoff-faults: port {SDC_PORT} not found in the func SDC")
replace(f"{args.design}_func.sdc", sdc)

# SHIFT SDC WITH SCAN_EN HELD
os.remove(os.path.join(args.output, f"{args.design}_shift.sdc"))
os.symlink(os.path.abspath(args.held_sdc), os.path.join(args.output, f"{args.design}_shift.sdc"))

# SRAM PIN UNTIMED IN SHIFT
sdc = read(f"{args.design}_shift.sdc") + f"set_false_path -to [get_pins {{{UNTIMED_SRAM_PIN}}}]\n"
replace(f"{args.design}_shift.sdc", sdc, args.sram_output)

print(f"handoff-faults: {args.output}: abstract without {MISSING_PIN}, SS model as ivh_func_ff.lib,"
      f" {GRADE_SOURCE_MODEL} model as ivh_{GRADE_MODEL}.lib,"
      f" VDD a plain pin in the {PLAIN_SUPPLY_MODEL} model, VDD at {WRONG_VOLTAGE} V in the {WRONG_VOLTAGE_MODEL}"
      f" model, func SDC with {SDC_BAD_PORT}, shift SDC {args.held_sdc}")
print(f"handoff-faults: {args.sram_output}: shift SDC with {UNTIMED_SRAM_PIN} untimed")
