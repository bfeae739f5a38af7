# generated from signoff/quetta.toml by make signoff/quetta_extra_drc.toml: only [decks] differs
include = "signoff/quetta.limits.toml"
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/ihp-sg13g2/quetta/base"
final = "build/flow/results/ihp-sg13g2/quetta/base/6_final.odb"

[files]
synth = "build/flow/results/ihp-sg13g2/quetta/base/1_2_yosys.v"
odb = "$final"
gds = "$results/quetta_chip.gds"

# pins whose Liberty limits no cell meets
[[timing.macro_pin]]
name = ["u_core/gen_bank*.u_slice/u_sram/u_macro/A_DOUT*"]
reason = "the kit's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a 1 pF unit, 64 fF written in farads; the capture registers sit under the pins, far below 64 fF"

[[timing.macro_pin]]
name = ["u_pad_panel_*/pad", "u_pad_led_en_*/pad", "u_pad_irq/pad", "u_pad_spi_miso/pad"]
reason = "the board loads of 6 pF and 10 pF exceed every kit output pad's own capacitance (0.7 to 2.6 pF) and 1.2 ns transition limits, though inside its delay tables"

[power]
mode = "func"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
reason = "asynchronous outside pins, each sampled by a two-flop synchronizer and used only after it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_receiver.u_fifo.write_gray", "u_core.u_receiver.u_fifo.write_binary[3]", "u_core.u_receiver.u_fifo.read_gray", "u_core.u_receiver.u_fifo.read_binary[3]", "u_core.u_receiver.overflow_toggle", "u_core.u_receiver.host_running"]
reason = "Gray-coded FIFO pointers (the binary top bit equals the Gray top bit and is merged by synthesis), the overflow toggle and the host-side running level, each through two flops"

[[crossing]]
modes = ["func"]
scheme = "reset"
from = ["rst_n", "u_core.u_registers.rx_reset"]
reason = "the pad reset and the receiver reset bit assert asynchronously and release through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_receiver.u_fifo.words"]
reason = "FIFO words are written in the host domain and read only at entries that the synchronized write pointer shows as full"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "flip-flops become scan flip-flops at the floorplan and the chains are stitched after placement; the scan-out muxes in front of panel_data[7:0] get the chain tails then"

[decks]
extra_rules = true
