include = "signoff/imd.limits.toml"
design = "design.json"
# Twice the tools' time-outs. In the route-05 whole run the proof that sets mutant 9 aside left no
# result and the mutant stayed a survivor; the same proof took 20 s in a run of the function checks alone.
patience = 2

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/imd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/imd_shift.sdc"]

# Test-mode budgets of the project's own. The scan ports carry no data in func but keep the input
# stream's budgets there, and in shift the tester allows a quarter of the 40 ns period. The streams
# keep their func budgets in shift.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[timing.macro_pin]]
name = ["u_*.u_macro/A_DOUT*"]
reason = "the kit's RAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library whose loads are in pF, a limit no load meets; its tables end at 0.064 pF"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream_out.write_gray", "u_stream_out.read_gray", "u_stream_out.read_binary[3]"]
reason = "Gray pointers of the result FIFO, each into a two-flop synchronizer of the other domain; the top bit of the read pointer is the same in Gray and binary, and synthesis may keep it under either name"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream_out.core_request", "u_stream_out.core_ack", "u_stream_out.fabric_request", "u_stream_out.fabric_ack", "u_stream_out.u_core_request_sync.sync_stage2"]
reason = "flush request and acknowledge of each side, and the fabric side's synchronized copy of the core request sent back as its echo, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_stream_out.memory_data", "u_stream_out.memory_last", "u_stream_out.memory_user"]
reason = "FIFO words, read on fabric_clk only where the synchronized write pointer shows them written; the pointer is published a core cycle after the write, and neither words nor pointer take the core reset, which clears the pointer only in the flush handshake once the echo of the core request shows the fabric side no longer reading"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
reason = "asynchronous reset ports, released through the two-flop reset synchronizer of their own domain"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "fabric_rst_n"]
reason = "in shift mode scan_mode bypasses the reset synchronizers and the tester holds both resets inactive"

[[allow]]
what = "latch"
names = ["lockup_0"]
reason = "scan lockup latch between the fabric_clk and core_clk parts of chain 0, added when the chains are stitched"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at floorplan and the chains are stitched in the layout; scan_out is tied low in the RTL"
