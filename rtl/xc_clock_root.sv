// Root of the core clock mux, joining the three gated clocks.
module xc_clock_root (
    input  logic clk_a,
    input  logic clk_b,
    input  logic clk_c,
    output logic clk_out
);

    logic joined_n;

    // A NOR3 and a NOR2 wired as an inverter replace an OR3, so that each
    // output edge passes exactly one series PMOS pull-up and the rise and
    // fall delays of PLL A cancel at every corner. The flow must neither
    // resize nor buffer these cells.
    // PLL A enters the NOR3 on pin C and leaves the NOR2 from pin A, the
    // pins that the balance was timed on.
    NOR3x1_ASAP7_75t_SL u_join (
        .Y (joined_n),
        .A (clk_b),
        .B (clk_c),
        .C (clk_a)
    );

    NOR2x2_ASAP7_75t_SL u_drive (
        .Y (clk_out),
        .A (joined_n),
        .B (1'b0)
    );

endmodule
