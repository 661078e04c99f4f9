# ------------------------------------------------------------------------------
# tls_record_engine_release12.toml    sign-off configuration of release 1.2
# ------------------------------------------------------------------------------

include = "signoff/tls_record_engine.limits.toml"
name    = "tls_record_engine_release12"
design  = "release12/tls_record_engine_release12.json"

[files]
synth = "build/flow_release12/results/asap7/tls_record_engine/base/1_2_yosys.v"
odb   = "build/flow_release12/results/asap7/tls_record_engine/base/6_final.odb"
gds   = "build/flow_release12/results/asap7/tls_record_engine/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tls_record_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tls_record_engine.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["seg_tkeep[0]"]
reason = "Every segment beat starts at lane 0, so the enable of lane 0 is always high."

# ------------------------------------------------------------------------------
# Scan, added after synthesis
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and the chains stitched after placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.*"]
modes  = ["func"]
reason = "rst_n is asynchronous and is released to clk through the core reset synchronizer."

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
to     = ["u_apb_reset_sync.*"]
modes  = ["func"]
reason = "apb_presetn is asynchronous and is released to apb_pclk through the APB reset synchronizer."

# Core reset state
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.*"]
reason = "The core reset state is a level from the last flop of the core reset synchronizer and is taken by a sync_2ff on apb_pclk."

# Handshake levels into clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_registers.command_request", "u_apb_registers.counter_ack"]
reason = "The command request and the counter acknowledge are levels from flops, each taken by a sync_2ff on clk."

# Handshake levels into apb_pclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_registers.u_core_port.port_busy", "u_apb_registers.u_core_port.port_ack",
          "u_apb_registers.u_core_port.counter_request"]
reason = "Port busy, port acknowledge and the counter request are levels from flops, each taken by a sync_2ff on apb_pclk."

# Command fields into clk
[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.cmd_opcode", "u_apb_registers.cmd_session", "u_apb_registers.cmd_key_handle",
          "u_apb_registers.data", "u_apb_registers.seq_lo", "u_apb_registers.seq_hi"]
to     = ["u_apb_registers.u_core_port.command_*"]
reason = "The APB side holds the command fields while the request is high. The core captures them through a clock gate that the synchronized request enables."

# Result into apb_pclk
[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.u_core_port.result_hold", "u_apb_registers.u_core_port.result_error"]
reason = "The core holds the result and its error flag while the port acknowledge is high. The APB side loads them only behind the synchronized acknowledge."

# Counter snapshot into apb_pclk
[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.u_core_port.counter_hold"]
reason = "The core holds the counter snapshot while the counter request is high. The APB side compares and mirrors it only behind the synchronized request."

# ------------------------------------------------------------------------------
# Hand-off views, committed and rebuilt by make release12-signoff
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/release12/tls_record_engine.lef"
built     = "build/views_release12/tls_record_engine.lef"

[[rebuilt]]
committed = "views/release12/tls_record_engine_*.lib"
built     = "build/views_release12/tls_record_engine_*.lib"
