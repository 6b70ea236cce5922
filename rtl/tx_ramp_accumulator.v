// Ramp accumulator of one slot, A <= A + (select_up ? up_op : down_op) on one carry chain.
module tx_ramp_accumulator (
    input  wire        clk,
    input  wire        clear,           // synchronous, anchor or tx reset
    input  wire        add,
    input  wire        select_up,
    input  wire [21:0] up_op,
    input  wire [21:0] down_op,
    output reg  [21:0] accumulator
);

    wire [21:0] sum;

`ifdef SYNTHESIS
    // The LUT4 of each bit also selects the step, P = A ^ (B ? C : D) with
    // B the select, C the up step and D the down step, so the adder takes no
    // LUT of its own. The generate term INIT[3:0] is A, which equals the
    // step wherever P is zero.
    wire [11:0] carry;
    assign carry[0] = 1'b0;

    genvar g;
    generate
        for (g = 0; g < 11; g = g + 1) begin : chain
            CCU2C #(
                .INIT0     (16'h596A),
                .INIT1     (16'h596A),
                .INJECT1_0 ("NO"),
                .INJECT1_1 ("NO")
            ) adder (
                .CIN  (carry[g]),
                .A0   (accumulator[2*g]),
                .B0   (select_up),
                .C0   (up_op[2*g]),
                .D0   (down_op[2*g]),
                .A1   (accumulator[2*g+1]),
                .B1   (select_up),
                .C1   (up_op[2*g+1]),
                .D1   (down_op[2*g+1]),
                .S0   (sum[2*g]),
                .S1   (sum[2*g+1]),
                .COUT (carry[g+1])
            );
        end
    endgenerate

    /* verilator lint_off UNUSEDSIGNAL */
    wire carry_out = carry[11];
    /* verilator lint_on UNUSEDSIGNAL */
`else
    assign sum = accumulator + (select_up ? up_op : down_op);
`endif

    // The clear and the add map to the flip-flops' set/reset and enable
    always @(posedge clk)
        if (clear)
            accumulator <= 22'd0;
        else if (add)
            accumulator <= sum;

endmodule
