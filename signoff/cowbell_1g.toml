include = "signoff/cowbell_1g.limits.toml"
design = "design_1g.json"

# TIME-OUTS
# The grade has A0's size, constraints and ports, so its timing audit is taken to last as long as
# A0's, whose audit at SS ended after 59 minutes here and 66 minutes on another machine of the same
# kind (runs/audit_time.rst). The grade's own whole run here, on a quiet machine, took 52.0 and 48.7
# minutes. Four times the time-outs leaves 240 minutes.
patience = 4

# The layout folder and the synthesized netlist can be pointed at saved copies (-D layout=FOLDER
# -D netlist=FILE), so that the flow may go on while a long run reads them.
[vars]
layout = "build/cowbell_1g/route/final"
netlist = "build/cowbell_1g/synth/cowbell.v"

[files]
synth = "$netlist"
def = "$layout/cowbell.def"
gds = "$layout/cowbell.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/1g/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1g/shift.sdc"]

# SCAN PORTS IN THE FUNCTIONAL MODE
# The limits budget the scan ports in the shift mode only. In the functional mode scan_en is held at 0,
# and the ports keep the north and east ports' budget so that nothing is left unconstrained.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# PORT BITS WITHOUT A FUNCTION
# The command link's op field never carries 4 to 7, so its top bit is low, and bits 63:38 are reserved.
[[allow]]
what = "constant_output"
names = [
  "ch*_cmd_data[2]", "ch*_cmd_data[38]", "ch*_cmd_data[39]", "ch*_cmd_data[40]", "ch*_cmd_data[41]",
  "ch*_cmd_data[42]", "ch*_cmd_data[43]", "ch*_cmd_data[44]", "ch*_cmd_data[45]",
  "ch*_cmd_data[46]", "ch*_cmd_data[47]", "ch*_cmd_data[48]", "ch*_cmd_data[49]",
  "ch*_cmd_data[50]", "ch*_cmd_data[51]", "ch*_cmd_data[52]", "ch*_cmd_data[53]",
  "ch*_cmd_data[54]", "ch*_cmd_data[55]", "ch*_cmd_data[56]", "ch*_cmd_data[57]",
  "ch*_cmd_data[58]", "ch*_cmd_data[59]", "ch*_cmd_data[60]", "ch*_cmd_data[61]",
  "ch*_cmd_data[62]", "ch*_cmd_data[63]"
]
reason = "op values 4 to 7 are never sent and command bits 63:38 are reserved (interface specification, Command link)"

# Descriptor bits 127:55 and the completion link's bits 15:8 are reserved.
[[allow]]
what = "unread_input"
names = [
  "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]",
  "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]", "desc_data[64]",
  "desc_data[65]", "desc_data[66]", "desc_data[67]", "desc_data[68]", "desc_data[69]",
  "desc_data[70]", "desc_data[71]", "desc_data[72]", "desc_data[73]", "desc_data[74]",
  "desc_data[75]", "desc_data[76]", "desc_data[77]", "desc_data[78]", "desc_data[79]",
  "desc_data[80]", "desc_data[81]", "desc_data[82]", "desc_data[83]", "desc_data[84]",
  "desc_data[85]", "desc_data[86]", "desc_data[87]", "desc_data[88]", "desc_data[89]",
  "desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]",
  "desc_data[95]", "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]",
  "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]", "desc_data[104]",
  "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]",
  "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]",
  "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]",
  "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]",
  "desc_data[125]", "desc_data[126]", "desc_data[127]",
  "ch*_rb_data[8]", "ch*_rb_data[9]", "ch*_rb_data[10]", "ch*_rb_data[11]", "ch*_rb_data[12]",
  "ch*_rb_data[13]", "ch*_rb_data[14]", "ch*_rb_data[15]"
]
reason = "descriptor bits 127:55 and completion bits 15:8 are reserved (interface specification, Descriptor and Completion link)"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin enters only the first stage of its own two-stage synchronizer (plan, Resets)"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset_sync.second_stage"]
modes = ["func"]
reason = "the synchronized ring reset enters the register block's own synchronizer on the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_ctrl.rst", "u_regs.ack", "u_ring_node.req"]
reason = "level handshake of the register ring and the stretched core reset, each through sync_2ff (plan, Crossing)"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.addr", "u_ring_node.wdata", "u_ring_node.write"]
reason = "held stable while req is high; the register block uses them only after req's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata", "u_regs.error"]
reason = "loaded as ack rises and kept through a core reset until the next access, which starts only after ack has fallen; the ring node takes them only after ack's synchronizer"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

# TEST
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by placement"

# Both ends of the DIES range are built whatever the RTL default is. With the main bench at 4, the
# bench at 4 takes other seeds of the random runs instead of repeating its deadlock and merge runs.
[[extra_bench]]
top = "cowbell_tb"
files = ["tb/cowbell_tb_pkg.sv", "tb/handshake_checker.sv", "tb/channel_sequencer.sv", "tb/channel_decoder.sv", "tb/ftl_driver.sv", "tb/stream_monitor.sv", "tb/ring_master.sv", "tb/cowbell_tb.sv"]
inc = ["tb"]
defines = ["COWBELL_DIES=4"]
timescale = "1ns/1ps"
plusargs = ["+test=mix +seed=3", "+test=mix +seed=4", "+test=backpressure +seed=2"]

[[extra_bench]]
top = "cowbell_tb"
files = ["tb/cowbell_tb_pkg.sv", "tb/handshake_checker.sv", "tb/channel_sequencer.sv", "tb/channel_decoder.sv", "tb/ftl_driver.sv", "tb/stream_monitor.sv", "tb/ring_master.sv", "tb/cowbell_tb.sv"]
inc = ["tb"]
defines = ["COWBELL_DIES=8"]
timescale = "1ns/1ps"
plusargs = ["+test=deadlock", "+test=merge+pair_join", "+test=mix +seed=3"]
