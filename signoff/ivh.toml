include = "signoff/ivh.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ivh/1_synth.v"
odb = "build/ivh/6_final.odb"
gds = "build/ivh/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ivh_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ivh_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sram/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched by the flow after the clock tree; the RTL ties scan_out low and leaves scan_in unread"
