include = "signoff/benguela_sga.limits.toml"
design = "design.json"

[files]
synth = "build/benguela_sga/synth/benguela_sga.v"
def = "build/benguela_sga/final/benguela_sga.def"
gds = "build/benguela_sga/final/benguela_sga.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["desc0_data[63:28]", "desc1_data[63:28]"]
reason = "reserved flag bits and the capture timestamp, which the block does not read"

[[crossing]]
scheme = "synchroniser"
from = ["hclk"]
reason = "host request and acknowledge handshake between hclk and clk_stat through two-flop synchronizers"

[[timing.macro_pin]]
name = ["*/addr0", "*/addr1", "*/wmask0"]
reason = "the SRAM Liberty limits the slew on address and mask pins to 0.04 ns, which no cell meets; their setup and hold tables are flat, so the design's 1.0 ns limit from the SDC applies"

# The divider flop is clocked ahead of the tree roots, so in a zero-delay
# netlist the divided clocks would rise after the core registers had updated.
# An equal delay on the three root muxes lets all three trees rise together.
[sim]
delay_ps = { "u_clock_gen.u_core_mux.u_mux2" = 100, "u_clock_gen.u_bank_mux.u_mux2" = 100, "u_clock_gen.u_stat_mux.u_mux2" = 100 }
