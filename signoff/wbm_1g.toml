# Sign-off configuration of the block wbm at its 1 GHz grade (make GRADE=1g)
# The RTL is the base's. The bench and workload run core_clk at 1.000 ns (designs/wbm_1g.json), and each mode
# gives the SDC the grade's period.
include = "signoff/wbm_1g.limits.toml"
design = "designs/wbm_1g.json"
patience = 4

[vars]
database = "build/flow_1g/final/wbm"

[files]
synth = "build/flow_1g/synth/wbm.v"
odb = "$database.odb"
gds = "$database.gds"

# The grade takes the base's place in the chip floorplan, so its outline, pins and ports are the base's
[frozen]
start = "build/flow/final/wbm.odb"
keep = ["outline", "pins", "pin_order", "ports"]
reason = "the 1 GHz grade drops into the 850 MHz base's place in the chip floorplan"

[[mode]]
name = "func"
sdc = ["constraints/wbm_func.sdc"]
vars = { WBM_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/wbm_shift.sdc"]
vars = { WBM_PERIOD_PS = "1000" }

# Macros: the kit's views, the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "cmd_data[3]", "cmd_data[4]", "cmd_data[5]", "cmd_data[6]", "cmd_data[7]", "cmd_data[26]", "cmd_data[27]", "cmd_data[28]", "cmd_data[29]", "cmd_data[30]", "cmd_data[31]", "cmd_data[112]", "cmd_data[113]", "cmd_data[114]", "cmd_data[115]", "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[120]", "cmd_data[121]", "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]"]
reason = "reserved command fields are ignored, and bresp[0] only tells OKAY from EXOKAY and SLVERR from DECERR, which the block treats alike"

# Constant outputs
[[allow]]
what = "constant_output"
names = [
  "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]",
  "axi_awaddr[8]", "axi_awaddr[9]", "axi_awaddr[10]", "axi_awaddr[11]", "axi_awburst[0]", "axi_awburst[1]", "axi_awlen[0]", "axi_awlen[1]",
  "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_awsize[0]", "axi_awsize[1]",
  "axi_awsize[2]", "cpl_data[14]", "cpl_data[15]", "cpl_data[16]", "cpl_data[17]", "cpl_data[18]", "cpl_data[19]", "cpl_data[20]",
  "cpl_data[21]", "cpl_data[22]", "cpl_data[23]", "cpl_data[24]", "cpl_data[25]", "cpl_data[26]", "cpl_data[27]", "cpl_data[28]",
  "cpl_data[29]", "cpl_data[30]", "cpl_data[31]", "cpl_data[32]", "cpl_data[33]", "cpl_data[34]", "cpl_data[35]", "cpl_data[36]",
  "cpl_data[37]", "cpl_data[38]", "cpl_data[39]", "cpl_data[40]", "cpl_data[41]", "cpl_data[42]", "cpl_data[43]", "cpl_data[44]",
  "cpl_data[45]", "cpl_data[46]", "cpl_data[47]", "cpl_data[48]", "cpl_data[49]", "cpl_data[50]", "cpl_data[51]", "cpl_data[52]",
  "cpl_data[53]", "cpl_data[54]", "cpl_data[55]", "cpl_data[56]", "cpl_data[57]", "cpl_data[58]", "cpl_data[59]", "cpl_data[60]",
  "cpl_data[61]", "cpl_data[62]", "cpl_data[63]", "cpl_data[64]", "cpl_data[65]", "cpl_data[66]", "cpl_data[67]", "cpl_data[68]",
  "cpl_data[69]", "cpl_data[70]", "cpl_data[71]", "cpl_data[72]", "cpl_data[73]", "cpl_data[74]", "cpl_data[75]", "cpl_data[76]",
  "cpl_data[77]", "cpl_data[78]", "cpl_data[79]", "cpl_data[112]", "cpl_data[113]", "cpl_data[114]", "cpl_data[115]", "cpl_data[116]",
  "cpl_data[117]", "cpl_data[118]", "cpl_data[119]", "cpl_data[121]", "cpl_data[123]", "cpl_data[124]", "cpl_data[125]", "cpl_data[126]",
  "cpl_data[127]",
]
reason = "fixed AXI burst fields (4 KiB aligned address, 128 beats of 32 bytes, INCR) and the completion's reserved, SQ head, phase and unused status bits, which the interface defines as constants"

# Clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_cdc.acknowledge", "u_csr_cdc.request"]
reason = "four-phase request and acknowledge between reg_clk and core_clk, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.u_stage2"]
to = ["u_csr_cdc.u_core_reset_flag.u_stage1", "u_csr_cdc.u_core_reset_flag.u_stage2"]
modes = ["func"]
reason = "the synchronised core_clk reset clears the register port's flag through its asynchronous pins only. The flag holds csr_ack low and reaches the reg_clk state through a two-flop synchroniser, which this search cannot see behind the reset pins, so the own check own_reset_flag traces it"

[[crossing]]
scheme = "qualified"
from = ["u_csr_cdc.request_write", "u_csr_cdc.request_addr", "u_csr_cdc.request_wdata"]
to = ["u_csr_cdc.reg_write", "u_csr_cdc.reg_addr", "u_csr_cdc.reg_wdata"]
reason = "the access fields are held from the request's rise until the acknowledge, and core_clk takes them only once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_csr_cdc.read_hold"]
to = ["u_csr_cdc.csr_rdata"]
reason = "read data is held in core_clk from the acknowledge until the request falls, and reg_clk takes it only once the synchronised acknowledge is seen"

[power]
mode = "func"
workload = "test=workload,period_ns=1.000"
