// ==========================================================================
// cfg_stage.v   Registered copy of the configuration bus per unit
// ==========================================================================

`default_nettype none

module cfg_stage (
    input  wire        clk,
    input  wire        rst,

    input  wire        bus_we,
    input  wire        bus_re,
    input  wire [15:0] bus_addr,
    input  wire [31:0] bus_wdata,
    output reg  [31:0] bus_rdata,

    output reg         unit_we,
    output reg         unit_re,
    output reg  [15:0] unit_addr,
    output reg  [31:0] unit_wdata,
    input  wire [31:0] unit_rdata
);

    // One register each way beside the unit, so neither the address nor the
    // read data cross the die in one cycle. The bridge waits for both.
    always @(posedge clk or posedge rst)
        if (rst) begin
            unit_we   <= 1'b0;
            unit_re   <= 1'b0;
            bus_rdata <= 32'd0;
        end else begin
            unit_we   <= bus_we;
            unit_re   <= bus_re;
            bus_rdata <= unit_rdata;
        end

    // Every stage keeps its own address and data flops. Without keep,
    // synthesis merges the identical copies into one, whose address decode
    // then spans several units across the die.
    (* keep *)
    always @(posedge clk) begin
        unit_addr  <= bus_addr;
        unit_wdata <= bus_wdata;
    end

endmodule

`default_nettype wire
