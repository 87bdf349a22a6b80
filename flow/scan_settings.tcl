# first chain and chain count of each clock: chains 0 to 14 on clk, chain 15 on rclk
set chain_clocks {clk 0 rclk 15}
set chain_counts {clk 15 rclk 1}

# register names of the first stage in cdsc_sync
set synchronizer_first_stage {(^|[./])stage1(\\?\[[0-9]+\\?\])?_reg$}

# placement density of the ordering placement
set order_density 0.6
