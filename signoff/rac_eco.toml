include = "signoff/rac.limits.toml"
design = "design.json"

# The RTL and its synthesized netlist are the frozen design's, and the layout is the ECO's.
[files]
synth = "build/flow/1_synth.v"
odb = "build/eco/7_eco.odb"
gds = "build/eco/7_eco.gds"

# Against the database that the ECO copied from the flow, so a later flow run cannot move the reference.
[frozen]
start = "build/eco/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline"]

# UPDATED KIT
# The Liberty without the banned cells and the extraction rules with the raised wire capacitance, both written
# by make kit. The macros keep the kit's own views.
[[corner]]
name = "SS"
lib = ["build/kit/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/kit/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/kit/lib/NLDM/asap7sc7p5t_*_FF_nldm_*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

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
gated_by = ["u_ring_node.u_fifo_core_reset.rst_out", "u_ring_node.u_fifo_ring_reset.rst_out", "u_ring_node.u_ready_reset.rst_out",
            "u_ring_node.u_request_fifo.g_*.seen", "u_ring_node.u_response_fifo.g_*.seen",
            "u_ring_node.u_request_fifo.g_*.up", "u_ring_node.u_response_fifo.g_*.up"]
reason = "core ready level and the FIFOs' Gray pointers, each into a two-flop synchronizer; the following side of each FIFO holds its synchronizers in reset until it has seen the leading side leave reset, and the core ready synchronizer is held clear from the fall of rst_n until the ring domain releases it. Synthesis merges the top bit of each write pointer's binary and Gray counts, so that register goes by its binary name"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n", "u_ring_node.u_fifo_ring_reset.rst_out"]
reason = "both reset pins assert asynchronously and are released through reset synchronizers in each clock domain; the ring side's FIFO reset is resampled by the core side's leader synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_request_fifo.storage", "u_ring_node.u_response_fifo.storage"]
reason = "FIFO words, read only after the write pointer that covers them has passed its synchronizer"

# NETLIST STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from clk flops to ring_clk flops, added by the scan stitching"

[[allow]]
what = "constant_output"
names = ["vd_tdata[2]", "vd_tdata[5]", "vd_tdata[69]"]
reason = "the request classes (codes 0 to 3, 8 and 9) never set bit 2 of the class code, and the verdict layout's tap bit is 0 in lane 0 and 1 in lane 1"

[[allow]]
what = "unread_input"
names = ["rq_tdata[192]", "rq_tdata[193]", "rq_tdata[194]", "rq_tdata[195]", "rq_tdata[196]", "rq_tdata[197]", "rq_tdata[198]", "rq_tdata[199]", "rq_tdata[200]", "rq_tdata[201]", "rq_tdata[202]", "rq_tdata[203]", "rq_tdata[204]", "rq_tdata[205]", "rq_tdata[206]", "rq_tdata[207]", "rq_tdata[208]", "rq_tdata[209]", "rq_tdata[210]", "rq_tdata[211]", "rq_tdata[212]", "rq_tdata[213]", "rq_tdata[214]", "rq_tdata[215]", "rq_tdata[216]", "rq_tdata[217]", "rq_tdata[218]", "rq_tdata[219]", "rq_tdata[220]", "rq_tdata[221]", "rq_tdata[222]", "rq_tdata[223]", "rq_tdata[224]", "rq_tdata[225]", "rq_tdata[226]", "rq_tdata[227]", "rq_tdata[228]", "rq_tdata[229]", "rq_tdata[230]", "rq_tdata[231]", "rq_tdata[232]", "rq_tdata[233]", "rq_tdata[234]", "rq_tdata[235]", "rq_tdata[236]", "rq_tdata[237]", "rq_tdata[238]", "rq_tdata[239]", "rq_tdata[240]", "rq_tdata[241]", "rq_tdata[242]", "rq_tdata[243]", "rq_tdata[244]", "rq_tdata[245]", "rq_tdata[246]", "rq_tdata[247]", "rq_tdata[248]", "rq_tdata[249]", "rq_tdata[250]", "rq_tdata[251]", "rq_tdata[252]", "rq_tdata[253]", "rq_tdata[254]", "rq_tdata[255]",
         "rs_tdata[192]", "rs_tdata[193]", "rs_tdata[194]", "rs_tdata[195]", "rs_tdata[196]", "rs_tdata[197]", "rs_tdata[198]", "rs_tdata[199]", "rs_tdata[200]", "rs_tdata[201]", "rs_tdata[202]", "rs_tdata[203]", "rs_tdata[204]", "rs_tdata[205]", "rs_tdata[206]", "rs_tdata[207]", "rs_tdata[208]", "rs_tdata[209]", "rs_tdata[210]", "rs_tdata[211]", "rs_tdata[212]", "rs_tdata[213]", "rs_tdata[214]", "rs_tdata[215]", "rs_tdata[216]", "rs_tdata[217]", "rs_tdata[218]", "rs_tdata[219]", "rs_tdata[220]", "rs_tdata[221]", "rs_tdata[222]", "rs_tdata[223]", "rs_tdata[224]", "rs_tdata[225]", "rs_tdata[226]", "rs_tdata[227]", "rs_tdata[228]", "rs_tdata[229]", "rs_tdata[230]", "rs_tdata[231]", "rs_tdata[232]", "rs_tdata[233]", "rs_tdata[234]", "rs_tdata[235]", "rs_tdata[236]", "rs_tdata[237]", "rs_tdata[238]", "rs_tdata[239]", "rs_tdata[240]", "rs_tdata[241]", "rs_tdata[242]", "rs_tdata[243]", "rs_tdata[244]", "rs_tdata[245]", "rs_tdata[246]", "rs_tdata[247]", "rs_tdata[248]", "rs_tdata[249]", "rs_tdata[250]", "rs_tdata[251]", "rs_tdata[252]", "rs_tdata[253]", "rs_tdata[254]", "rs_tdata[255]"]
reason = "descriptor bits 255:192 are reserved or unused by the checks, and a log entry keeps bits 191:0 only"

# ECO FIGURES
# What the ECO changed against the frozen database, recorded with each run and not bounded.
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"
