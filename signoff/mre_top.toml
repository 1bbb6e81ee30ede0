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

[[allow]]
what = "constant_output"
names = ["copy0_header[24]", "copy0_header[25]", "copy0_header[26]", "copy0_header[27]", "copy0_header[68]", "copy0_header[69]", "copy0_header[71]", "copy0_header[72]", "copy0_header[73]", "copy0_header[74]", "copy0_header[75]", "copy0_header[76]", "copy0_header[77]", "copy0_header[78]", "copy0_header[79]", "copy0_header[168]", "copy0_header[169]", "copy0_header[170]", "copy0_header[171]", "copy1_header[24]", "copy1_header[25]", "copy1_header[26]", "copy1_header[27]", "copy1_header[68]", "copy1_header[69]", "copy1_header[71]", "copy1_header[72]", "copy1_header[73]", "copy1_header[74]", "copy1_header[75]", "copy1_header[76]", "copy1_header[77]", "copy1_header[78]", "copy1_header[79]", "copy1_header[168]", "copy1_header[169]", "copy1_header[170]", "copy1_header[171]", "copy2_header[24]", "copy2_header[25]", "copy2_header[26]", "copy2_header[27]", "copy2_header[68]", "copy2_header[69]", "copy2_header[71]", "copy2_header[72]", "copy2_header[73]", "copy2_header[74]", "copy2_header[75]", "copy2_header[76]", "copy2_header[77]", "copy2_header[78]", "copy2_header[79]", "copy2_header[168]", "copy2_header[169]", "copy2_header[170]", "copy2_header[171]", "copy3_header[24]", "copy3_header[25]", "copy3_header[26]", "copy3_header[27]", "copy3_header[68]", "copy3_header[69]", "copy3_header[71]", "copy3_header[72]", "copy3_header[73]", "copy3_header[74]", "copy3_header[75]", "copy3_header[76]", "copy3_header[77]", "copy3_header[78]", "copy3_header[79]", "copy3_header[168]", "copy3_header[169]", "copy3_header[170]", "copy3_header[171]"]
reason = "header bits equal in every copy (the 4'h3 nibble of B-DA, the bits shared by the B-TAG and I-TAG TPIDs, and the zero I-TAG flag bits) are constants in the copy buffers, which rebuild the header from the fields that the slice sends"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]"]
reason = "the AHB port decodes address bits 17 to 0 only, serves SEQ as NONSEQ, and takes every beat of a burst as a single transfer, as the interface note states"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties the outputs low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
reason = "outside pins into mre_reset_sync synchronisers, which set at once and release through two stages: fab_rst_n on fab_clk, core_rst_n on core_clk and again on fab_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_hub.u_fabric.request", "u_hub.u_core.acknowledge", "u_hub.u_core.core_busy", "u_hub.u_core.core_up"]
reason = "four-phase request and acknowledge, and the busy and up flags, each through a two-stage mre_sync"

[[crossing]]
scheme = "qualified"
from = ["u_hub.u_fabric.request_write", "u_hub.u_fabric.request_target", "u_hub.u_fabric.request_addr", "u_hub.u_fabric.request_wdata", "u_hub.u_fabric.request_parity_invert"]
reason = "held while the request is high and taken by the core side only when the synchronised request starts the access"

[[crossing]]
scheme = "qualified"
from = ["u_hub.u_core.response_data"]
reason = "held while the acknowledge is high and taken by the fabric side only when the synchronised acknowledge is seen"
