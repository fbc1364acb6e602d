include = "signoff/hcs_chip.limits.toml"
name = "hcs_chip-eco"

# Release 1.2, the truncated counters made saturating through the spare cells. Only the design, the
# netlist, the layout, [frozen] and the goals below differ from the base configuration.
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/hcs_chip.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# The ECO starts from the finished base layout of 1.2 and leaves its cells, clock tree and top metals
# as they were.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
reason = "Metal-only ECO of release 1.2: the truncated counters saturate through spare cells placed in the base layout of 1.2."

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# CORNERS
# Each corner takes the kit's own standard-cell Liberty (libs.ref, revision 0.1.4), the library the
# layout is built and handed off on, in place of the flow platform's older copy, with the pads beside it.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# PLATFORM
# The layout is read from DEF, and the kit's default views leave out the pad LEF, so the list names
# the kit's technology, cell and pad LEFs, the ones the layout was made with.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# PORTS
# The board drives every input through a sg13g2_buf_4 and loads every output with 10 pF.
[[timing.port]]
name = "*"
modes = ["func", "bist"]
driver = "sg13g2_buf_4"
load_ff = 10000

# The tester drives and strobes the scan pins with the board's link and output budgets.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 13.0]
output_ns = [-1.5, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# PADS
[[timing.macro_pin]]
name = ["u_pad_out_data*/pad", "u_pad_out_valid/pad", "u_pad_out_clk/pad", "u_pad_out_busy/pad", "u_pad_spi_miso/pad"]
reason = "The board loads every output with 10 pF, above the pad's Liberty limits; its delay and slew tables reach 15 pF."

# TEST INSERTION
# DECKS
# Over 10,000 cells the kit's extra rules run on one core for well over an hour on this die, and
# a release leaves them out at this size, so every run does as a release does.
[decks]
extra_rules = false

[[allow]]
what = "latch"
names = ["scan_lockup_latch_*"]
reason = "Lockup latches where a scan chain passes from one clock tree to another hold shift data for half a cycle, so that the tree's skew cannot break shift hold. They pass only scan data."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_en"]
stage = "layout"
reason = "Scan flops and chains are added after synthesis. scan_en is read only by the stitched chains, and out_data[7:0] carry the chain outputs only with test_mode high."

# CROSSINGS
# A test mode puts every register on clk_core and bypasses the reset synchronizers.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "In scan shift rst_n reaches every register through the bypass muxes and is held inactive by the tester."

[[crossing]]
scheme = "other"
modes = ["func", "bist"]
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
reason = "The SPI domain is reset by rst_n directly. rst_n must rise while spi_cs_n is high, when SCLK is stopped, so no clock edge meets the release."

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_n"]
reason = "Chip reset, released through the core and link reset synchronizers and directly in the SPI domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.gen_link*.u_link_fifo.write_gray*", "u_core.gen_link*.u_link_fifo.read_gray*"]
reason = "Gray write and read pointers of the six link FIFOs."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.gen_link*.u_link_fifo.flush_active*", "u_core.gen_link*.u_link_fifo.flush_ack*"]
reason = "Flush request and acknowledge of the six link FIFOs."

[[crossing]]
scheme = "qualified"
from = ["u_core.gen_link*.u_link_fifo.entries*"]
reason = "FIFO words, read in the core only below the synchronized write pointer."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_frame_timer.frame_gray*"]
reason = "Gray-coded frame number into the core."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.gen_link*.u_link_rx.framing_toggle*", "u_core.gen_link*.u_link_rx.skipped_toggle*", "u_core.gen_link*.u_link_fifo.overflow_toggle*"]
reason = "Per-link event toggles, counted in the core on each synchronized change."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_csr.link_enable*", "u_core.u_csr.link_reset*"]
reason = "Link enables and the soft resets into the link domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_csr.bx_load_toggle*"]
reason = "BX_LOAD request toggle into the link domain."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_csr.bx_offset*"]
reason = "BX_OFFSET is taken into the bunch-crossing counter only on a synchronized BX_LOAD toggle, and is written only while the load is refused or done."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.request_toggle*", "u_core.u_csr.answer_toggle*"]
reason = "SPI request and answer toggles."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.request_write*", "u_core.u_spi_slave.request_address*", "u_core.u_spi_slave.request_data*", "u_core.u_csr.answer_data*"]
reason = "SPI holding registers and the answer word, still from the toggle until the answer."

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
reason = "spi_cs_n resets the SPI bit counter and shift register directly. SCLK is low and stopped whenever spi_cs_n moves, so no clock edge meets the release."

# POWER
[power]
workload = "test=workload,seed=1"

# COVERAGE
# A group holds at most 14 hits. A link sends at most one hit every eight link cycles, and a frame
# takes only hits whose last nibble falls in its own frame or one of the six after it. Once the
# stamp is 14 frames past the oldest open frame no hit enters a bank, so the banks fall only some
# tens of frames behind (24 in the overload run) and frame numbers never repeat within a frame's life.
[[coverage.exclude]]
module = "cluster_collect"
text = ["sum_size > 8'd63"]
reason = "A group holds at most 14 hits of one link, so no cluster reaches the 64 hits at which its size saturates."

[[coverage.exclude]]
module = "cluster_collect"
text = ["else if (load_single)"]
reason = "A group holds at most 14 hits of one link, so no region of a group reaches the 16 hits past which hits are sent as single-hit clusters."

# The text also matches the two other lines 'if (reserve) begin' of run_former, which every run
# covers, because an exclusion matches a line's text and not its place.
[[coverage.exclude]]
module = "run_former"
text = ["if (reserve) begin"]
reason = "A frame holds at most 84 hits (14 from each link), and when a closed frame asks for room the 512-word run store holds at most three others (one merging, two queued), so there is always room."
