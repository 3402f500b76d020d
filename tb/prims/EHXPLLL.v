// ==========================================================================
// EHXPLLL.v   Behavioural model of the ECP5 PLL
// ==========================================================================

// With PLL_HOOKS defined the outputs come from a simulation harness
// instead of the delay-based model, so Verilator needs no --timing. The
// harness reads hook_settings, derives every output from its own reference
// edges and writes hook_clocks and hook_lock.

`timescale 1ps / 1ps
`default_nettype none

module EHXPLLL #(
    parameter CLKI_DIV         = 1,
    parameter CLKFB_DIV        = 1,
    parameter CLKOP_DIV        = 8,
    parameter CLKOS_DIV        = 8,
    parameter CLKOS2_DIV       = 8,
    parameter CLKOS3_DIV       = 8,
    parameter CLKOP_ENABLE     = "ENABLED",
    parameter CLKOS_ENABLE     = "DISABLED",
    parameter CLKOS2_ENABLE    = "DISABLED",
    parameter CLKOS3_ENABLE    = "DISABLED",
    parameter CLKOP_CPHASE     = 0,
    parameter CLKOS_CPHASE     = 0,
    parameter CLKOS2_CPHASE    = 0,
    parameter CLKOS3_CPHASE    = 0,
    parameter CLKOP_FPHASE     = 0,
    parameter CLKOS_FPHASE     = 0,
    parameter CLKOS2_FPHASE    = 0,
    parameter CLKOS3_FPHASE    = 0,
    parameter FEEDBK_PATH      = "CLKOP",
    parameter CLKOP_TRIM_POL   = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL   = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA  = "DIVA",
    parameter OUTDIVIDER_MUXB  = "DIVB",
    parameter OUTDIVIDER_MUXC  = "DIVC",
    parameter OUTDIVIDER_MUXD  = "DIVD",
    parameter PLL_LOCK_MODE    = 0,
    parameter PLL_LOCK_DELAY   = 200,
    parameter STDBY_ENABLE     = "DISABLED",
    parameter REFIN_RESET      = "DISABLED",
    parameter SYNC_ENABLE      = "DISABLED",
    parameter INT_LOCK_STICKY  = "ENABLED",
    parameter DPHASE_SOURCE    = "DISABLED",
    parameter PLLRST_ENA       = "DISABLED",
    parameter INTFB_WAKE       = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output wire LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // The output in the feedback path runs at CLKI * CLKFB_DIV / CLKI_DIV,
    // and the VCO at that frequency times its divider. Each output divides
    // the VCO by its own divider and is delayed by
    // (CPHASE - DIV + 1) + FPHASE / 8 VCO periods. Dynamic phase steps and
    // standby are not modelled.
    localparam FB_DIV = (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
                        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
                        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV :
                                                                                CLKOP_DIV;

    assign REFCLK   = CLKI;
    assign CLKINTFB = (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS  :
                      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2 :
                      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3 :
                                                                              CLKOP;

`ifdef PLL_HOOKS

    // ======================================================================
    // Harness-driven outputs
    // ======================================================================

    // Settings read by the harness: VCO multiplier and divider, then per
    // output its enable, divider and delay in eighths of a VCO period
    reg [31:0] hook_settings [0:13];
    reg [3:0]  hook_clocks;
    reg        hook_lock;

    initial begin
        hook_settings[0]  = CLKFB_DIV * FB_DIV;
        hook_settings[1]  = CLKI_DIV;
        hook_settings[2]  = CLKOP_ENABLE == "ENABLED";
        hook_settings[3]  = CLKOP_DIV;
        hook_settings[4]  = 8 * (CLKOP_CPHASE - CLKOP_DIV + 1) + CLKOP_FPHASE;
        hook_settings[5]  = CLKOS_ENABLE == "ENABLED";
        hook_settings[6]  = CLKOS_DIV;
        hook_settings[7]  = 8 * (CLKOS_CPHASE - CLKOS_DIV + 1) + CLKOS_FPHASE;
        hook_settings[8]  = CLKOS2_ENABLE == "ENABLED";
        hook_settings[9]  = CLKOS2_DIV;
        hook_settings[10] = 8 * (CLKOS2_CPHASE - CLKOS2_DIV + 1) + CLKOS2_FPHASE;
        hook_settings[11] = CLKOS3_ENABLE == "ENABLED";
        hook_settings[12] = CLKOS3_DIV;
        hook_settings[13] = 8 * (CLKOS3_CPHASE - CLKOS3_DIV + 1) + CLKOS3_FPHASE;
        hook_clocks       = 4'd0;
        hook_lock         = 1'b0;
    end

    wire [3:0] clocks = hook_clocks;
    wire       locked = hook_lock;

`else

    localparam LOCK_CYCLES = 16;

    // ======================================================================
    // Reference measurement
    // ======================================================================

    reg [3:0] clocks;
    real    last_edge;
    real    ref_period;
    real    vco_period;
    real    start_time;
    integer stable_count;
    reg     running;
    reg     locked;

    initial begin
        last_edge    = -1.0;
        ref_period   = 0.0;
        vco_period   = 0.0;
        start_time   = 0.0;
        stable_count = 0;
        running      = 1'b0;
        locked       = 1'b0;
        clocks       = 4'd0;
    end

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            stable_count = 0;
            running      = 1'b0;
            locked       = 1'b0;
            last_edge    = -1.0;
        end else begin
            if (last_edge >= 0.0) begin
                if (ref_period > 0.0 &&
                    ($realtime - last_edge) > 0.99 * ref_period &&
                    ($realtime - last_edge) < 1.01 * ref_period) begin
                    if (stable_count < LOCK_CYCLES)
                        stable_count = stable_count + 1;
                end else begin
                    stable_count = 0;
                    locked       = 1'b0;
                end
                ref_period = $realtime - last_edge;
            end
            last_edge = $realtime;
            if (stable_count == 4 && !running) begin
                vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * FB_DIV);
                start_time = $realtime;
                running    = 1'b1;
            end
            if (stable_count == LOCK_CYCLES)
                locked = 1'b1;
        end
    end

    // ======================================================================
    // Outputs
    // ======================================================================

    task automatic run_output;
        input integer divider;
        input integer cphase;
        input integer fphase;
        input integer which;
        real    period;
        real    edge_time;
        begin
            period    = vco_period * divider;
            edge_time = start_time + vco_period * ((cphase - divider + 1) + fphase / 8.0);
            while (edge_time < $realtime)
                edge_time = edge_time + period;
            while (running) begin
                #(edge_time - $realtime);
                if (running) begin
                    clocks[which] = 1'b1;
                end
                edge_time = edge_time + period / 2.0;
                #(edge_time - $realtime);
                clocks[which] = 1'b0;
                edge_time = edge_time + period / 2.0;
            end
        end
    endtask

    always @(posedge running)
        if (CLKOP_ENABLE == "ENABLED") run_output(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, 0);

    always @(posedge running)
        if (CLKOS_ENABLE == "ENABLED") run_output(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, 1);

    always @(posedge running)
        if (CLKOS2_ENABLE == "ENABLED") run_output(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, 2);

    always @(posedge running)
        if (CLKOS3_ENABLE == "ENABLED") run_output(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, 3);

`endif

    assign CLKOP   = clocks[0];
    assign CLKOS   = clocks[1];
    assign CLKOS2  = clocks[2];
    assign CLKOS3  = clocks[3];
    assign LOCK    = locked;
    assign INTLOCK = locked;

endmodule

`default_nettype wire
