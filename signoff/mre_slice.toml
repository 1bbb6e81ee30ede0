include = ["signoff/mre_slice.limits.toml", "signoff/mre_slice.budget.toml"]
design = "designs/mre_slice.json"

[files]
synth = "build/mre_slice/1_synth.v"
odb = "build/mre_slice/6_final.odb"
gds = "build/mre_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_slice.func.sdc", "constraints/mre_slice.budget.sdc"]
vars = { budget_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mre_slice.shift.sdc", "constraints/mre_slice.budget.sdc"]
vars = { budget_mode = "shift" }

# The budget SDC replaces the port delays of the mode's SDC with the budgets that the routed top
# leaves the partition. The included budget limits hold each port group to them in each mode, so
# this entry gives no delay and a port outside every group fails.
[[timing.port]]
name = ["*"]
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
