# Ingwiller-FCS sign-off configuration

include = ["signoff/fcs.limits.toml", "signoff/fcs.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/fcs/1_synth.v"
odb = "build/fcs/6_final.odb"
gds = "build/fcs/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fcs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcs_shift.sdc"]

# Macros, with the project's own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into chains by the flow"

# Crossings between cfg_clk and clk, and the raw resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "each raw reset enters only the two-stage reset synchroniser of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request", "u_regs.cfg_ack"]
gated_by = ["u_core_reset.released", "u_core_reset.reset_cycles", "u_port_reset.released", "u_port_reset.reset_cycles"]
reason = "the four-phase request and acknowledge of the register port, each through a two-stage synchroniser; the acknowledge's is cleared by the port's synchronised reset, and the request's has no reset, so that it follows the port through a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.request_addr", "u_cfg_port.request_we", "u_cfg_port.request_wdata"]
reason = "held stable in cfg_clk registers from before the request rises until the acknowledge returns; the core uses them only after its request synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_rdata"]
reason = "changes only at a register access, which the core performs only while its acknowledge is low and its reset is released, so it is stable while the acknowledge is high, through a core reset too; captured on cfg_clk only after the acknowledge synchroniser"

# Structure
[[allow]]
what = "unread_input"
names = ["ftl_data[88]", "ftl_data[89]", "ftl_data[90]", "ftl_data[91]", "ftl_data[92]", "ftl_data[93]", "ftl_data[94]", "ftl_data[95]", "ftl_data[96]", "ftl_data[97]", "ftl_data[98]", "ftl_data[99]", "ftl_data[100]", "ftl_data[101]", "ftl_data[102]", "ftl_data[103]", "ftl_data[104]", "ftl_data[105]", "ftl_data[106]", "ftl_data[107]", "ftl_data[108]", "ftl_data[109]", "ftl_data[110]", "ftl_data[111]", "ftl_data[112]", "ftl_data[113]", "ftl_data[114]", "ftl_data[115]", "ftl_data[116]", "ftl_data[117]", "ftl_data[118]", "ftl_data[119]"]
reason = "descriptor bits [119:88] are ignored by the interface guide (Descriptor format)"

[[allow]]
what = "unread_input"
names = ["sts_data[23]", "sts_data[24]", "sts_data[25]", "sts_data[26]", "sts_data[27]", "sts_data[1]", "sts_data[2]", "sts_data[3]", "sts_data[4]", "sts_data[5]", "sts_data[6]", "sts_data[7]", "sts_data[8]", "sts_data[9]", "sts_data[10]", "sts_data[11]", "sts_data[12]", "sts_data[13]", "sts_data[14]", "sts_data[15]"]
reason = "status bits [27:23] and [15:1] are ignored by the interface guide (Status port)"

[[allow]]
what = "constant_output"
names = ["iss_data[95]", "iss_data[64]", "iss_data[65]", "iss_data[66]", "iss_data[67]", "iss_data[68]", "iss_data[69]", "iss_data[70]", "iss_data[71]", "iss_data[72]", "iss_data[73]", "iss_data[74]", "iss_data[75]", "iss_data[76]", "iss_data[77]", "iss_data[78]", "iss_data[79]"]
reason = "command bits [95] and [79:64] are zero in every command of the interface guide (Command format): the four opcodes need only bits [94:93]"
