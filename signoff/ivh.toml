include = "signoff/ivh.limits.toml"
design = "design.json"
patience = 4

# The flow's build folder; -D build=... judges another run.
[vars]
build = "build/ivh"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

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
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where scan chain 15 passes from fclk flops to lclk flops, open while the launching clock is low"

[[allow]]
what = "unread_input"
names = ["lnk_rx_op_data[53]", "lnk_rx_op_data[54]", "lnk_rx_op_data[55]", "lnk_rx_op_data[56]", "lnk_rx_op_data[57]", "lnk_rx_op_data[58]", "lnk_rx_op_data[59]", "lnk_rx_op_data[60]", "lnk_rx_op_data[61]", "lnk_rx_op_data[62]", "lnk_rx_op_data[63]", "lnk_rx_rsp_data[13]", "lnk_rx_rsp_data[14]", "lnk_rx_rsp_data[15]", "lnk_rx_rsp_data[16]", "lnk_rx_rsp_data[17]", "lnk_rx_rsp_data[18]", "lnk_rx_rsp_data[19]", "lnk_rx_rsp_data[20]", "lnk_rx_rsp_data[21]", "lnk_rx_rsp_data[22]", "lnk_rx_rsp_data[23]", "lnk_rx_rsp_data[24]", "lnk_rx_rsp_data[25]", "lnk_rx_rsp_data[26]", "lnk_rx_rsp_data[27]", "lnk_rx_rsp_data[28]", "lnk_rx_rsp_data[29]", "lnk_rx_rsp_data[30]", "lnk_rx_rsp_data[31]", "lnk_rx_rsp_data[32]", "lnk_rx_rsp_data[33]", "lnk_rx_rsp_data[34]", "lnk_rx_rsp_data[35]", "lnk_rx_rsp_data[36]", "lnk_rx_rsp_data[37]", "lnk_rx_rsp_data[38]", "lnk_rx_rsp_data[39]", "lnk_rx_rsp_data[40]", "lnk_rx_rsp_data[41]", "lnk_rx_rsp_data[42]", "lnk_rx_rsp_data[43]", "lnk_rx_rsp_data[44]", "lnk_rx_rsp_data[45]", "lnk_rx_rsp_data[46]", "lnk_rx_rsp_data[47]", "lnk_rx_rsp_data[48]", "lnk_rx_rsp_data[49]", "lnk_rx_rsp_data[50]", "lnk_rx_rsp_data[51]", "lnk_rx_rsp_data[52]", "lnk_rx_rsp_data[53]", "lnk_rx_rsp_data[54]", "lnk_rx_rsp_data[55]", "lnk_rx_rsp_data[56]", "lnk_rx_rsp_data[57]", "lnk_rx_rsp_data[58]", "lnk_rx_rsp_data[59]", "lnk_rx_rsp_data[60]", "lnk_rx_rsp_data[61]", "lnk_rx_rsp_data[62]", "lnk_rx_rsp_data[63]"]
reason = "reserved bits of the link words, and received tag bits 9:8, which the hub replaces by its own link generation"

