// ==========================================================================
// we_slot_ram.v   One radial slot block, 2048 x 9
// ==========================================================================

`default_nettype none

module we_slot_ram (
    input  wire        clk,
    input  wire        we,
    input  wire [10:0] waddr,
    input  wire [8:0]  wdata,
    input  wire [10:0] raddr,
    output reg  [8:0]  rdata
);

    (* no_rw_check *)
    reg [8:0] mem [0:2047];
    reg [8:0] ram_q;

    always @(posedge clk)
        if (we)
            mem[waddr] <= wdata;

    always @(posedge clk)
        ram_q <= mem[raddr];

    // The block output has no register in the inferred mode, so it goes
    // straight into a fabric flip-flop with no logic in between.
    always @(posedge clk)
        rdata <= ram_q;

`ifndef SYNTHESIS
    // Read-during-write check. Every read is checked, used or not, because
    // the only write cycle of the schedule reads gate g-4 beside gate g. It
    // starts at the second clock edge, once the writer's reset, asserted
    // from configuration, has cleared the write enable.
    reg checks_on;
    initial checks_on = 1'b0;
    always @(posedge clk)
        checks_on <= 1'b1;

    always @(posedge clk)
        if (checks_on && we && raddr == waddr) begin
            $display("ERROR: %m: read and write of word %0d in one cycle", waddr);
            $fatal(1);
        end
`endif

endmodule
