# Synthesis of the I/O ring test top under the product's top-level name
read_verilog rtl/io/reset_synchronizer.v rtl/io/reset_fanout.v rtl/io/clock_monitor.v rtl/io/gearing_sync.v
read_verilog rtl/io/toe_clocks.v rtl/io/toe_resets.v
read_verilog rtl/io/rgmii_rx_io.v rtl/io/rgmii_tx_io.v rtl/io/sram_io.v
read_verilog rtl/io/link_tx_phy.v rtl/io/link_rx_phy.v
read_verilog rtl/io/io_ring_top.v
hierarchy -top io_ring_top
rename io_ring_top huningue_toe
synth_ecp5 -top huningue_toe -json build/io/io_ring.json
tee -o build/io/io_ring_stat.txt stat
