// ==========================================================================
// mc_rc_table.v   Range correction table, 1024 x 16
// ==========================================================================

`default_nettype none

module mc_rc_table (
    input  wire        clk,
    input  wire [9:0]  read_gate,
    output reg  [15:0] read_data,
    input  wire        cfg_write,
    input  wire [9:0]  cfg_gate,
    input  wire [15:0] cfg_wdata,
    output reg  [15:0] cfg_rdata
);

    // A read and a write of the same gate in one cycle give an undefined
    // value, which lets both ports share one block RAM without a bypass
    (* no_rw_check *)
    reg [15:0] table_ram [0:1023];

    // Cleared by configuration, never by a reset
    integer i;
    initial
        for (i = 0; i < 1024; i = i + 1)
            table_ram[i] = 16'd0;

    always @(posedge clk)
        read_data <= table_ram[read_gate];

    always @(posedge clk) begin
        cfg_rdata <= table_ram[cfg_gate];
        if (cfg_write)
            table_ram[cfg_gate] <= cfg_wdata;
    end

endmodule

`default_nettype wire
