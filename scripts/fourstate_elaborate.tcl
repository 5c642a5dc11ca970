yosys -import

# CELLS
read_liberty -lib {*}$::env(CELL_LIBS)

# READ
read_slang --top ivh --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top ivh

# PROCESSES
# No optimization runs, so every register and its reset stay as written.
yosys proc
bwmuxmap

write_verilog -noattr $::env(ELABORATED_NETLIST)
