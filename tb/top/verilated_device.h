// The Verilated top level as a bench device; TOP is the Verilated class
#pragma once
#include "bench.h"
#include "verilated.h"
#include "verilated_syms.h"

template <typename TOP> class VerilatedDevice : public Device {
public:
    VerilatedDevice(VerilatedContext* context) : context_(context), top_(new TOP(context)) {}
    ~VerilatedDevice() { top_->final(); delete top_; }
    TOP* top() { return top_; }

    ps_t next_event() override { return top_->eventsPending() ? top_->nextTimeSlot() : NEVER; }

    void eval(ps_t t, Pins& p) override {
        context_->time(t);
        top_->ref_clk_25 = p.ref_clk_25;
        top_->board_reset_n = p.board_reset_n;
        top_->rgmii_rxc = p.rgmii_rxc;
        top_->rgmii_rxd = p.rgmii_rxd;
        top_->rgmii_rx_ctl = p.rgmii_rx_ctl;
        top_->phy_int_n = p.phy_int_n;
        top_->dn_data = p.dn_data;
        top_->dn_clk = p.dn_clk;
        // the inouts settle in a few passes: the device reads the resolved bus
        for (int pass = 0; pass < 4; pass++) {
            top_->mdio = p.mdio_bus;
            top_->sram_dq = p.sram_bus;
            top_->eval();
            p.mdio_out = top_->mdio__out;
            p.mdio_enable = top_->mdio__en;
            p.sram_dq_out = top_->sram_dq__out;
            p.sram_dq_enable = top_->sram_dq__en;
            p.sram_oe_n = top_->sram_oe_n;
            uint8_t mdio = p.mdio_bus;
            uint64_t dq = p.sram_bus;
            p.resolve();
            if (mdio == p.mdio_bus && dq == p.sram_bus) break;
        }
        p.rgmii_txc = top_->rgmii_txc;
        p.rgmii_txd = top_->rgmii_txd;
        p.rgmii_tx_ctl = top_->rgmii_tx_ctl;
        p.mdc = top_->mdc;
        p.phy_reset_n = top_->phy_reset_n;
        p.sram_clk = top_->sram_clk;
        p.sram_a = top_->sram_a;
        p.sram_we_n = top_->sram_we_n;
        p.sram_adv_ld_n = top_->sram_adv_ld_n;
        p.sram_ce_n = top_->sram_ce_n;
        p.up_data = top_->up_data;
        p.up_clk = top_->up_clk;
        p.led = top_->led;
        if (after_eval) after_eval(t);
    }
    std::function<void(ps_t)> after_eval;   // a trace dump, in a traced build

    void* signal(const std::string& scope, const std::string& name) override {
        const VerilatedScope* s = context_->scopeFind(("TOP." + scope).c_str());
        const VerilatedVar* v = s ? s->varFind(name.c_str()) : nullptr;
        return v ? v->datap() : nullptr;
    }

private:
    VerilatedContext* context_;
    TOP* top_;
};
