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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties the outputs low"
