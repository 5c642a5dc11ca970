import pathlib
import shutil
import sys

# Copies the RTL and drops the reset of the ingress port register's valid flag, which then holds X
# after the reset ends, and with it the ready register. (Dropping the reset of the ready register
# itself no longer shows at the pin: ready is known from the third edge, when the port release
# register first lets it through.)
source = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])

if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)

ingress = target / "ivh_ingress.sv"
lines = ingress.read_text().splitlines(keepends=True)
reset_lines = [n for n, line in enumerate(lines) if line.strip() == "port_valid <= 1'b0;"]
if len(reset_lines) != 1:
    sys.exit(f"fourstate_reset_fault: expected one reset of port_valid in {ingress}, found {len(reset_lines)}")

del lines[reset_lines[0]]
ingress.write_text("".join(lines))
print(f"fourstate_reset_fault: removed the reset of port_valid from {ingress}")
