include = "signoff/leman_vps.limits.toml"
design = "design.json"
patience = 4

# The tile's results folder; CI points it at its own tile run.
[vars]
tile_work = "build/vps_tile"

[files]
synth = "build/leman_vps/results/asap7/leman_vps/base/1_2_yosys.v"
odb = "build/leman_vps/results/asap7/leman_vps/base/6_final.odb"
gds = "build/leman_vps/results/asap7/leman_vps/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/leman_vps.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/leman_vps.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "vps_tile"
lef = "$tile_work/results/asap7/vps_tile/base/vps_tile.lef"
gds = "$tile_work/results/asap7/vps_tile/base/6_final.gds"
lib = { slow = "$tile_work/views/vps_tile_ss.lib", typical = "$tile_work/views/vps_tile_tt.lib", fast = "$tile_work/views/vps_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are added in the layout, which continues each chain from its last tile over the top's own flops to scan_out"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_res_tdata[48]", "m_res_tdata[49]", "m_res_tdata[50]", "m_res_tdata[51]", "m_res_tdata[52]", "m_res_tdata[53]", "m_res_tdata[54]", "m_res_tdata[55]",
         "m_res_tdata[56]", "m_res_tdata[57]", "m_res_tdata[58]", "m_res_tdata[59]", "m_res_tdata[60]", "m_res_tdata[61]", "m_res_tdata[62]", "m_res_tdata[63]"]
reason = "a residual is a complex 24-bit sample in bits 47:0 of the 64-bit beat (real 23:0, imaginary 47:24); vps_res_egress drives 63:48 with zeros (interface specification, Ports of leman_vps)"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), never EXOKAY or DECERR, so bit 0 of both responses is 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words and the slave takes the word address from bits 11:2; bits 1:0 select a byte within the word, which a 32-bit AXI4-Lite bus leaves to WSTRB, as the interface specification has it (Ports of leman_vps)"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "no register has a writable field in byte lane 3 (RHO 23:0, CTRL and STATUS bits 0 to 9, NB and NS 7:0), so vps_regs never reads write data 31:24 or its strobe"

[[allow]]
what = "unread_input"
names = ["s_vis_tdata[48]", "s_vis_tdata[49]", "s_vis_tdata[50]", "s_vis_tdata[51]", "s_vis_tdata[52]", "s_vis_tdata[53]", "s_vis_tdata[54]", "s_vis_tdata[55]",
         "s_vis_tdata[56]", "s_vis_tdata[57]", "s_vis_tdata[58]", "s_vis_tdata[59]", "s_vis_tdata[60]", "s_vis_tdata[61]", "s_vis_tdata[62]", "s_vis_tdata[63]"]
reason = "a visibility is a complex 24-bit sample in bits 47:0 of the 64-bit beat; bits 63:48 are ignored (interface specification, Ports of leman_vps)"

# CROSSINGS
# axil_clk is clk divided by two outside the block, rising edges aligned at
# the pins within 20 ps, and the SDC times every path between the two clocks
# as synchronous, with the 20 ps added to the hold uncertainty (specification,
# Clocks and resets). One access at a time crosses as a four-phase handshake
# on levels, so no pulse crosses. Each entry names the registers that launch
# one side of it.
[[crossing]]
scheme = "other"
from = ["u_axil_slave.req", "u_axil_slave.req_write", "u_axil_slave.req_word", "u_axil_slave.req_wdata", "u_axil_slave.req_wstrb"]
reason = "request side on axil_clk: req is a level held until ack, and the request fields are loaded with it and held while it is high; timed as synchronous paths into vps_regs on clk"

[[crossing]]
scheme = "other"
from = ["u_regs.ack", "u_regs.ack_rdata", "u_regs.ack_error"]
reason = "acknowledge side on clk: ack is a level held until req falls, and the read data and error are written with the access and held while ack is high; timed as synchronous paths into the slave on axil_clk"

[[crossing]]
scheme = "other"
from = ["u_axil_slave.axil_rst_n"]
reason = "s_axil_aresetn registered on axil_clk and used in vps_regs as a synchronous clear of the acknowledge side, so no access is replayed after the slave's reset; timed as a synchronous path"

[[crossing]]
scheme = "other"
from = ["strip_rst_n"]
reason = "the control strip's copy of the core reset, two clk stages after rst_n, clears the slave's request, answers SLVERR to an access taken or pending while the core is in reset and, with its first stage, holds the slave's readies low while the core is in reset; timed as a synchronous path into the slave on axil_clk"

[[crossing]]
scheme = "other"
from = ["strip_stage_rst_n"]
reason = "the first stage of the control strip's copy of the core reset, one clk stage after rst_n, holds the slave's readies low from the s_axil_aclk edge before the core enters reset, so that none is high at an s_axil_aclk edge inside the reset; timed as a synchronous path into the slave on axil_clk"
