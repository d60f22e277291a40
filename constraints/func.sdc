# Functional mode

# The output FIFO reads on the link clock
set fifo_read_select 0

source [file join [file dirname [info script]] functional.sdc]

# Output FIFO
# Its read side runs on the link clock in this mode only. The Gray pointers
# cross through two-stage synchronizers, and so does the read side's reset.
set_max_delay 7.14 -ignore_clock_latency -from [get_cells core.out_fifo.written_gray*_reg] -to [get_pins core.out_fifo.written_sync.stage1*_reg/D]
set_false_path -hold -from [get_cells core.out_fifo.written_gray*_reg] -to [get_pins core.out_fifo.written_sync.stage1*_reg/D]
set_max_delay 7.14 -ignore_clock_latency -from [get_cells core.out_fifo.freed_gray*_reg] -to [get_pins core.out_fifo.freed_sync.stage1*_reg/D]
set_false_path -hold -from [get_cells core.out_fifo.freed_gray*_reg] -to [get_pins core.out_fifo.freed_sync.stage1*_reg/D]
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins core.clock_reset.fifo_read_reset_sync.stage1_reg/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins core.clock_reset.fifo_read_reset_sync.stage1_reg/D]

# A read side whose clock has stopped is forced into reset by the core. The
# force asserts the read side's reset synchronizer at once and is released
# through it, so its path into the read side needs only a bound.
set_max_delay 7.14 -ignore_clock_latency -from [get_cells core.clock_reset.read_reset_force_reg] -to [get_pins core.clock_reset.fifo_read_reset_sync.*_reg/RESET_B]
set_false_path -hold -from [get_cells core.clock_reset.read_reset_force_reg] -to [get_pins core.clock_reset.fifo_read_reset_sync.*_reg/RESET_B]

# The read-clock select also holds the read side in reset. It changes only
# in MBIST and only while both gated read clocks are stopped, so in this mode
# its path into the read side needs only a bound.
set_max_delay 7.14 -ignore_clock_latency -from [get_cells core.clock_reset.read_clock_select_reg] -to [get_clocks link_clk]
set_false_path -hold -from [get_cells core.clock_reset.read_clock_select_reg] -to [get_clocks link_clk]
set_max_delay 7.14 -ignore_clock_latency -to [get_pins core.clock_reset.read_reset_to_core.stage1_reg/D]
set_false_path -hold -to [get_pins core.clock_reset.read_reset_to_core.stage1_reg/D]

# The core loads the restart line in every cycle of a datapath reset. While
# rx_clk runs, the read side follows that reset within three link cycles, so
# the value stands still for at least 11 core cycles before the last load.
# A read side whose clock stops during the reset has sent every line and
# sends nothing until the reset ends, so the value stands still throughout.
# The path only needs a bound.
set_max_delay 7.14 -ignore_clock_latency -from [get_cells core.link_tx.sent_line_next*_reg] -to [get_cells core.boolean.restart_line*_reg]
set_false_path -hold -from [get_cells core.link_tx.sent_line_next*_reg] -to [get_cells core.boolean.restart_line*_reg]

# The FIFO's BIST port works only in MBIST, on the core clock. Here its
# inputs and its read-back flops hold still, so they only need a bound.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {core.out_fifo.sram.macro/B_BIST_MEN core.out_fifo.sram.macro/B_BIST_WEN core.out_fifo.sram.macro/B_BIST_REN core.out_fifo.sram.macro/B_BIST_ADDR* core.out_fifo.sram.macro/B_BIST_DIN*}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {core.out_fifo.sram.macro/B_BIST_MEN core.out_fifo.sram.macro/B_BIST_WEN core.out_fifo.sram.macro/B_BIST_REN core.out_fifo.sram.macro/B_BIST_ADDR* core.out_fifo.sram.macro/B_BIST_DIN*}]
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells core.out_fifo.sram.b_expect_reg]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells core.out_fifo.sram.b_expect_reg]
set_max_delay 7.14 -ignore_clock_latency -from [get_cells {core.bist_b_mismatch[32]_reg core.bist_b_mismatch[33]_reg core.bist_b_mismatch[34]_reg core.bist_b_mismatch[35]_reg}] -to [get_cells core.mbist.mismatch*_reg]
set_false_path -hold -from [get_cells {core.bist_b_mismatch[32]_reg core.bist_b_mismatch[33]_reg core.bist_b_mismatch[34]_reg core.bist_b_mismatch[35]_reg}] -to [get_cells core.mbist.mismatch*_reg]
