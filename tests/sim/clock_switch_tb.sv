// Core clock switches between PLL A and PLL B on a netlist, logged at the mux output.
`timescale 1ps/1fs
`include "clock_root.vh"

module clock_switch_tb;

  localparam real PERIOD_A = 888.889;
  localparam real PERIOD_B = 1600.0;
  localparam real PERIOD_RING = 4000.0;
  localparam int RESET_PS = 20000;
  localparam int SETTLE_PS = 40000;
  localparam int SWITCHES = 3;

  logic  clk_pll_a = 1'b0;
  logic  clk_pll_b = 1'b0;
  logic  clk_ring = 1'b0;
  logic  rst_core_n = 1'b0;
  logic  rst_ring_n = 1'b0;
  logic  clk_sel = 1'b0;
  bit    pll_a_on = 1'b1;
  real   offset_ps;
  real   stop_ps;

  nilgiri_xc dut (
    .clk_pll_a      (clk_pll_a),
    .clk_pll_b      (clk_pll_b),
    .clk_ring       (clk_ring),
    .clk_scan       (1'b0),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .clk_sel        (clk_sel),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (),
    .rx_valid       (8'h00),
    .rx_data        ('0),
    .tx_pull        (8'h00),
    .tx_valid       (),
    .tx_data        (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (64'h0),
    .ring_out_valid (),
    .ring_out_data  (),
    .ring_node_id   (6'h00)
  );

`ifdef SDF_FILE
  initial $sdf_annotate(`SDF_FILE, dut);
`endif

  // CLOCKS
  // PLL B starts offset_ps after PLL A. PLL A is stopped low while the core
  // runs from PLL B and restarts before each switch back.
  initial begin
    if (!$value$plusargs("offset_ps=%f", offset_ps))
      offset_ps = 0.0;
    #(offset_ps + PERIOD_B / 2);
    forever #(PERIOD_B / 2) clk_pll_b = ~clk_pll_b;
  end

  initial begin
    #(PERIOD_A / 2);
    forever begin
      clk_pll_a = pll_a_on ? ~clk_pll_a : 1'b0;
      #(PERIOD_A / 2);
    end
  end

  initial forever #(PERIOD_RING / 2) clk_ring = ~clk_ring;

  // LOG
  // Every change at the mux output is logged with the three gated clocks that
  // feed it, so the source of each phase can be told afterwards.
  always @(`ROOT_OUT)
    $display("EDGE %0.3f %b %b %b %b", $realtime, `ROOT_OUT, `ROOT_A, `ROOT_B, `ROOT_C);

  always @(clk_sel)
    $display("SELECT %0.3f %b", $realtime, clk_sel);

  always @(pll_a_on)
    $display("PLL_A %0.3f %b", $realtime, pll_a_on);

  // SEQUENCE
  // A chip reset starts the core clock from PLL A. Each round trip goes to
  // PLL B, stops and restarts PLL A, and comes back. The switch times step
  // by amounts unrelated to either period, so the select meets each PLL at
  // a new phase.
  initial begin
    #(RESET_PS);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    $display("RESET %0.3f released", $realtime);
    #(SETTLE_PS);
    for (int trip = 0; trip < SWITCHES; trip++) begin
      #(137.0 * trip);
      clk_sel = 1'b1;
      #(SETTLE_PS);
      pll_a_on = 1'b0;
      stop_ps = 5000.0 + 211.0 * trip;
      #(stop_ps);
      pll_a_on = 1'b1;
      #(SETTLE_PS / 2 + 53.0 * trip);
      clk_sel = 1'b0;
      #(SETTLE_PS);
    end
    $display("DONE %0.3f", $realtime);
    $finish;
  end

endmodule
