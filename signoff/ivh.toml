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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["lnk_rx_op_data[53]", "lnk_rx_op_data[54]", "lnk_rx_op_data[55]", "lnk_rx_op_data[56]", "lnk_rx_op_data[57]", "lnk_rx_op_data[58]", "lnk_rx_op_data[59]", "lnk_rx_op_data[60]", "lnk_rx_op_data[61]", "lnk_rx_op_data[62]", "lnk_rx_op_data[63]", "lnk_rx_rsp_data[13]", "lnk_rx_rsp_data[14]", "lnk_rx_rsp_data[15]", "lnk_rx_rsp_data[16]", "lnk_rx_rsp_data[17]", "lnk_rx_rsp_data[18]", "lnk_rx_rsp_data[19]", "lnk_rx_rsp_data[20]", "lnk_rx_rsp_data[21]", "lnk_rx_rsp_data[22]", "lnk_rx_rsp_data[23]", "lnk_rx_rsp_data[24]", "lnk_rx_rsp_data[25]", "lnk_rx_rsp_data[26]", "lnk_rx_rsp_data[27]", "lnk_rx_rsp_data[28]", "lnk_rx_rsp_data[29]", "lnk_rx_rsp_data[30]", "lnk_rx_rsp_data[31]", "lnk_rx_rsp_data[32]", "lnk_rx_rsp_data[33]", "lnk_rx_rsp_data[34]", "lnk_rx_rsp_data[35]", "lnk_rx_rsp_data[36]", "lnk_rx_rsp_data[37]", "lnk_rx_rsp_data[38]", "lnk_rx_rsp_data[39]", "lnk_rx_rsp_data[40]", "lnk_rx_rsp_data[41]", "lnk_rx_rsp_data[42]", "lnk_rx_rsp_data[43]", "lnk_rx_rsp_data[44]", "lnk_rx_rsp_data[45]", "lnk_rx_rsp_data[46]", "lnk_rx_rsp_data[47]", "lnk_rx_rsp_data[48]", "lnk_rx_rsp_data[49]", "lnk_rx_rsp_data[50]", "lnk_rx_rsp_data[51]", "lnk_rx_rsp_data[52]", "lnk_rx_rsp_data[53]", "lnk_rx_rsp_data[54]", "lnk_rx_rsp_data[55]", "lnk_rx_rsp_data[56]", "lnk_rx_rsp_data[57]", "lnk_rx_rsp_data[58]", "lnk_rx_rsp_data[59]", "lnk_rx_rsp_data[60]", "lnk_rx_rsp_data[61]", "lnk_rx_rsp_data[62]", "lnk_rx_rsp_data[63]"]
reason = "reserved bits of the link words, and received tag bits 9:8, which the hub replaces by its own link generation"

[[allow]]
what = "constant_output"
names = ["lnk_tx_op_data[55]", "lnk_tx_op_data[56]", "lnk_tx_op_data[57]", "lnk_tx_op_data[58]", "lnk_tx_op_data[59]", "lnk_tx_op_data[60]", "lnk_tx_op_data[61]", "lnk_tx_op_data[62]", "lnk_tx_op_data[63]", "lnk_tx_rsp_data[13]", "lnk_tx_rsp_data[14]", "lnk_tx_rsp_data[15]", "lnk_tx_rsp_data[16]", "lnk_tx_rsp_data[17]", "lnk_tx_rsp_data[18]", "lnk_tx_rsp_data[19]", "lnk_tx_rsp_data[20]", "lnk_tx_rsp_data[21]", "lnk_tx_rsp_data[22]", "lnk_tx_rsp_data[23]", "lnk_tx_rsp_data[24]", "lnk_tx_rsp_data[25]", "lnk_tx_rsp_data[26]", "lnk_tx_rsp_data[27]", "lnk_tx_rsp_data[28]", "lnk_tx_rsp_data[29]", "lnk_tx_rsp_data[30]", "lnk_tx_rsp_data[31]", "lnk_tx_rsp_data[32]", "lnk_tx_rsp_data[33]", "lnk_tx_rsp_data[34]", "lnk_tx_rsp_data[35]", "lnk_tx_rsp_data[36]", "lnk_tx_rsp_data[37]", "lnk_tx_rsp_data[38]", "lnk_tx_rsp_data[39]", "lnk_tx_rsp_data[40]", "lnk_tx_rsp_data[41]", "lnk_tx_rsp_data[42]", "lnk_tx_rsp_data[43]", "lnk_tx_rsp_data[44]", "lnk_tx_rsp_data[45]", "lnk_tx_rsp_data[46]", "lnk_tx_rsp_data[47]", "lnk_tx_rsp_data[48]", "lnk_tx_rsp_data[49]", "lnk_tx_rsp_data[50]", "lnk_tx_rsp_data[51]", "lnk_tx_rsp_data[52]", "lnk_tx_rsp_data[53]", "lnk_tx_rsp_data[54]", "lnk_tx_rsp_data[55]", "lnk_tx_rsp_data[56]", "lnk_tx_rsp_data[57]", "lnk_tx_rsp_data[58]", "lnk_tx_rsp_data[59]", "lnk_tx_rsp_data[60]", "lnk_tx_rsp_data[61]", "lnk_tx_rsp_data[62]", "lnk_tx_rsp_data[63]"]
reason = "reserved bits of the link words are sent as zero"
