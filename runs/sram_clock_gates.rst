SRAM clock gates at the clock tree
==================================

Full run 16 (commit f6551b5, a fresh clone at 8 threads) was the first run to
build the clock trees with the sixteen SRAM clock gates of release 1.4. This
record reads its database after the tree and its repair
(``4_3_repair.odb``), on the placement estimate, against full run 15's
database at the same stage. Full run 16 went on to routing and sign-off
(``full_run_16.rst``).

How the clock stage hung the gates
----------------------------------

The clock stage took the sixteen gates' clock pins off the root nets before
the tree and hung each one on the parent net of a leaf afterwards. Thirteen
took the leaf of their launch flops, and three the nearest leaf, because no
launch leaf's buffer was within 20 um of the pin::

   [INFO FLW-0020] 16 SRAM clock gates taken off the tree
   [INFO FLW-0022] g_replay\[0\].u_replay.u_sram.u_macro/wclk: g_replay\[0\].u_replay.u_sram.u_write_gate.u_icg on clknet_5_9_0_fclk_root_regs, beside the buffer of clknet_leaf_17_fclk_root_regs (nearest leaf, 16.0 um)
   [INFO FLW-0022] g_replay\[1\].u_replay.u_sram.u_macro/rclk: g_replay\[1\].u_replay.u_sram.u_read_gate.u_icg on clknet_5_9_0_fclk_root_regs, beside the buffer of clknet_leaf_16_fclk_root_regs (launch leaf, 7 input pins)
   [INFO FLW-0022] u_link.u_rx_op_ram.u_ram/wclk: u_link.u_rx_op_ram.u_write_gate.u_icg on clknet_2_2__leaf_lclk_root, beside the buffer of clknet_leaf_10_lclk_root (launch leaf, 5 input pins)
   [INFO FLW-0022] u_link.u_rx_rsp_ram.u_ram/rclk: u_link.u_rx_rsp_ram.u_read_gate.u_icg on clknet_5_22_0_fclk_root_regs, beside the buffer of clknet_leaf_155_fclk_root_regs (nearest leaf, 8.1 um)

The nearest-leaf cases are both ports of replay queue 0 (16.0 and 16.1 um) and
the read port of the inbound response FIFO (8.1 um).

SRAM clock pins
---------------

``make sram-clock-report`` on the repaired tree, one session a corner. The
offset is the pin's arrival less the latest arrival of its launch flops. At
SS:

::

   sram-clock: pin                                 clock  arrival flop min flop max    to max    to min    slew flops
   g_replay[0].u_replay.u_sram.u_macro/rclk        fclk    349.1    340.3    348.8      +0.3      +8.9    30.4    11
   g_replay[2].u_replay.u_sram.u_macro/wclk        fclk    347.2    339.7    353.4      -6.2      +7.5    30.5    67
   u_link.u_rx_op_ram.u_ram/wclk                   lclk    139.6    134.7    139.6      +0.1      +5.0    30.2    62
   u_link.u_tx_op_ram.u_ram/wclk                   fclk    347.4    312.2    355.8      -8.4     +35.2    31.9    61
   CHECK sram-clock-slew-ss 31.9 227 pass
   CHECK sram-clock-offset-ss 8.4 40 pass
   CHECK sram-clock-slew-tt 22.9 60 pass
   CHECK sram-clock-offset-ff 12.1 40 pass

Every pin arrives within 8.4 ps of its latest launch flop at SS and 12.1 ps at
FF, and the worst slew is 31.9 ps at SS and 22.9 ps at TT, below full run
15's 45.6 and 33.9 ps. We did not trace why full run 15's worst pin was
slower.

Skew, hold and the gates' enables
---------------------------------

The project's clock report counts the SRAM clock pins with the registers and
leaves the gates out. Hold and setup over the 632 SRAM input pins, and the
gates' clock-gating checks, were read by ``runs/sram_pins.tcl``:

::

   sram-pins: FF hold over 632 input pins: worst 5.0 ps at g_replay[1].u_replay.u_sram.u_macro/wdata_in[54], 0 missed
   sram-pins: SS setup over 632 input pins: worst 331.1 ps at u_link.u_rx_op_ram.u_ram/ren_in, 0 missed
   sram-gate: SS u_link.u_rx_op_ram.u_read_gate.u_icg                 setup   276.3 hold   322.8
   sram-gate: FF u_link.u_rx_rsp_ram.u_write_gate.u_icg               setup   815.7 hold    95.9

.. list-table::
   :header-rows: 1

   * - after the tree and its repair
     - full run 15
     - full run 16
   * - fclk skew / insertion (ps)
     - 74.0 / 305.2
     - 54.9 / 297.2
   * - lclk skew / insertion (ps)
     - 10.8 / 129.9
     - 7.8 / 127.3
   * - SRAM pin offset from the latest launch flop, SS / FF (ps)
     - 22.7 / 14.0
     - 8.4 / 12.1
   * - worst SRAM pin slew, SS / TT (ps)
     - 45.6 / 33.9
     - 31.9 / 22.9
   * - hold on the SRAM input pins at FF (ps)
     - +5.0
     - +5.0
   * - worst clock-gating check of an SRAM gate, setup at SS / hold at FF (ps)
     -
     - +276.3 / +95.9
   * - hold buffers inserted after the tree
     - 887
     - 849
   * - hold buffers inserted at global route
     - 534
     - 394

The SRAM inputs meet hold at FF exactly at the repair's 5 ps margin in both
runs. The enables have hundreds of picoseconds of slack both ways, because
each is a register output or a short function of registers and the gate is
clocked one leaf earlier than its launch flops. The fclk skew after the tree
fell from 74.0 to 54.9 ps. We did not trace which sinks moved, since the tree
builder no longer sees the SRAM pins and its balance changes with them.
Global route showed no overflow, and fclk setup at SS read -26.7 ps before
detailed routing against -48.8 ps in full run 15.
