`verilator_config
// Signals the testbench reads or forces by name (tb/top/reset_watch.cpp)
public_flat_rd -module "huningue_toe" -var "clk_rx"
public_flat_rd -module "huningue_toe" -var "rst_rx"
public_flat_rd -module "huningue_toe" -var "rx_dv"
public_flat_rd -module "huningue_toe" -var "clk_tx125"
public_flat_rd -module "huningue_toe" -var "rst_tx125"
public_flat_rd -module "huningue_toe" -var "tx_en"
public_flat_rd -module "huningue_toe" -var "clk_sram"
public_flat_rd -module "huningue_toe" -var "rst_sram"
public_flat_rd -module "huningue_toe" -var "ctl_ce_n"
public_flat_rd -module "huningue_toe" -var "clk_link_tx"
public_flat_rd -module "huningue_toe" -var "rst_link_tx"
public_flat_rd -module "huningue_toe" -var "clk_link_rx"
public_flat_rd -module "huningue_toe" -var "rst_link_rx"
public_flat_rd -module "huningue_toe" -var "clk_core"
public_flat_rd -module "huningue_toe" -var "rst_core"
public_flat_rd -module "huningue_toe" -var "rst_core_cold"
forceable -module "huningue_toe" -var "lock_ll"
public_flat_rd -module "toe_resets" -var "request_count"
public_flat_rd -module "toe_core" -var "desc_valid"
public_flat_rd -module "toe_core" -var "desc_ready"
public_flat_rd -module "toe_core" -var "dn_reg_valid"
public_flat_rd -module "link_tx" -var "fifo_valid"
public_flat_rd -module "huningue_toe" -var "link_rx_word"
public_flat_rd -module "toe_core" -var "desc"
public_flat_rd -module "toe_core" -var "core_time"
public_flat_rd -module "toe_core" -var "port_rd_en"
