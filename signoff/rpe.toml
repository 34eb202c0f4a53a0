include = ["signoff/rpe.limits.toml", "signoff/rpe.$feed.toml"]
design = "design.json"

[vars]
build = "build/rpe"
# Supply feed of the static drop analysis: bumps50 (nominal), bumps55 (the widest pitch that the
# integration notes allow) or straps (the block's own grid alone)
feed = "bumps50"

[files]
synth = "$build/synth/rpe_synth.v"
odb = "$build/final/rpe_final.odb"
gds = "$build/final/rpe_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["sdc/rpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rpe_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the flow after global placement; functional mode holds scan_en and scan_mode low"

# Transfer request from the ring to the core
[[crossing]]
scheme = "synchroniser"
from = ["ring.request_reg"]
reason = "four-phase transfer request, taken by the core through its two-stage synchronizer"

# Acknowledge and fetch request from the core to the ring
[[crossing]]
scheme = "synchroniser"
from = ["core_config.ack_reg", "core_config.fetch_reg"]
reason = "acknowledge and fetch request, taken by the ring through two-stage synchronizers"

# Shadow and its valid flag, still around every capture
[[crossing]]
scheme = "qualified"
from = ["ring.shadow_reg*", "ring.flag_reg"]
reason = "the ring changes the shadow and its flag only at an edge that takes an update, while its request is low, and at the edge that drops the request in a ring reset; the core captures them only on a rising synchronized request seen out of its own reset, at least two core periods after the request rose and at least seven before the ring's next edge"

# Reset pins in functional mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin feeds only the first stage of its two-stage reset synchronizer"

# Reset pins in shift mode
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives each domain's reset from its pin"

# Port bits that the interface fixes at zero
[[allow]]
what = "constant_output"
names = ["req_data[39]", "res_data[90]", "res_data[91]", "res_data[92]", "res_data[93]", "res_data[94]", "res_data[95]"]
reason = "the interface defines request bit 39 and result bits 95:90 as zero"

[[allow]]
what = "unread_input"
names = ["fill_data[371]", "fill_data[372]", "fill_data[373]", "fill_data[374]", "fill_data[375]", "fill_data[376]", "fill_data[377]", "fill_data[378]", "fill_data[379]", "fill_data[380]", "fill_data[381]", "fill_data[382]", "fill_data[383]"]
reason = "the interface defines fill tag bits 383:371 as zero, so the block does not read them"

# Hand-off views committed under views/, against the ones that make views builds from the final database
[[rebuilt]]
committed = "views/rpe.lef"
built = "$build/views/rpe.lef"

[[rebuilt]]
committed = "views/rpe_SS.lib"
built = "$build/views/rpe_SS.lib"

[[rebuilt]]
committed = "views/rpe_FF.lib"
built = "$build/views/rpe_FF.lib"
