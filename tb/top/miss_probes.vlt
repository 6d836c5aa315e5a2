`verilator_config
// Context cache signals for the miss-entry trace (tb/top/miss_watch.cpp), added to a
// device build with TB_VERILATOR_FLAGS=tb/top/miss_probes.vlt
public_flat_rd -module "ctx_unit" -var "rsp_valid"
public_flat_rd -module "ctx_unit" -var "rsp_ready"
public_flat_rd -module "ctx_unit" -var "rsp_kind"
public_flat_rd -module "ctx_unit" -var "rsp_conn_id"
public_flat_rd -module "ctx_unit" -var "fill_free"
public_flat_rd -module "ctx_unit" -var "fe_state"
public_flat_rd -module "ctx_unit" -var "fe_item"
public_flat_rd -module "ctx_unit" -var "fetch_window"
public_flat_rd -module "ctx_unit" -var "waiting_moved"
public_flat_rd -module "ctx_unit" -var "pick_waiting"
public_flat_rd -module "ctx_unit" -var "msg_valid"
public_flat_rd -module "ctx_unit" -var "msg_ready"
public_flat_rd -module "ctx_unit" -var "msg_data"
public_flat_rd -module "ctx_unit" -var "msg_last"
public_flat_rd -module "ctx_unit" -var "rp_valid"
public_flat_rd -module "ctx_unit" -var "rp_ready"
public_flat_rd -module "ctx_unit" -var "rp_entry"
public_flat_rd -module "ctx_unit" -var "rp_last"
public_flat_rd -module "ctx_unit" -var "install_finished"
public_flat_rd -module "ctx_unit" -var "install_valid"
public_flat_rd -module "ctx_unit" -var "pfe_item_valid"
public_flat_rd -module "ctx_unit" -var "dn_fill_valid"
public_flat_rd -module "ctx_unit" -var "dn_fill_ready"
public_flat_rd -module "ctx_unit" -var "dn_fill_data"
public_flat_rd -module "ctx_unit" -var "dn_fill_last"
public_flat_rd -module "ctx_unit" -var "disp_valid"
public_flat_rd -module "ctx_unit" -var "disp_ready"
public_flat_rd -module "ctx_unit" -var "record_valid"
public_flat_rd -module "ctx_miss_table" -var "front_alloc"
public_flat_rd -module "ctx_miss_table" -var "front_entry"
public_flat_rd -module "ctx_miss_table" -var "front_conn"
public_flat_rd -module "ctx_miss_table" -var "fetch_take"
public_flat_rd -module "ctx_miss_table" -var "waiting"
public_flat_rd -module "ctx_miss_table" -var "states"
public_flat_rd -module "ctx_miss_table" -var "reap_take"
public_flat_rd -module "ctx_miss_table" -var "pick_end"
public_flat_rd -module "ctx_miss_table" -var "fill_accept"
public_flat_rd -module "ctx_miss_table" -var "fill_done"
public_flat_rd -module "ctx_miss_table" -var "match_entry"
public_flat_rd -module "ctx_miss_table" -var "install_issue"
public_flat_rd -module "ctx_miss_table" -var "install_issue_entry"
public_flat_rd -module "ctx_miss_table" -var "pop_take"
public_flat_rd -module "ctx_miss_table" -var "replay_entry"
public_flat_rd -module "ctx_miss_table" -var "rp_sent_valid"
public_flat_rd -module "ctx_miss_table" -var "rp_sent_entry"
public_flat_rd -module "ctx_miss_table" -var "drain_set"
public_flat_rd -module "ctx_writeback" -var "send_state"
public_flat_rd -module "ctx_writeback" -var "queue_valid"
public_flat_rd -module "ctx_writeback" -var "fill_reserve"
public_flat_rd -module "ctx_writeback" -var "fetch_clear"
public_flat_rd -module "ctx_writeback" -var "old_none"
public_flat_rd -module "ctx_writeback" -var "stage_busy"
public_flat_rd -module "ctx_writeback" -var "link_up"
public_flat_rd -module "ctx_fill" -var "head_state"
public_flat_rd -module "ctx_fill" -var "body"
public_flat_rd -module "ctx_fill" -var "change_window"
public_flat_rd -module "ctx_fill" -var "install_entry"
public_flat_rd -module "ctx_fill" -var "staged"
public_flat_rd -module "ctx_fill" -var "next_loaded"
public_flat_rd -module "ctx_fill" -var "loading"
public_flat_rd -module "ctx_fill" -var "fill_target"
public_flat_rd -module "ctx_replay" -var "state"
public_flat_rd -module "ctx_replay" -var "entry"
public_flat_rd -module "link_rx" -var "beat_valid"
public_flat_rd -module "link_rx" -var "beat_type"
public_flat_rd -module "link_rx" -var "beat"
public_flat_rd -module "link_rx" -var "free_fill"
public_flat_rd -module "link_tx" -var "state"
public_flat_rd -module "link_tx" -var "source_low"
public_flat_rd -module "link_tx" -var "fresh_accept"
public_flat_rd -module "link_tx" -var "up_lo_valid"
public_flat_rd -module "link_tx" -var "up_hi_valid"
public_flat_rd -module "up_mux" -var "grant"
public_flat_rd -module "up_mux" -var "locked"
public_flat_rd -module "link_tx" -var "up_lo_ready"
public_flat_rd -module "link_tx" -var "up_lo_data"
public_flat_rd -module "link_tx" -var "up_lo_last"
