import pathlib
import shutil
import sys

# Copies the RTL and drops the reset of the ingress ready register, which then holds X
# for the first cycle after the reset ends.
source = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])

if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)

ingress = target / "ivh_ingress.sv"
lines = ingress.read_text().splitlines(keepends=True)
reset_lines = [n for n, line in enumerate(lines) if line.strip() == "ready <= 1'b1;"]
if len(reset_lines) != 1:
    sys.exit(f"fourstate_reset_fault: expected one reset of ready in {ingress}, found {len(reset_lines)}")

del lines[reset_lines[0]]
ingress.write_text("".join(lines))
print(f"fourstate_reset_fault: removed the reset of ready from {ingress}")
