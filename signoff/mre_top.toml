include = "signoff/mre_top.limits.toml"
design = "designs/mre_top.json"
patience = 4

[files]
synth = "build/mre_top/1_synth.v"
odb = "build/mre_top/6_final.odb"
gds = "build/mre_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "mre_slice"
lef = "build/abstracts/mre_slice/mre_slice.lef"
gds = "build/mre_slice/6_final.gds"
lib = { slow = "build/abstracts/mre_slice/mre_slice_SS.lib", typical = "build/abstracts/mre_slice/mre_slice_TT.lib", fast = "build/abstracts/mre_slice/mre_slice_FF.lib" }

[[macro]]
name = "mre_lookup"
lef = "build/abstracts/mre_lookup/mre_lookup.lef"
gds = "build/mre_lookup/6_final.gds"
lib = { slow = "build/abstracts/mre_lookup/mre_lookup_SS.lib", typical = "build/abstracts/mre_lookup/mre_lookup_TT.lib", fast = "build/abstracts/mre_lookup/mre_lookup_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties the outputs low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
reason = "outside pins, each into its own mre_reset_sync, which sets at once and releases through two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_hub.request", "u_hub.acknowledge", "u_hub.core_busy", "u_hub.core_up"]
reason = "four-phase request and acknowledge, and the busy and up flags, each through a two-stage mre_sync"

[[crossing]]
scheme = "qualified"
from = ["u_hub.request_write", "u_hub.request_target", "u_hub.request_addr", "u_hub.request_wdata", "u_hub.request_parity_invert"]
reason = "held while the request is high and taken by the core side only when the synchronised request starts the access"

[[crossing]]
scheme = "qualified"
from = ["u_hub.response_data"]
reason = "held while the acknowledge is high and taken by the fabric side only when the synchronised acknowledge is seen"
