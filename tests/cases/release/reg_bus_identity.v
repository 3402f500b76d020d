// ==========================================================================
// reg_bus_identity.v   Identity constants of both register bus builds
// ==========================================================================

`default_nettype none

module reg_bus_identity;

    wire [31:0] shipping_build_id;
    wire [31:0] upgrade_build_id;

    reg_bus #(.UPGRADE(0)) shipping (.build_id(shipping_build_id));
    reg_bus #(.UPGRADE(1)) upgrade  (.build_id(upgrade_build_id));

    initial begin
        #1;
        $display("shipping VERSION %h BUILD_ID %h", shipping.VERSION, shipping_build_id);
        $display("upgrade VERSION %h BUILD_ID %h", upgrade.VERSION, upgrade_build_id);
        $finish;
    end

endmodule
