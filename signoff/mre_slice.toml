include = "signoff/mre_slice.limits.toml"
design = "designs/mre_slice.json"

[files]
synth = "build/mre_slice/1_synth.v"
odb = "build/mre_slice/6_final.odb"
gds = "build/mre_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_slice.shift.sdc"]

# Starting budgets of 45% of the period on every port; to be refined from placed top timing.
[[timing.port]]
name = ["*"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_256x32"

# The top's bench also holds the other partition's memories.
[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties the outputs low"