[[allow]]
what = "constant_output"
names = ["lnk_tx_op_data[55]", "lnk_tx_op_data[56]", "lnk_tx_op_data[57]", "lnk_tx_op_data[58]", "lnk_tx_op_data[59]", "lnk_tx_op_data[60]", "lnk_tx_op_data[61]", "lnk_tx_op_data[62]", "lnk_tx_op_data[63]", "lnk_tx_rsp_data[13]", "lnk_tx_rsp_data[14]", "lnk_tx_rsp_data[15]", "lnk_tx_rsp_data[16]", "lnk_tx_rsp_data[17]", "lnk_tx_rsp_data[18]", "lnk_tx_rsp_data[19]", "lnk_tx_rsp_data[20]", "lnk_tx_rsp_data[21]", "lnk_tx_rsp_data[22]", "lnk_tx_rsp_data[23]", "lnk_tx_rsp_data[24]", "lnk_tx_rsp_data[25]", "lnk_tx_rsp_data[26]", "lnk_tx_rsp_data[27]", "lnk_tx_rsp_data[28]", "lnk_tx_rsp_data[29]", "lnk_tx_rsp_data[30]", "lnk_tx_rsp_data[31]", "lnk_tx_rsp_data[32]", "lnk_tx_rsp_data[33]", "lnk_tx_rsp_data[34]", "lnk_tx_rsp_data[35]", "lnk_tx_rsp_data[36]", "lnk_tx_rsp_data[37]", "lnk_tx_rsp_data[38]", "lnk_tx_rsp_data[39]", "lnk_tx_rsp_data[40]", "lnk_tx_rsp_data[41]", "lnk_tx_rsp_data[42]", "lnk_tx_rsp_data[43]", "lnk_tx_rsp_data[44]", "lnk_tx_rsp_data[45]", "lnk_tx_rsp_data[46]", "lnk_tx_rsp_data[47]", "lnk_tx_rsp_data[48]", "lnk_tx_rsp_data[49]", "lnk_tx_rsp_data[50]", "lnk_tx_rsp_data[51]", "lnk_tx_rsp_data[52]", "lnk_tx_rsp_data[53]", "lnk_tx_rsp_data[54]", "lnk_tx_rsp_data[55]", "lnk_tx_rsp_data[56]", "lnk_tx_rsp_data[57]", "lnk_tx_rsp_data[58]", "lnk_tx_rsp_data[59]", "lnk_tx_rsp_data[60]", "lnk_tx_rsp_data[61]", "lnk_tx_rsp_data[62]", "lnk_tx_rsp_data[63]"]
reason = "reserved bits of the link words are sent as zero"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_link.rx_op_rptr_gray", "u_link.rx_op_rptr[6]", "u_link.rx_rsp_rptr_gray", "u_link.rx_rsp_rptr[6]", "u_link.tx_op_wptr_gray", "u_link.tx_op_published[6]", "u_link.tx_rsp_wptr_gray", "u_link.tx_rsp_published[6]", "u_link.channel_toggle_q"]
reason = "Gray-coded FIFO pointers into lclk (synthesis shares each top bit with the binary pointer) and the flush handshake toggle, each through a two-flop ivh_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.rx_op_wptr_gray", "u_link.rx_op_wptr[6]", "u_link.rx_rsp_wptr_gray", "u_link.rx_rsp_wptr[6]", "u_link.tx_op_freed_gray", "u_link.tx_op_freed[6]", "u_link.tx_rsp_freed_gray", "u_link.tx_rsp_freed[6]", "u_link.channel_seen"]
stages = 3
reason = "Gray-coded FIFO pointers into fclk and the handshake toggle's return, each through a three-flop ivh_sync, one stage more than the lclk side's reset takes to reach running fclk registers, so that no change made by that reset reaches fclk logic before the reset does"

[[crossing]]
scheme = "qualified"
from = ["u_link.channel_ack_q", "u_link.channel_ack_number_q", "u_link.channel_rsp_purge_q", "u_link.channel_op_purge_q", "u_link.channel_request_q", "u_link.channel_request_number_q", "u_link.channel_restart_q"]
reason = "flush handshake words, held in fclk registers from the toggle until its return is seen; lclk takes them only when the synchronized toggle differs from the last one taken"

[[crossing]]
scheme = "reset"
from = ["frst_n", "lrst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through an ivh_reset_sync in every domain that it clears"

[[crossing]]
scheme = "reset"
from = ["u_link.u_lclk_reset.stage2_n", "u_link.u_lclk_fclk_reset.stage2_n"]
to = ["u_link.u_fclk_lclk_reset.stage1_n", "u_link.u_fclk_lclk_reset.stage2_n"]
modes = ["func"]
reason = "the lclk side's reset (the AND of the two lclk synchronizers' outputs) clears the fclk synchronizer of the link reset asynchronously, and its two stages release it on an fclk edge, so that the fclk side leaves reset only after the lclk side; the asynchronous fall reaches no running fclk register, because two more fclk flops (u_link.u_fclk_lrst_sync) take both edges before in_reset and the fclk side's FIFO reset, which the project's reset crossing check confirms on the synthesized netlist"

# POWER
# The workload's power at TT in func with every SRAM clock pin behind its access gate. An estimate,
# because the SRAMs have typical views only.
[[goal]]
figure = "power_mw"
max = 35
