// Register addresses used by the testbench
#pragma once
#include "../model/ref_model.h"

struct RegisterMap {
    bool known = true;
    int drop_counter(int reason, int port) const { return 0x1000 + 32 * port + reason; }
    int frames_received(int port) const { return 0x1000 + 32 * port + 31; }
    int delivery_counter(int queue) const { return 0x1080 + queue; }
    int credit_drop_counter(int queue) const { return 0x1088 + queue; }
    int status = 0x0001;
    int exception_queue = 0x0002;
    int miss_timeout = 0x0004;        // core cycles
    int reset_request = 0x0005;       // bit per domain: rx0..rx3, tx125, sram125, link_tx, link_rx, core
    int tx_buffers = -1;
    int occupancy_miss_table = 0x0008, occupancy_pipeline = 0x0009;
    // pulse counters 0x1090 + n: inserts, failed inserts, removes, lookups, resends,
    // host NAKs, NAKs sent, warm restarts, cold restarts, stale fills
    int lookups = 0x1093, stale_fills = 0x1099, cold_restarts = 0x1098, warm_restarts = 0x1097;
    int sram_words = -1;
    // per port beside the drops: deliveries of its frames, frames sent, frames aborted
    int port_deliveries(int port) const { return 0x1000 + 32 * port + 28; }
    int frames_sent(int port) const { return 0x1000 + 32 * port + 29; }
    int frames_aborted(int port) const { return 0x1000 + 32 * port + 30; }
    int stale_reports = 0x109A;
    int snapshot = 0x0006, phy_status = 0x000A, host_link = 0x000B;
    int mdio_command(int bus) const { return 0x000C + 2 * bus; }
    int mdio_status(int bus) const { return 0x000D + 2 * bus; }
};

extern RegisterMap register_map;
