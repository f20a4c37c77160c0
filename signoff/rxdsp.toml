# Top level: implementation settings for sign-off
include = ["signoff/rxdsp.limits.toml", "signoff/rxdsp.sources.toml"]
design = "design.json"

# The top reads eight engines and eight memories flat, so every tool gets four times its time-out
patience = 4

# Build folder; a run on another tree passes -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/rxdsp/synth.v"
odb = "$build/rxdsp/6_final.odb"
gds = "$build/rxdsp/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxdsp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxdsp_shift.sdc"]

[[macro]]
name = "rxdsp_engine"
lef = "$build/rxdsp_engine/rxdsp_engine.lef"
gds = "$build/rxdsp_engine/6_final.gds"
lib = { slow = "$build/rxdsp_engine/rxdsp_engine_SS.lib", typical = "$build/rxdsp_engine/rxdsp_engine_TT.lib", fast = "$build/rxdsp_engine/rxdsp_engine_FF.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[sim]
models = ["sim/ICGx2_ASAP7_75t_L.sv", "sim/AO22x2_ASAP7_75t_L.v", "sim/INVx1_ASAP7_75t_L.v"]
# The clk_cfg divider is a flip-flop on clk_core. With no delay on any flip-flop, the clk_cfg edge
# that it makes and the new outputs of the clk_core registers come in the same instant, and the
# clk_cfg registers take the new values: the coefficient reads of the tests axi_coef and sleep then
# failed on both netlists (run T7). In silicon the clk_cfg tree is balanced to clk_core's, and hold
# from clk_core into clk_cfg registers is met at every corner. Every flip-flop's output therefore
# changes 20 ps after its clock edge, the divider's after 1 ps.
delay_ps = {"DFF*" = 20, "SDF*" = 20, "u_clocking.divider_reg" = 1}

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched by location after the first global placement; the RTL declares the scan ports and ties their outputs low"

# Clock-domain crossings (specification, Converter FIFO and Resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_converter_fifo.write_gray[*]_reg"]
reason = "the FIFO's write pointer crosses to clk_core in Gray code through a two-register synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_converter_fifo.read_gray[*]_reg"]
reason = "the FIFO's read pointer crosses to clk_adc in Gray code through a two-register synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_round_control.accept_reg"]
reason = "the accept level, which changes only between blocks of converter words, crosses to clk_adc through a two-register synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "asserted asynchronously and released through the clk_core reset synchronizer and the FIFO's read-side one"

[[crossing]]
scheme = "reset"
from = ["rst_adc_n"]
reason = "asserted asynchronously and released through the FIFO's read-side and write-side reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
reason = "asserted asynchronously and released through the divider's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clocking.u_fifo_write_reset.rst_out_n_reg"]
reason = "the FIFO's write-side reset reaches clk_core only through the write-ready synchronizer, which holds the read side empty until the write side has left its reset"

[[crossing]]
scheme = "qualified"
from = ["u_converter_fifo.entries[*][*]_reg"]
to = ["u_converter_fifo.word_data[*]_reg"]
reason = "an entry is read only after the write pointer that covers it has passed its synchronizer, two clk_core cycles after the write"

# Register interface: word-aligned full-word writes, no register bit above 26 but bit 31, and every
# response OKAY (interface specification, Registers)
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is word aligned, so the byte offset in the two lowest address bits is not decoded"

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb"]
reason = "wstrb is ignored: every write is a full word"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]"]
reason = "no register has a bit from 27 to 30, and bits that a register does not list ignore writes"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every response is OKAY, including reads and writes outside the register map"

# coef_ack falls one clk_core cycle after coef_req, before the next clk_cfg edge, so the AXI slave's
# release state never sees it still high
[[coverage.exclude]]
module = "rxdsp_config"
text = ["if (!coef_ack) begin"]
reason = "coef_ack falls in the clk_core cycle after coef_req falls, which is before the next clk_cfg edge, so the release state always finds it low"

# Die outline frozen with the RTL: four engines, three channels and two margins wide, two engines,
# the spine and two edge margins high (specification, Floorplan)
[[goal]]
figure = "die_width_um"
max = 376.272

[[goal]]
figure = "die_height_um"
max = 268.920
