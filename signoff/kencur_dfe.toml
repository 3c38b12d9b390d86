include = "signoff/kencur_dfe.limits.toml"
design = "design.json"
patience = 6

# The routed chip; "-D layout=build/flow/cts" reads an earlier stage's database for a preview of the logic checks,
# and "-D flow=FOLDER" reads another build folder's synthesized netlist.
[vars]
flow = "build/flow"
layout = "build/flow/final"

[files]
synth = "$flow/synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

# the pad ring's own views, beside the kit's core cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# scan shift and capture at 40 ns on core_clk, with the tester driving and strobing the pins to the functional budgets
[[timing.port]]
name = ["adc_a_data*", "adc_b_data*"]
modes = ["scan"]
input_ns = [0.0, 10.0]
both_edges = true

[[timing.port]]
name = ["scan_en"]
modes = ["scan"]
input_ns = [0.0, 10.0]

# in test mode rst_n acts on every register directly, and the tester releases it 5 to 15 ns after the core clock's edge
[[timing.port]]
name = ["rst_n"]
modes = ["scan"]
input_ns = [5.0, 15.0]

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["scan"]
input_ns = [0.0, 22.0]

[[timing.port]]
name = ["sym_data*", "sym_valid", "sym_sync"]
modes = ["scan"]
output_ns = [0.0, 21.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["scan"]
output_ns = [0.0, 25.0]

[[timing.macro_pin]]
name = ["pad_sym_data_*.kit_cell/pad", "pad_sym_valid.kit_cell/pad", "pad_sym_sync.kit_cell/pad", "pad_spi_miso.kit_cell/pad", "pad_bist_done.kit_cell/pad", "pad_bist_fail.kit_cell/pad", "pad_vcxo_pwm.kit_cell/pad"]
reason = "the 10 pF board load lies above the output pads' Liberty capacitance limit but inside their delay tables"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in before the power grid and stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch between a chain's last falling-edge flop and its scan output, open while core_clk is high, so that the scan output changes on the rising edge"

# peak power: the window of the workload's second re-estimation, which overlaps full-rate equalization
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "core.clock_reset.capture_reset.stage[1]", "core.clock_reset.datapath_reset.stage[1]", "core.registers.soft_reset_capture", "core.registers.core_ready"]
to = ["core.clock_reset.capture_reset.stage", "core.clock_reset.core_reset.stage", "core.capture_a.sample_fifo.read_reset.stage", "core.capture_b.sample_fifo.read_reset.stage", "core.capture_a.sample_fifo.write_reset.stage", "core.capture_b.sample_fifo.write_reset.stage", "core.symbols.symbol_fifo.write_reset.stage", "core.symbols.bus_reset.stage", "core.spi.core_ready_synchronizer.stage"]
modes = ["func", "bist"]
reason = "rst_n, the soft reset bits and each domain's synchronized reset enter another domain only through a two-stage reset synchronizer of that domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["core.spi.bit_count", "core.spi.read_acknowledge_synchronizer.stage", "core.spi.read_address", "core.spi.read_frame", "core.spi.read_toggle", "core.spi.receive_shift", "core.spi.transmit_shift", "core.spi.write_address", "core.spi.write_data", "core.spi.write_discarded", "core.spi.write_toggle"]
modes = ["func", "bist"]
reason = "the SPI port is released by rst_n directly, and the host keeps spi_cs_n high and spi_sclk low for 1 us after rst_n rises (interface specification, Resets), so no spi_sclk edge meets the release"

[[crossing]]
scheme = "synchroniser"
from = ["core.capture_a.sample_fifo.read_gray", "core.capture_a.sample_fifo.write_gray", "core.capture_a.sample_fifo.write_binary[3]", "core.capture_b.sample_fifo.read_gray", "core.capture_b.sample_fifo.write_gray", "core.capture_b.sample_fifo.write_binary[3]", "core.symbols.symbol_fifo.read_gray", "core.symbols.symbol_fifo.write_gray", "core.symbols.symbol_fifo.write_binary[2]"]
reason = "Gray-coded FIFO pointers, one synchronizer a bit; the top bit of a Gray count equals that of its binary count, and synthesis keeps the two in one register"

[[crossing]]
scheme = "synchroniser"
from = ["core.spi.write_toggle", "core.spi.read_toggle", "core.spi.write_discarded", "core.registers.read_acknowledge", "core.slots.port_open"]
reason = "toggle handshakes of the SPI requests, the discarded-write flag, the read acknowledge and the sample port's open level, each a single bit through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["core.capture_a.sample_fifo.entries", "core.capture_b.sample_fifo.entries"]
to = ["core.slots.raw_a_i0", "core.slots.raw_a_i1", "core.slots.raw_a_q0", "core.slots.raw_a_q1", "core.slots.raw_b_i0", "core.slots.raw_b_i1", "core.slots.raw_b_q0", "core.slots.raw_b_q1"]
reason = "sample FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["core.symbols.symbol_fifo.entries"]
to = ["core.symbols.sym_data", "core.symbols.sym_sync"]
reason = "symbol FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["core.spi.write_data", "core.spi.write_address", "core.spi.read_address"]
to = ["core.registers.write_data_held", "core.registers.write_address_held", "core.registers.read_address_held"]
reason = "request words held in the SPI port from before the request toggle, taken by the core when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["core.registers.read_data"]
to = ["core.spi.transmit_shift"]
reason = "read data held in the register file from before the acknowledge toggle, loaded into the shift register after the synchronized acknowledge"
