include = "signoff/cowbell.limits.toml"
design = "design.json"

[files]
synth = "build/cowbell/synth/cowbell.v"
def = "build/cowbell/route/final/cowbell.def"
gds = "build/cowbell/route/final/cowbell.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN PORTS IN THE FUNCTIONAL MODE
# The limits budget the scan ports in the shift mode only. In the functional mode scan_en is held at 0,
# and the ports keep the north and east ports' budget so that nothing is left unconstrained.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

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

[[extra_bench]]
top = "cowbell_tb"
files = ["tb/cowbell_tb_pkg.sv", "tb/handshake_checker.sv", "tb/channel_sequencer.sv", "tb/channel_decoder.sv", "tb/ftl_driver.sv", "tb/stream_monitor.sv", "tb/ring_master.sv", "tb/cowbell_tb.sv"]
inc = ["tb"]
defines = ["COWBELL_DIES=4"]
timescale = "1ns/1ps"
plusargs = ["+test=deadlock", "+test=merge", "+test=mix +seed=3"]
