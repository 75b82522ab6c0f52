include = "signoff/exu_asap7.limits.toml"
design = "designs/exu_asap7.json"
patience = 4

[files]
synth = "build/flow/asap7/1_synth.v"
odb = "build/flow/asap7/final.odb"
gds = "build/flow/asap7/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/exu_asap7.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exu_asap7.shift.sdc"]

# ring handshake: one bit each way through sync_2ff
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.node_req_q"]
reason = "ring request into the core clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.resp_ack_q"]
reason = "core acknowledge into the ring clock domain"

# data held stable while its handshake bit is up
[[crossing]]
scheme = "qualified"
from = ["u_ring.node_write_q", "u_ring.node_addr_q", "u_ring.node_wdata_q"]
reason = "access held by the ring node until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ring.resp_rdata_q", "u_ring.resp_status_q"]
reason = "response held by the responder until the request falls"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
gated_by = ["u_*_reset*.sync_stage2", "u_*_reset*.pulse_stage2"]
reason = "asynchronous reset pins into reset_sync in each domain; a pulse that the pin stage missed holds the synchronous reset and the port gate through the last stages of the same synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode passes the reset pins straight through reset_sync"

[[crossing]]
scheme = "static"
from = ["ring_node_id"]
reason = "strap fixed by the integration, read by the ring node and the ID register"

# scan chains are stitched after placement; the RTL declares the ports and ties scan_out low
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight scan chains are stitched by location after global placement"

# design faults planted in a copy, each of which the bench must catch
[[fault]]
patch = "tests/cases/faults/add_carry_fold.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/right_shift_out.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/product_sign.patch"
fails = "bench"
