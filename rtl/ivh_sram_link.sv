// Storage of one link FIFO, a 64x64 register file with separate write and read clocks.
module ivh_sram_link (
  input  logic        scan_en,
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clock,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  // PORT CLOCKS
  logic gated_write_clock;
  logic gated_read_clock;

  ivh_sram_clock_gate u_write_gate (
    .clk       (write_clock),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_write_clock)
  );

  ivh_sram_clock_gate u_read_gate (
    .clk       (read_clock),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_read_clock)
  );

  // MACRO
  // Only whole words are written. The mask is tied high, which also spares
  // hold repair on its 64 pins.
  fakeregfile_64x64 u_ram (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (gated_read_clock),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wclk      (gated_write_clock),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
