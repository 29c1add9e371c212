include = "signoff/frondelite_ct.limits.toml"
design = "eco/ack_drop_sources/design.json"

[files]
synth = "build/ack_drop_sources/synth.v"
def = "build/ack_drop_sources/eco.def"
gds = "build/ack_drop_sources/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/frondelite_ct.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frondelite_ct.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
# copies of the kit views without internal power, timing unchanged (make check-views)
lib = { slow = "build/frondelite_ct/checks/views/fakeram_256x64.lib", typical = "build/frondelite_ct/checks/views/fakeram_256x64.lib", fast = "build/frondelite_ct/checks/views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]
# copies of the kit views without internal power, timing unchanged (make check-views)
lib = { slow = "build/frondelite_ct/checks/views/fakeram7_256x32.lib", typical = "build/frondelite_ct/checks/views/fakeram7_256x32.lib", fast = "build/frondelite_ct/checks/views/fakeram7_256x32.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
# copies of the kit views without internal power, timing unchanged (make check-views)
lib = { slow = "build/frondelite_ct/checks/views/fakeregfile_128x64.lib", typical = "build/frondelite_ct/checks/views/fakeregfile_128x64.lib", fast = "build/frondelite_ct/checks/views/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]
# copies of the kit views without internal power, timing unchanged (make check-views)
lib = { slow = "build/frondelite_ct/checks/views/fakeregfile_32x46.lib", typical = "build/frondelite_ct/checks/views/fakeregfile_32x46.lib", fast = "build/frondelite_ct/checks/views/fakeregfile_32x46.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[allow]]
what = "constant_output"
names = ["cpl_data[59]", "cpl_data[60]", "cpl_data[61]", "cpl_data[62]", "cpl_data[63]"]
reason = "the completion word is 59 bits; the interface specification fixes bits 63:59 at zero"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_core.config_ack", "u_ring.u_core.status_ack", "u_ring.u_registers.config_req", "u_ring.u_registers.status_req"]
reason = "four-phase request and acknowledge levels between the ring node and the core, each through a two-flop ct_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage"]
reason = "ring reset pin, synchronized on assertion and release"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage"]
reason = "core reset pin, synchronized on assertion and release"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_core.status_word"]
to = ["u_ring.u_registers.status_copy"]
reason = "status word held by the core while its acknowledge is up; the ring loads its copy only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_registers.config_word"]
to = ["u_ring.u_core.class_strict", "u_ring.u_core.resume", "u_ring.u_core.depth_enable", "u_ring.u_core.depth_queue", "u_ring.u_core.depth_held", "u_ring.u_core.u_depth_gate.u_cell.ENA", "u_ring.u_core.drop_sources"]
reason = "configuration word held by the ring while its request is up; the core loads it, and drops its held depth sample through the sample's clock gate, only on the synchronized request"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ring_rst_n"]
reason = "in scan mode the reset synchronizers are bypassed and each reset pin drives its domain directly; shift mode carries no functional data"

# release 1.2's routed, repaired database, as make layout rebuilds it
[frozen]
start = "build/frondelite_ct/repair.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_ring.u_core.drop_seen*",
  "u_ring.u_core.drop_sources*",
  "u_ring.u_core.status_word*119*",
  "u_ring.u_core.status_word*120*",
  "u_ring.u_core.status_word*121*",
  "u_ring.u_core.status_word*122*",
  "u_ring.u_core.status_word*123*",
  "u_ring.u_core.status_word*124*",
  "u_ring.u_core.status_word*125*",
  "u_ring.u_core.status_word*126*",
  "u_ring.u_core.status_word*127*",
  "u_ring.u_registers.status_copy*119*",
  "u_ring.u_registers.status_copy*120*",
  "u_ring.u_registers.status_copy*121*",
  "u_ring.u_registers.status_copy*122*",
  "u_ring.u_registers.status_copy*123*",
  "u_ring.u_registers.status_copy*124*",
  "u_ring.u_registers.status_copy*125*",
  "u_ring.u_registers.status_copy*126*",
  "u_ring.u_registers.status_copy*127*",
  "u_ring.u_registers.clear_request*",
  "u_ring.u_registers.config_word*15*",
]
reason = "the ECO adds 38 flops, which join leaf nets of the existing clock trees; no start cell or clock buffer moves"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300
