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
// Second-level reset copies: the domain watches and the copy check
public_flat_rd -module "toe_core" -var "rst_ingress"
public_flat_rd -module "toe_core" -var "rst_credits"
public_flat_rd -module "toe_core" -var "rst_credits_cold"
public_flat_rd -module "toe_core" -var "rst_commands"
public_flat_rd -module "toe_core" -var "rst_snapshot"
public_flat_rd -module "toe_core" -var "rst_cache_store"
public_flat_rd -module "toe_core" -var "rst_upstream"
public_flat_rd -module "toe_core" -var "rst_management"
public_flat_rd -module "toe_core" -var "rst_status"
public_flat_rd -module "toe_resets" -var "rst_stretcher"
public_flat_rd -module "port_rx" -var "rst_mac"
public_flat_rd -module "port_rx" -var "rst_reader"
public_flat_rd -module "port_tx" -var "rst_core_side"
public_flat_rd -module "port_tx" -var "rst_line_side"
public_flat_rd -module "lookup_engine" -var "rst_engine"
public_flat_rd -module "lookup_engine" -var "rst_update"
public_flat_rd -module "lookup_engine" -var "rst_snapshot"
public_flat_rd -module "lookup_engine" -var "rst_core_side"
public_flat_rd -module "lookup_engine" -var "rst_sram_side"
public_flat_rd -module "ctx_unit" -var "rst_front"
public_flat_rd -module "ctx_unit" -var "rst_misses"
public_flat_rd -module "ctx_unit" -var "rst_fills"
public_flat_rd -module "ctx_unit" -var "rst_writebacks"
public_flat_rd -module "ctx_unit" -var "rst_tickets"
public_flat_rd -module "ctx_unit" -var "rst_parking"
public_flat_rd -module "ctx_unit" -var "rst_replay"
public_flat_rd -module "ctx_unit" -var "rst_pipeline"
public_flat_rd -module "frame_mover" -var "rst_control"
public_flat_rd -module "frame_mover" -var "rst_aligner"
public_flat_rd -module "frame_mover" -var "rst_replay"
public_flat_rd -module "regs_stats" -var "rst_registers"
public_flat_rd -module "regs_stats" -var "rst_counters"
public_flat_rd -module "regs_stats" -var "rst_events"
public_flat_rd -module "tx_path" -var "rst_done_map"
public_flat_rd -module "tx_path" -var "rst_ack_queue"
public_flat_rd -module "tx_path" -var "rst_builder"
public_flat_rd -module "tx_path" -var "rst_host_frame"
public_flat_rd -module "tx_path" -var "rst_accounts"
public_flat_rd -module "link_tx" -var "rst_sender"
public_flat_rd -module "link_tx" -var "rst_sender_cold"
public_flat_rd -module "link_tx" -var "rst_fifo_cold"
public_flat_rd -module "link_tx" -var "rst_framer"
public_flat_rd -module "link_rx" -var "rst_receiver"
public_flat_rd -module "link_rx" -var "rst_queues"
public_flat_rd -module "link_rx" -var "rst_fifo_cold"
public_flat_rd -module "link_rx" -var "rst_receiver_cold"
public_flat_rd -module "link_rx" -var "rst_queues_cold"
public_flat_rd -module "link_rx" -var "rst_align"
