include = "signoff/rac.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rac_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ready", "u_ring_node.u_request_fifo.rd_gray", "u_ring_node.u_request_fifo.wr_gray",
        "u_ring_node.u_response_fifo.rd_gray", "u_ring_node.u_response_fifo.wr_gray",
        "u_ring_node.u_request_fifo.wr_binary[2]", "u_ring_node.u_response_fifo.wr_binary[2]"]
gated_by = ["u_ring_node.u_fifo_core_reset.rst_out", "u_ring_node.u_fifo_ring_reset.rst_out",
            "u_ring_node.u_request_fifo.g_*.seen", "u_ring_node.u_response_fifo.g_*.seen",
            "u_ring_node.u_request_fifo.g_*.up", "u_ring_node.u_response_fifo.g_*.up"]
reason = "core ready level and the FIFOs' Gray pointers, each into a two-flop synchronizer; the following side of each FIFO holds its synchronizers in reset until it has seen the leading side leave reset. Synthesis merges the top bit of each write pointer's binary and Gray counts, so that register goes by its binary name"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n", "u_ring_node.u_fifo_ring_reset.rst_out"]
reason = "both reset pins assert asynchronously and are released through reset synchronizers in each clock domain; the ring side's FIFO reset is resampled by the core side's leader synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_request_fifo.storage", "u_ring_node.u_response_fifo.storage"]
reason = "FIFO words, read only after the write pointer that covers them has passed its synchronizer"
