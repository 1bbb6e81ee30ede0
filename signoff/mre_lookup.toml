include = ["signoff/mre_lookup.limits.toml", "signoff/mre_lookup.budget.toml"]
design = "designs/mre_lookup.json"

[files]
synth = "build/mre_lookup/1_synth.v"
odb = "build/mre_lookup/6_final.odb"
gds = "build/mre_lookup/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_lookup.func.sdc", "constraints/mre_lookup.budget.sdc"]
vars = { budget_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mre_lookup.shift.sdc", "constraints/mre_lookup.budget.sdc"]
vars = { budget_mode = "shift" }

# The budget SDC replaces the port delays of the mode's SDC with the budgets that the routed top
# leaves the partition. The included budget limits hold each port group to them in each mode, so
# this entry gives no delay and a port outside every group fails.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"

# The top's bench also holds the other partition's memories.
[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_256x32"

[[allow]]
what = "unread_input"
names = ["tbl_req_wdata[59]", "tbl_req_wdata[60]", "tbl_req_wdata[61]", "tbl_req_wdata[62]", "tbl_req_wdata[63]"]
reason = "the lookup writes its own parity into entry bit 59 and zero into bits 63 to 60, so these bits of a hash write are not read"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties the outputs low"
