// Glitch-free core clock mux of PLL A, PLL B and the scan clock.
module xc_clock_mux (
    input  logic clk_pll_a,
    input  logic clk_pll_b,
    input  logic clk_scan,
    input  logic rst_core_n,
    input  logic rst_ring_n,
    input  logic clk_sel,
    input  logic test_mode,
    output logic clk_core
);

    logic chip_reset_n;
    logic enable_a;
    logic enable_b;
    logic gated_a;
    logic gated_b;
    logic gated_scan;

    // Only a chip reset (both pins low) stops the core clock, so a reset of
    // one domain leaves the other domain's traffic running.
    assign chip_reset_n = rst_core_n | rst_ring_n;

    // PLL SIDES
    xc_clock_mux_side u_side_a (
        .clk          (clk_pll_a),
        .chip_reset_n (chip_reset_n),
        .select       (~clk_sel),
        .other_enable (enable_b),
        .test_mode    (test_mode),
        .enable       (enable_a),
        .gated_clk    (gated_a)
    );

    xc_clock_mux_side u_side_b (
        .clk          (clk_pll_b),
        .chip_reset_n (chip_reset_n),
        .select       (clk_sel),
        .other_enable (enable_a),
        .test_mode    (test_mode),
        .enable       (enable_b),
        .gated_clk    (gated_b)
    );

    // SCAN SIDE
    xc_clock_gate u_scan_gate (
        .clk         (clk_scan),
        .enable      (test_mode),
        .test_enable (1'b0),
        .gated_clk   (gated_scan)
    );

    // ROOT
    xc_clock_root u_root (
        .clk_a   (gated_a),
        .clk_b   (gated_b),
        .clk_c   (gated_scan),
        .clk_out (clk_core)
    );

endmodule
