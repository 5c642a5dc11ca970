`timescale 1ns/1ps

module ivh_fourstate_tb;

  // CLOCKS, RESETS AND TEST PINS
  logic        fclk = 1'b0;
  logic        lclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        frst_n = 1'b1;
  logic        lrst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  // AGENT PORTS
  logic req00_valid = 0, req01_valid = 0, req02_valid = 0, req03_valid = 0;
  logic req04_valid = 0, req05_valid = 0, req06_valid = 0, req07_valid = 0;
  logic req08_valid = 0, req09_valid = 0, req10_valid = 0, req11_valid = 0;
  logic req12_valid = 0, req13_valid = 0, req14_valid = 0, req15_valid = 0;
  logic [79:0] req00_data = 0, req01_data = 0, req02_data = 0, req03_data = 0;
  logic [79:0] req04_data = 0, req05_data = 0, req06_data = 0, req07_data = 0;
  logic [79:0] req08_data = 0, req09_data = 0, req10_data = 0, req11_data = 0;
  logic [79:0] req12_data = 0, req13_data = 0, req14_data = 0, req15_data = 0;
  logic req00_ready, req01_ready, req02_ready, req03_ready;
  logic req04_ready, req05_ready, req06_ready, req07_ready;
  logic req08_ready, req09_ready, req10_ready, req11_ready;
  logic req12_ready, req13_ready, req14_ready, req15_ready;
  logic prsp00_valid = 0, prsp01_valid = 0, prsp02_valid = 0, prsp03_valid = 0;
  logic prsp04_valid = 0, prsp05_valid = 0, prsp06_valid = 0, prsp07_valid = 0;
  logic prsp08_valid = 0, prsp09_valid = 0, prsp10_valid = 0, prsp11_valid = 0;
  logic prsp12_valid = 0, prsp13_valid = 0, prsp14_valid = 0, prsp15_valid = 0;
  logic prsp00_retry = 0, prsp01_retry = 0, prsp02_retry = 0, prsp03_retry = 0;
  logic prsp04_retry = 0, prsp05_retry = 0, prsp06_retry = 0, prsp07_retry = 0;
  logic prsp08_retry = 0, prsp09_retry = 0, prsp10_retry = 0, prsp11_retry = 0;
  logic prsp12_retry = 0, prsp13_retry = 0, prsp14_retry = 0, prsp15_retry = 0;

  // BUS AND RESPONSE COPIES
  logic        snp_nw_valid, snp_sw_valid, snp_ne_valid, snp_se_valid;
  logic [65:0] snp_nw_data, snp_sw_data, snp_ne_data, snp_se_data;
  logic        crsp_nw_valid, crsp_sw_valid, crsp_ne_valid, crsp_se_valid;
  logic [15:0] crsp_nw_data, crsp_sw_data, crsp_ne_data, crsp_se_data;

  // LINK PORT
  logic        lnk_rx_op_valid = 1'b0;
  logic        lnk_rx_op_ready;
  logic [63:0] lnk_rx_op_data = 64'd0;
  logic        lnk_rx_rsp_valid = 1'b0;
  logic        lnk_rx_rsp_ready;
  logic [63:0] lnk_rx_rsp_data = 64'd0;
  logic        lnk_tx_op_valid;
  logic        lnk_tx_op_ready = 1'b1;
  logic [63:0] lnk_tx_op_data;
  logic        lnk_tx_rsp_valid;
  logic        lnk_tx_rsp_ready = 1'b1;
  logic [63:0] lnk_tx_rsp_data;

  ivh dut (.*);

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 44;

  logic [OUTPUTS-1:0] control;
  string              control_name [OUTPUTS];
  logic [OUTPUTS-1:0] fclk_ready;      // 0 while frst_n is asserted
  logic [OUTPUTS-1:0] lclk_ready;      // 0 while lrst_n is asserted
  logic [OUTPUTS-1:0] fclk_valid;
  logic [OUTPUTS-1:0] lclk_valid;

  assign control = {scan_out, lnk_tx_rsp_valid, lnk_tx_op_valid, lnk_rx_rsp_ready, lnk_rx_op_ready,
                    crsp_se_valid, crsp_ne_valid, crsp_sw_valid, crsp_nw_valid,
                    snp_se_valid, snp_ne_valid, snp_sw_valid, snp_nw_valid,
                    req15_ready, req14_ready, req13_ready, req12_ready, req11_ready, req10_ready,
                    req09_ready, req08_ready, req07_ready, req06_ready, req05_ready, req04_ready,
                    req03_ready, req02_ready, req01_ready, req00_ready};

  initial begin
    for (int a = 0; a < 16; a++) begin
      control_name[a] = $sformatf("req%02d_ready", a);
      control_name[28 + a] = $sformatf("scan_out[%0d]", a);
    end
    control_name[16] = "snp_nw_valid";
    control_name[17] = "snp_sw_valid";
    control_name[18] = "snp_ne_valid";
    control_name[19] = "snp_se_valid";
    control_name[20] = "crsp_nw_valid";
    control_name[21] = "crsp_sw_valid";
    control_name[22] = "crsp_ne_valid";
    control_name[23] = "crsp_se_valid";
    control_name[24] = "lnk_rx_op_ready";
    control_name[25] = "lnk_rx_rsp_ready";
    control_name[26] = "lnk_tx_op_valid";
    control_name[27] = "lnk_tx_rsp_valid";
    fclk_ready = {16'd0, 4'b0011, 8'd0, 16'hFFFF};
    lclk_ready = {16'd0, 4'b0011, 8'd0, 16'h0000};
    fclk_valid = {16'd0, 4'b0000, 8'hFF, 16'h0000};
    lclk_valid = {16'd0, 4'b1100, 8'h00, 16'h0000};
  end

  // CLOCKS
  // fclk alternates 555 and 556 ps to keep its 1111 ps period exactly.
  initial forever begin
    #0.555 fclk = 1'b1;
    #0.556 fclk = 1'b0;
  end

  initial begin
    #0.137;
    forever #0.5 lclk = ~lclk;
  end

  // CHECKS
  // Each output is reported once per phase, at its first failing sample.
  int                 failures = 0;
  string              phase = "start";
  logic [OUTPUTS-1:0] must_be_zero = '0;
  logic               must_be_known = 1'b0;
  logic [OUTPUTS-1:0] reported = '0;

  task automatic begin_phase(input string name, input logic [OUTPUTS-1:0] zero, input logic known);
    phase = name;
    must_be_zero = zero;
    must_be_known = known;
    reported = '0;
    $display("FOURSTATE PHASE %s at %0.3f ns", name, $realtime);
  endtask

  task automatic sample(input string clock_name);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (reported[i]) continue;
      if (must_be_zero[i] && control[i] !== 1'b0) begin
        $display("FOURSTATE FAIL %s %s is %b, not 0, at %0.3f ns (%s)", phase, control_name[i], control[i],
                 $realtime, clock_name);
        reported[i] = 1'b1;
        failures++;
      end else if (must_be_known && $isunknown(control[i])) begin
        $display("FOURSTATE FAIL %s %s is %b at %0.3f ns (%s)", phase, control_name[i], control[i], $realtime,
                 clock_name);
        reported[i] = 1'b1;
        failures++;
      end
    end
  endtask

  // Outputs are sampled just before each rising edge of either clock.
  always @(negedge fclk) begin
    #0.5 sample("fclk");
  end

  always @(negedge lclk) begin
    #0.45 sample("lclk");
  end

  // SEQUENCES
  localparam int RESET_CYCLES = 40;
  localparam int SETTLE_CYCLES = 40;
  localparam int KNOWN_CYCLES = 200;

  task automatic fclk_cycles(input int count);
    repeat (count) @(posedge fclk);
  endtask

  // Readies and the fclk valids fall with the asynchronous reset at once. The lclk side
  // learns of an fclk reset through a synchronizer, so its valids are judged from the
  // eighth cycle on.
  task automatic reset_fclk_alone(input string name);
    #0.2 frst_n = 1'b0;
    #0.1 begin_phase({name, ": in fclk reset"}, fclk_ready | fclk_valid, 1'b0);
    fclk_cycles(8);
    begin_phase({name, ": in fclk reset"}, fclk_ready | fclk_valid | lclk_valid, 1'b0);
    fclk_cycles(RESET_CYCLES);
    #0.2 frst_n = 1'b1;
  endtask

  task automatic reset_lclk_alone(input string name);
    #0.2 lrst_n = 1'b0;
    #0.1 begin_phase({name, ": in lclk reset"}, lclk_ready | lclk_valid, 1'b0);
    fclk_cycles(RESET_CYCLES);
    #0.2 lrst_n = 1'b1;
  endtask

  task automatic expect_known(input string name);
    begin_phase({name, ": after release"}, '0, 1'b1);
    fclk_cycles(KNOWN_CYCLES);
  endtask

  string run_name;

  initial begin
    if (!$value$plusargs("run=%s", run_name)) run_name = "both";
    fclk_cycles(4);

    // The run means something only if the flops start unknown.
    if (!$isunknown(control)) begin
      $display("FOURSTATE FAIL start: every control output is known before any reset");
      failures++;
    end

    if (run_name == "both") begin
      #0.2;
      frst_n = 1'b0;
      lrst_n = 1'b0;
      #0.1 begin_phase("both: in reset", fclk_ready | lclk_ready | fclk_valid | lclk_valid, 1'b0);
      fclk_cycles(RESET_CYCLES);
      #0.2;
      frst_n = 1'b1;
      lrst_n = 1'b1;
      expect_known("both");

    // The other domain leaves its own reset first, while this one is still unknown.
    end else if (run_name == "fclk") begin
      reset_lclk_alone("fclk (lclk first)");
      begin_phase("fclk (lclk first)", '0, 1'b0);
      fclk_cycles(SETTLE_CYCLES);
      reset_fclk_alone("fclk");
      expect_known("fclk");

    end else if (run_name == "lclk") begin
      reset_fclk_alone("lclk (fclk first)");
      begin_phase("lclk (fclk first)", '0, 1'b0);
      fclk_cycles(SETTLE_CYCLES);
      reset_lclk_alone("lclk");
      expect_known("lclk");

    end else begin
      $display("FOURSTATE FAIL unknown run %s", run_name);
      failures++;
    end

    $display("FOURSTATE DONE run=%s failures=%0d", run_name, failures);
    $finish;
  end

endmodule
