include = "signoff/texel_cache.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/texel_cache/base/1_2_yosys.v"
odb = "build/flow/results/asap7/texel_cache/base/6_final.odb"
gds = "build/flow/results/asap7/texel_cache/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplanning and are stitched into 16 chains after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside, each released through the reset synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in scan shift both reset synchronizers run on clk through the test clock multiplexer, and the resets stay asynchronous"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_port.core_ack", "u_register_port.request_synced"]
reason = "four-phase handshake between reg_clk and clk, each level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.command_write", "u_register_port.command_word", "u_register_port.command_wdata", "u_register_port.read_data"]
reason = "command and read data are held while the request is high and are captured only after the handshake level has passed its synchronizer"
