import sys

# Copies the power run's activity with the write clock of the outbound operation FIFO given the
# activity of the free-running fclk, as if its gate were held open. The toggle check must fail and
# name that pin.
PIN = "u_link.u_tx_op_ram.u_ram.wclk"

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines()
clock = [line for line in lines if line.startswith('set "::so::activity(fclk)"')]
if len(clock) != 1:
    sys.exit(f"sram_toggle_plant: no single fclk line in {source}")
clock_value = clock[0].split(")\" ", 1)[1]

planted = 0
with open(target, "w") as out:
    for line in lines:
        if line.startswith(f'set "::so::activity({PIN})"'):
            line = f'set "::so::activity({PIN})" {clock_value}'
            planted += 1
        out.write(line + "\n")
if planted != 1:
    sys.exit(f"sram_toggle_plant: {PIN} not found once in {source}")
print(PIN)
