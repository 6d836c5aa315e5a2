# Pre-pack constraint for out-of-context timing of a core unit
ctx.addClock("clk", 120)
if "clk_link_tx" in ctx.nets:
    ctx.addClock("clk_link_tx", 200)
