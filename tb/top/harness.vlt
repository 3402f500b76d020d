`verilator_config

// The model is built without --timing and with PLL_HOOKS, so the PLL
// model's outputs are written by the harness, and the 1 ps insertion delay of the clock divider
// model is dropped: the divided edge then falls in the same time slot as
// the edge clock edge that made it, after that edge's updates, which is the
// order the delay gives.
public_flat_rd -module "EHXPLLL"   -var "hook_settings"
public_flat_rw -module "EHXPLLL"   -var "hook_clocks"
public_flat_rw -module "EHXPLLL"   -var "hook_lock"

// Nets read by the top-level testbench through the scope table. The flash
// clock has no port, and the reset and port nets back the checks that no
// port accepts a transfer while the logic behind it is in reset.

public_flat_rd -module "USRMCLK"   -var "pin"

public_flat_rd -module "cmdu_top"  -var "dsp_clk"
public_flat_rd -module "cmdu_top"  -var "ctl_clk"
public_flat_rd -module "cmdu_top"  -var "eth_tx_clk"
public_flat_rd -module "cmdu_top"  -var "eth_rx_clk"
public_flat_rd -module "cmdu_top"  -var "dsp_rst"
public_flat_rd -module "cmdu_top"  -var "ctl_rst"
public_flat_rd -module "cmdu_top"  -var "eth_tx_rst"
public_flat_rd -module "cmdu_top"  -var "eth_rx_rst"
public_flat_rd -module "cmdu_top"  -var "cfg_we"
public_flat_rd -module "cmdu_top"  -var "cfg_re"
public_flat_rd -module "cmdu_top"  -var "cp_valid"
public_flat_rd -module "cmdu_top"  -var "cp_first"

public_flat_rd -module "link_side" -var "link_clk"
public_flat_rd -module "link_side" -var "link_rst"

public_flat_rd -module "async_fifo" -var "accept"
public_flat_rd -module "async_fifo" -var "pop"
public_flat_rd -module "async_fifo" -var "wr_rst"
public_flat_rd -module "async_fifo" -var "rd_rst"
public_flat_rd -module "reg_bus"    -var "dsp_rst"

public_flat_rd -module "eth_top"   -var "tx_en"

// Unit addresses as the receiver and the transmitter hold them, which the
// bridge mode follows when the host changes them
public_flat_rd -module "eth_top"   -var "rx_unit_mac"
public_flat_rd -module "eth_top"   -var "rx_unit_ip"
public_flat_rd -module "eth_top"   -var "rx_unit_port"
public_flat_rd -module "eth_top"   -var "tx_unit_mac"
public_flat_rd -module "eth_top"   -var "tx_unit_ip"
public_flat_rd -module "eth_top"   -var "tx_unit_port"
public_flat_rd -module "eth_top"   -var "tx_host_port"

// The PROGRAMN pulse, as the open-drain pin reads low in the model
public_flat_rd -module "cmdu_top"  -var "reboot"

// The boot domain's power-on reset generator, written back to its values
// from configuration at a modelled reload or power cycle
public_flat_rw -module "power_on_reset" -var "count"
public_flat_rw -module "power_on_reset" -var "hold"

// Output buffer occupancy
public_flat_rd -module "packetizer" -var "spare"
public_flat_rd -module "packetizer" -var "dropped"

// Bank select meeting a first flag word
public_flat_rd -module "fuzzy_decision" -var "first_word"
public_flat_rd -module "fuzzy_decision" -var "word_beam"
public_flat_rd -module "fuzzy_decision" -var "bank_sel"
public_flat_rd -module "fuzzy_decision" -var "active_bank"
public_flat_rd -module "fuzzy_decision" -var "cfg_we"
public_flat_rd -module "fuzzy_decision" -var "cfg_addr"
