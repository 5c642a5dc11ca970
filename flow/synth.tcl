yosys -import

set platform $::env(PLATFORM_DIR)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)

# LIBRARIES
# Cells and SRAMs are black boxes here. Mapping reads the slow corner, as timing closure does.
set libraries $::env(SYNTH_LIBS)
set macro_libraries $::env(MACRO_LIBS)
read_liberty -overwrite -setattr liberty_cell -lib {*}$libraries {*}$macro_libraries

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# READ
set slang_args [list -D SYNTHESIS --top ivh --ignore-assertions --compat=vcs]
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  lappend slang_args --blackboxed-module $macro
}
if {[info exists ::env(SYNTH_PARAMS)]} {
  foreach parameter $::env(SYNTH_PARAMS) {
    lappend slang_args -G $parameter
  }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init

hierarchy -check -top ivh

# PORT RELEASE REGISTERS
# The 24 copies share their D, clock and clear, and the front end flattens their wrapper, so opt
# would merge them into one flop. A keep on each copy's flop cell stops that; a keep on the
# variable alone lands on the wire and does not.
setattr -set keep 1 w:u_fclk_reset.release_port*.u_register.released_n %ci1 c:* %i
# The copies' input is the second stage's own net: a keep on the stage's wire makes its name the
# one that the flop takes below.
setattr -set keep 1 w:u_fclk_reset.stage2_n

# GENERIC SYNTHESIS
# No adder map and no ABC inside synth: the kit's full adders are slow at the slow corner, and the
# one ABC run below maps for delay.
synth -top ivh -flatten -noabc
opt_clean -purge

# REGISTER NAMES
# Each flop takes the name of the bit it drives, so equivalence and the scan script can match them.
splitnets
yosys rename -wire {t:$_*DFF*}

# FLOPS
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt

# LOGIC
setundef -zero
set abc_libraries {}
foreach library $libraries {
  lappend abc_libraries -liberty $library
}
set constraints $reports/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc {*}$abc_libraries {*}$dont_use -constr $constraints -D $::env(SYNTH_PERIOD)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# CHECK AND WRITE
tee -o $reports/synth_check.txt check -mapped
set stat_libraries {}
foreach library [concat $libraries $macro_libraries] {
  lappend stat_libraries -liberty $library
}
tee -o $reports/synth_stat.txt stat {*}$stat_libraries
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $netlist
