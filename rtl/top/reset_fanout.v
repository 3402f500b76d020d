// ==========================================================================
// reset_fanout.v   Per-unit copies of a domain reset
// ==========================================================================

`default_nettype none

module reset_fanout #(
    parameter COPIES = 4
) (
    input  wire              clk,
    input  wire              hard_async,
    input  wire              rst_in,
    output wire [COPIES-1:0] rst_out
);

    // One flop per unit, so each copy is placed next to its unit and no
    // reset net crosses the die. The keep attribute stops synthesis from
    // merging the identical flops. A copy is set from configuration and at
    // once by the hard source, and otherwise follows rst_in one cycle later.
    genvar i;
    generate
        for (i = 0; i < COPIES; i = i + 1) begin : copy
            reg rst_q;

            initial rst_q = 1'b1;

            (* keep *)
            always @(posedge clk or posedge hard_async)
                if (hard_async)
                    rst_q <= 1'b1;
                else
                    rst_q <= rst_in;

            assign rst_out[i] = rst_q;
        end
    endgenerate

endmodule

`default_nettype wire
