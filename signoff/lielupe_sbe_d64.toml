# lielupe-sbe-d64 sign-off configuration, the D = 64 derivative as a flat chip

include = "signoff/lielupe_sbe_d64.limits.toml"
design = "build/lielupe_sbe_d64/source/design.json"

# The build folder, which -D build=FOLDER moves for a trial
[vars]
build = "build/lielupe_sbe_d64"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Pad cells' timing views beside the standard cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The kit's array behind a model that checks clock pulses and can hold a stuck cell for MBIST
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/sram_2p_model.sv"]

# Modes, with the functional one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Scan chains stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["rx_data[0]", "rx_data[1]", "rx_data[2]", "rx_data[3]", "rx_data[4]", "rx_data[5]", "rx_data[6]", "rx_data[7]"]
stage = "layout"
reason = "the scan chains are stitched after global placement, from rx_data[7:0] to the test-mode multiplexers of tx_data[7:0]"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

# Clock network and workload power at the typical corner, the derivative's
# own bounds, derived from release 1.3's figures and the added logic
[[goal]]
figure = "clock_power_mw"
max = 31.0

[[goal]]
figure = "power_mw"
max = 80.0

# Die outline, frozen from the derivative's first synthesis: core width at
# 53% utilization, height from the west pad row (2,681.28 x 2,360.00 um)
[[goal]]
figure = "die_area_um2"
max = 6327821

# Output pads into the board load
[[timing.macro_pin]]
name = ["pad_tx_data_0/pad", "pad_tx_data_1/pad", "pad_tx_data_2/pad", "pad_tx_data_3/pad", "pad_tx_data_4/pad", "pad_tx_data_5/pad", "pad_tx_data_6/pad", "pad_tx_data_7/pad", "pad_tx_data_8/pad", "pad_tx_data_9/pad", "pad_tx_data_10/pad", "pad_tx_data_11/pad", "pad_tx_data_12/pad", "pad_tx_data_13/pad", "pad_tx_data_14/pad", "pad_tx_data_15/pad", "pad_tx_valid/pad", "pad_tx_clk/pad", "pad_rx_ready/pad", "pad_ring_out/pad"]
reason = "each output pad drives the specification's 5 pF board load, above the limits of its Liberty cell (2.1 pF and 1.2 ns at the slow corner) but within the range of its delay tables"

# The kit's extra rules run for over an hour on this die, and a release of
# over 10,000 cells leaves them out. They run in a configuration of their own.
[decks]
extra_rules = false

# The kit's rule TM2.bR (5.0 um beside a TopMetal2 line wider than 5.0 um
# over a parallel run of more than 50 um), in the project's own deck, since
# the kit's deck as installed marks nothing on two 10 um lines 4 um apart
own = ["scripts/tm2_wide_space/tm2_wide_space.drc"]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["core.answer_toggle_reg", "core.clock_reset.link_enable_reg", "core.clock_reset.link_enable_request_reg", "core.link_rx.read_gray[*]_reg", "core.link_rx.ready_sync.d_reg", "core.link_rx.resume_reg", "core.link_rx.write_gray[*]_reg", "core.out_fifo.freed_gray[*]_reg", "core.out_fifo.written_gray[*]_reg", "core.regs.request_sync.d_reg"]
reason = "handshake toggles, enable levels and Gray pointers, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core.clock_reset.core_reset_sync.stage2_reg", "core.clock_reset.datapath_reset_sync.stage2_reg", "core.clock_reset.fifo_read_reset_sync.q_reg", "core.clock_reset.handshake_request_reg", "core.clock_reset.read_reset_force_reg", "rst_n"]
modes = ["func", "mbist"]
reason = "chip and soft resets, each released into another domain through that domain's reset synchronizer; the force of the read side's reset, set only while rx_clk is stopped, is released through the read side's two-stage synchronizer"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["core.clock_reset.read_clock_select_reg"]
reason = "the read-clock select also holds the FIFO read side and the transmitter's kept state in reset; it changes only in MBIST, when the read side runs on the core clock, and under rst_n, when the read side is held in reset, each time only while both gated read clocks are stopped, so in functional use it stands still"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n"]
reason = "test mode bypasses the reset synchronizers, so that rst_n drives every flop's reset directly under the tester's control"

[[crossing]]
scheme = "qualified"
from = ["core.answer_data[*]_reg", "core.answer_status[*]_reg"]
to = ["core.ring_slave.response_bits[*]_reg"]
reason = "the ring slave loads the answer only after the answer toggle has crossed, and the core holds it until the next request"

[[crossing]]
scheme = "qualified"
from = ["core.regs.request_write_reg", "core.regs.request_data[*]_reg", "core.regs.request_address[*]_reg"]
to = ["core.regs.access_write_reg", "core.regs.access_data[*]_reg", "core.regs.access_address[*]_reg"]
reason = "the core takes the request only after the request toggle has crossed, and the ring holds it until the answer returns"

[[crossing]]
scheme = "qualified"
from = ["core.link_rx.entries[*]_reg"]
to = ["core.link_rx.word_data[*]_reg"]
reason = "receive FIFO words, read only after the write pointer that covers them has crossed"

[[crossing]]
scheme = "static"
from = ["core.bank[*].layer_bank.bist_b_wen_reg", "core.bank[*].layer_bank.bist_b_ren_reg", "core.bank[*].layer_bank.bist_b_men_reg", "core.mbist.din_bit_reg", "core.bank[*].layer_bank.bist_addr[*]_reg", "core.bank[*].layer_bank.bist_expect_reg", "core.bist_b_mismatch[*]_reg"]
to = ["core.out_fifo.sram.macro.B_BIST_WEN", "core.out_fifo.sram.macro.B_BIST_REN", "core.out_fifo.sram.macro.B_BIST_MEN", "core.out_fifo.sram.macro.B_BIST_DIN", "core.out_fifo.sram.macro.B_BIST_ADDR", "core.out_fifo.sram.b_expect_reg", "core.mbist.mismatch[*]_reg"]
reason = "the output FIFO's BIST port is used only in MBIST, when its read side runs on the core clock; in this mode its BIST inputs and results hold still"

[[crossing]]
scheme = "static"
modes = ["mbist"]
from = ["core.clock_reset.fifo_read_reset_sync.q_reg", "core.clock_reset.read_clock_select_reg", "core.clock_reset.read_chip_reset_sync.stage2_reg", "core.link_tx.abort_pending_reg", "core.out_fifo.queue_count[*]_reg", "core.out_fifo.queue[*]_reg", "core.out_fifo.queue_head[*]_reg"]
to = ["core.link_tx.tx_data[*]_reg", "core.link_tx.tx_valid_reg"]
reason = "MBIST holds the link domain in reset for the whole test, so the transmitter takes nothing from the FIFO read side while that side runs on the core clock, and the chip reset is not released during a test"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["core.link_tx.sent_line_next[*]_reg"]
to = ["core.boolean.restart_line[*]_reg"]
reason = "the core loads the restart line in every cycle of a datapath reset; while rx_clk runs the transmitter's read side follows that reset within three link cycles, so the value stands still for at least 11 core cycles before the last load, and a read side whose clock stops during the reset has sent every line and sends nothing until the reset ends"
