# ------------------------------------------------------------------------------
# tls_record_engine_eco1.toml    sign-off configuration of functional ECO 1
# ------------------------------------------------------------------------------

include = "signoff/tls_record_engine.limits.toml"
name    = "tls_record_engine_eco1"
design  = "eco/tls_record_engine_eco1.json"

[files]
synth = "build/flow/results/asap7/tls_record_engine/eco1/1_2_yosys.v"
odb   = "build/flow/results/asap7/tls_record_engine/eco1/6_final.odb"
gds   = "build/flow/results/asap7/tls_record_engine/eco1/6_final.gds"

# ------------------------------------------------------------------------------
# Release 1.1's final database as the start
# ------------------------------------------------------------------------------

# The ECO adds cells and wires only. Every start cell keeps its place, the
# clock tree keeps its cells and sinks, and the outline and pins stay.
[frozen]
start  = "build/flow/results/asap7/tls_record_engine/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_context_controller.u_key_table.key_installed*", "u_context_controller.u_key_table.handle_installed*",
          "eco1_clkbuf_leaf_*",
          "_106920_", "_106921_", "_106922_", "_106923_", "_106924_", "_108019_", "_108020_", "_108021_",
          "_108022_", "_108023_", "_108024_", "_108025_", "_108026_", "_108027_", "_108028_", "_108029_",
          "_108040_", "_108041_", "_108042_", "_108043_", "_108044_", "_108051_", "_108052_", "place4709",
          "place5352", "place6850", "place6873"]
reason = "The 256 key-installed flops and the flop that holds the flag of the command's handle are new sinks of the tree, on 17 new leaf buffers (eco1_clkbuf_leaf_*) hung beside free leaves of the register tree. The 27 cells named by number are the gates of the old next-state cones of command_state[1], command_state[3], command_state[5] and command_error that the ECO left without a load and swept (eco/eco1_insert.py, report 5_0_eco1_insert.rpt)."

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 1500

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "die_area_um2"
min    = 37287
max    = 37288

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
# Hand-off views of the ECO, committed and rebuilt by make eco1-views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/eco1/tls_record_engine.lef"
built     = "build/views_eco1/tls_record_engine.lef"

[[rebuilt]]
committed = "views/eco1/tls_record_engine_*.lib"
built     = "build/views_eco1/tls_record_engine_*.lib"
