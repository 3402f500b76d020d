// ==========================================================================
// eth_event_count.v   Event counter read in another clock domain
// ==========================================================================

`default_nettype none

module eth_event_count #(
    parameter WIDTH = 32
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire             event_pulse,
    output wire [WIDTH-1:0] src_count,

    input  wire             dst_clk,
    input  wire             dst_rst,
    output wire [WIDTH-1:0] count
);

    reg [WIDTH-1:0] binary;

    always @(posedge src_clk or posedge src_rst)
        if (src_rst)
            binary <= {WIDTH{1'b0}};
        else if (event_pulse)
            binary <= binary + 1'b1;

    assign src_count = binary;

    // Snapshots cross continuously, a few cycles of each clock apart
    /* verilator lint_off PINCONNECTEMPTY */
    eth_bundle_sync #(.WIDTH(WIDTH)) u_snapshot (
        .src_clk   (src_clk),
        .src_rst   (src_rst),
        .src_load  (1'b1),
        .src_data  (binary),
        .dst_clk   (dst_clk),
        .dst_rst   (dst_rst),
        .dst_ready (1'b1),
        .dst_data  (count),
        .dst_valid ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule

`default_nettype wire
