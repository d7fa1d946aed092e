# Chain plan that the stitched layout does not follow

export SCAN_CHAIN_PLAN = clk_core 45 clk_tx 2 clk_ring 1
