// Reset synchronizer, asynchronous assertion and synchronous release.
module reset_sync #(
    parameter STAGES    = 3,
    parameter START_SET = 0     // 1 for a chain on the board reset pin
) (
    input  wire clk,
    input  wire reset_in,   // active high, asynchronous
    output wire reset_out
);

    // A chain on the board reset pin starts at its value after configuration,
    // set, because the pin gives a four-state simulation no edge at time zero
    // and the chain's clock may first run long after the pin is released. A
    // chain on a sequencer request starts unknown, so that the first request
    // reaches every user of the domain as an edge.
    generate
        if (START_SET) begin : configured
            /* verilator lint_off PROCASSINIT */
            (* async_reg = "true" *) reg [STAGES-1:0] chain = {STAGES{1'b1}};
            /* verilator lint_on PROCASSINIT */

            always @(posedge clk or posedge reset_in)
                if (reset_in)
                    chain <= {STAGES{1'b1}};
                else
                    chain <= {chain[STAGES-2:0], 1'b0};

            assign reset_out = chain[STAGES-1];
        end else begin : plain
            (* async_reg = "true" *) reg [STAGES-1:0] chain;

            always @(posedge clk or posedge reset_in)
                if (reset_in)
                    chain <= {STAGES{1'b1}};
                else
                    chain <= {chain[STAGES-2:0], 1'b0};

            assign reset_out = chain[STAGES-1];
        end
    endgenerate

endmodule
