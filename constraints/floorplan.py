# huningue-toe floorplan, a nextpnr-ecp5 pre-place script (--pre-place)
#
# Tile columns run 0 to 126 from left to right and rows 0 to 95 from top to
# bottom. Block RAM rows are 22, 46, 70 and 82. The regions follow the pin
# plan: PHY0 to PHY2 on the top right (bank 1), PHY3 at the bottom right
# (bank 4), the SRAM in the upper-left corner (banks 0 and 7), the downstream
# link on the left (bank 6) and the upstream link on the right (bank 3).
# FLOORPLAN_REGIONS picks regions by name (comma-separated, "all" or "none").
import os

# name: (x0, y0, x1, y1, cell name prefixes)
REGIONS = {
    "sram":     (1, 1, 48, 36,   ["sram.", "core.lookup."]),
    "ports":    (54, 1, 125, 26, ["phy[0].", "phy[1].", "phy[2].",
                                  "core.receive[0].", "core.receive[1].", "core.receive[2].",
                                  "core.transmit_port[0].", "core.transmit_port[1].",
                                  "core.transmit_port[2]."]),
    "port3":    (76, 72, 125, 94, ["phy[3].", "core.receive[3].", "core.transmit_port[3]."]),
    "link_dn":  (1, 40, 30, 80,  ["link_rx_cells.", "core.link_receive."]),
    "link_up":  (96, 36, 125, 70, ["link_tx_cells.", "core.link_transmit."]),
}

LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

# Block RAM regions: each port's frame RAMs in the block RAM row nearest its
# pins, so the RAM's data registers and the MAC's control sit together. The
# four rows hold 52 block RAMs each, at even columns 4 to 120. Ports 0 to 2
# take 18 of the 33 sites of row 22 from column 56, port 3 takes 6 of the 21
# sites of row 82 from column 80.
RAM_REGIONS = {
    "port_ram_top":    (56, 22, 120, 22, ["core.receive[0].", "core.receive[1].", "core.receive[2].",
                                          "core.transmit_port[0].", "core.transmit_port[1].",
                                          "core.transmit_port[2]."]),
    "port_ram_bottom": (80, 82, 120, 82, ["core.receive[3].", "core.transmit_port[3]."]),
}
RAM_GROUPS = {"port_ram": ["port_ram_top", "port_ram_bottom"]}

chosen = os.environ.get("FLOORPLAN_REGIONS", "all")
names = list(REGIONS) + list(RAM_GROUPS) if chosen == "all" else [n for n in chosen.split(",") if n and n != "none"]
for name in names:
    if name not in REGIONS and name not in RAM_GROUPS:
        raise Exception("floorplan: unknown region %s" % name)
ram_names = [r for n in names if n in RAM_GROUPS for r in RAM_GROUPS[n]]
names = [n for n in names if n in REGIONS]

counts = {}
for name in names:
    x0, y0, x1, y1, prefixes = REGIONS[name]
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    counts[name] = 0
for cell_name, cell in ctx.cells:
    if cell.type not in LOGIC:
        continue
    for name in names:
        if any(cell_name.startswith(p) for p in REGIONS[name][4]):
            ctx.constrainCellToRegion(cell_name, name)
            counts[name] += 1
            break

# A region that catches no cell means a renamed instance, so it fails here.
for name in names:
    print("floorplan: region %s holds %d cells" % (name, counts[name]))
    if counts[name] == 0:
        raise Exception("floorplan: region %s matched no cell" % name)

# Block RAM regions, counted the same way
for name in ram_names:
    x0, y0, x1, y1, prefixes = RAM_REGIONS[name]
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    count = 0
    for cell_name, cell in ctx.cells:
        if cell.type == "DP16KD" and any(cell_name.startswith(p) for p in prefixes):
            ctx.constrainCellToRegion(cell_name, name)
            count += 1
    print("floorplan: region %s holds %d block RAMs" % (name, count))
    if count == 0:
        raise Exception("floorplan: region %s matched no block RAM" % name)

