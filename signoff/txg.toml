# Transmit gather translator: sign-off configuration
include = ["signoff/txg.limits.toml", "signoff/txg.sources.toml"]
name = "txg"
design = "design.json"

# Time-outs
# The clock check reads every register's arrival one pin at a time, which on 23,700 registers
# ran past its default time-out once.
patience = 3

[files]
synth = "build/synth/txg.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# Release 1.0's outline and pins
# Every release is laid out on release 1.0's floorplan, so the die, core, ports and pin shapes
# must equal those of its pin stage. signoff/txg_1.0_pins.def holds them, written from that
# stage by flow/frozen_reference.sh, so a clean checkout needs no build of release 1.0.
[frozen]
start = "signoff/txg_1.0_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip top keeps release 1.0's outline, ports, pin shapes and pin order; later releases are laid out again on its floorplan"

# M7 stack
# The setup script writes the technology LEF and the extraction rules without M8, M9, V7 and V8.
[platform]
lef = ["build/platform/lef/asap7_tech_1x_201209.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"]
gds = ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
       "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds",
       "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds"]

[[corner]]
name = "SS"
role = "slow"
rcx = "build/platform/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/platform/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/platform/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/txg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txg_shift.sdc"]

# Macros with the project's own models
# The shipped register file models have other ports than the LEF, so each macro has a model
# written from its LEF pins.
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in and the sixteen chains stitched by the layout flow"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ev_rst_n"]
modes = ["func"]
reason = "each reset enters only through the two-flop reset synchronizer of its own domain"

# Event port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_event.event_read_gray_reg", "u_event.event_write_gray_reg",
        "u_event.resume_read_gray_reg", "u_event.resume_write_gray_reg"]
reason = "Gray-coded FIFO pointers, each bit into a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage1", "u_event_reset.stage1"]
modes = ["func"]
reason = "each domain's synchronized reset also clears its side of the event FIFOs in the other domain through a two-flop synchronizer there"

[[crossing]]
scheme = "qualified"
from = ["u_event.event_slot"]
to = ["u_event.evt_out_data"]
reason = "event FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_event.resume_slot"]
to = ["u_event.resume_queue"]
reason = "resume FIFO words, read only where the synchronized write pointer shows them written"

# Reserved fields
[[allow]]
what = "unread_input"
names = ["desc_data", "ats_rsp_data", "evt_in_data"]
reason = "the reserved bits of the descriptor beat, the ATS response and the resume command are ignored, as the interface specification says"
