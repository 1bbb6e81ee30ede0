include = "signoff/mre_lookup.limits.toml"
design = "designs/mre_lookup.json"

[files]
synth = "build/mre_lookup/1_synth.v"
odb = "build/mre_lookup/6_final.odb"
gds = "build/mre_lookup/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_lookup.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_lookup.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties the outputs low"
