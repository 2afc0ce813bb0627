include = "signoff/saurashtra_sc_1200.limits.toml"
design = "design_1200.json"
patience = 3

[vars]
build = "build/grade_1200"

[files]
synth = "$build/synth/saurashtra_sc.v"
def = "$build/flow/results/asap7/saurashtra_sc/eco/6_final.def"
gds = "$build/flow/results/asap7/saurashtra_sc/eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/saurashtra_sc_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saurashtra_sc_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.sync_q"]
modes = ["func"]
reason = "core reset, asserted at any time and released through its own two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_bridge.u_reset_sync.sync_q"]
modes = ["func"]
reason = "register port reset, asserted at any time and released through its own two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "both resets are held inactive while the chains shift, and no chain passes a reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.state[0]"]
to = ["u_regs.u_request_sync.sync_q"]
reason = "request level of the four-phase handshake, driven straight from the bridge's state flop"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge_level", "u_regs.irq_level"]
to = ["u_bridge.u_acknowledge_sync.sync_q", "u_bridge.u_irq_sync.sync_q"]
reason = "acknowledge and interrupt levels from the register block, each from one flop"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_address", "u_bridge.hold_write", "u_bridge.hold_wdata"]
to = ["u_regs.command_address", "u_regs.command_write", "u_regs.command_wdata"]
reason = "held from the request until the acknowledge falls, and copied into the core's command registers only while the synchronized request is 1"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_bridge.reg_rdata"]
reason = "held by the core while the acknowledge is high, and loaded by the bridge on the synchronized acknowledge"

# PORT TIMING
[[timing.offset]]
name = ["u_hdr.entry_q*"]
reason = "the header bus's entry register is clocked ahead of the mean register arrival, from the tree's first level through a trunk of its own, so that hdr_in's hold against the mean arrival needs few hold buffers (plan, Header bus)"

# POWER
[power]
workload = "test=workload,period_ns=0.833,phase_ns=1.45"

# FAULTY MONITOR COPIES
[[fault]]
patch = "tests/cases/monitor/monitor_read_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/monitor/monitor_kept_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/monitor/charge_off_when_monitored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/monitor/charge_when_monitored.patch"
fails = "bench"
