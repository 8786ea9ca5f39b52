include = "signoff/dabke_tcu.limits.toml"
design = "design.json"

[files]
synth = "build/top/results/asap7/dabke_tcu/base/1_2_yosys.v"
odb = "build/top/results/asap7/dabke_tcu/base/6_final.odb"
gds = "build/top/results/asap7/dabke_tcu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dabke_tcu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dabke_tcu.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by placement, after synthesis"

[[macro]]
name = "tcu_tile"
lef = "build/tile/abstract/tcu_tile.lef"
gds = "build/tile/results/asap7/tcu_tile/base/6_final.gds"
lib = { slow = "build/tile/abstract/tcu_tile_slow.lib", typical = "build/tile/abstract/tcu_tile_typical.lib", fast = "build/tile/abstract/tcu_tile_fast.lib" }

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

# register port: the host's 32-bit bus carries 24 bits of fields (doc/interface.rst, Registers)
[[allow]]
what = "unread_input"
names = ["reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable bit 5 to 7 (CONFIG 4:0 and 23:8, COMMAND 1:0, ERROR 4:0) or above 23, so those bits of a write are ignored"

[[allow]]
what = "constant_output"
names = ["reg_rdata[24]", "reg_rdata[26]", "reg_rdata[29]"]
reason = "only ID (0xDAB4_7C01) reads bits above 23, and these three are 0 in it"

# clock-domain crossings between reg_clk and clk, and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.stage1"]
reason = "rst_n is asynchronous and enters only the core's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.u_sync.stage1"]
reason = "reg_rst_n is asynchronous and enters only the register port's two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["regs_reset_n"]
to = ["u_regs.u_front.u_core_reset_sync.stage1"]
reason = "the core's reset, from its unit register, is synchronized into reg_clk so that the register port ignores an acknowledge while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_regs.u_front.request"]
reason = "the four-phase request and acknowledge of the register port, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_front.held_wdata", "u_regs.u_front.held_address", "u_regs.u_front.held_write"]
reason = "the request's fields are held from before request rises until the acknowledge is taken, and the core reads them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_regs.u_front.reg_rdata"]
reason = "read data is held in the core while acknowledge is high, and reg_rdata loads it only behind the synchronized acknowledge"
