# Matelica-MRE

Matelica-MRE is the SPBM multicast replication engine of one ingress pipeline in a 64-port 25GbE metro provider switch. It looks up each multicast descriptor in an 8-way hash table, broadcasts the job to four replication slices, and sends one copy with its own 22-byte backbone header to every member port of the group, at up to one copy a cycle on each of four copy buses. It is built in ASAP7 at 1.19 GHz as a strip of one lookup partition, four replication slices and a thin top level with 20 SRAM macros.

![mre_top placed](doc/images/mre_top_placed.png)

The strip after placement (run `2026-12-21-top-3`): west to east `u_slice0`, `u_slice1`, `u_lookup`, `u_slice2`, `u_slice3`, the hub and broadcast stations in the north band, and the copy-bus retiming buffers in the south band.

**Status: not signed off.** Every level is placed at the specification's clock. The slice is routed to GDS, and its full `signoff run` fails only on 4.8 ps of setup at SS on two endpoints and on the missing record row. The lookup's routing still ends with three M4 shorts at two bank edges, and its read-back select misses setup by 71 ps. The top has been routed only against views of unrouted partitions. signoff/pending lists every open item with its figure. RTL freeze has not been declared.

![mre_slice routed](doc/images/mre_slice_routed.png)

The routed slice (run `2026-12-22-slice-5`): the rewrite bank at the west end of the south half, the two bitmap banks as a facing pair in the north-east corner.

## Targets and results

| target | the specification's limit | measured | run |
|---|---|---|---|
| first-copy latency | at most 15 cycles | 12 cycles | `signoff` bench, `+test=workload` |
| full fan-out throughput | 16 cycles a descriptor | 16 | `signoff` bench, `+test=workload` |
| single-member throughput | one descriptor a cycle | 1 | `signoff` bench, `+test=workload` |
| placed setup slack at SS, `mre_slice` | within 5% of 840 ps (-42 ps) | +37.8 ps, TNS 0 | `2026-12-22-slice-4` |
| placed setup slack at SS, `mre_lookup` | within 5% of 840 ps | +1.4 ps, TNS 0 | `2026-12-22-lookup-5` |
| routed setup slack at SS, `mre_lookup` | closed | -71.3 ps on 33 endpoints (with 3 router markers) | `2026-12-22-lookup-7` |
| placed setup slack at SS, `mre_top` | within 5% of 840 ps | +105.6 ps, TNS 0 | `2026-12-21-top-3` |
| strip outline | about 5:1 | 477.4 x 96.9 um, 4.92:1 | `2026-12-21-top-3` |
| slice utilization | 54% | 54% | `2026-12-21-slice-3` |
| lookup utilization | 52% | 52.3% | `2026-12-21-lookup-4` |
| plain top channels | at most 12 um | 4.03 um | `2026-12-21-top-3` |
| SLVT share of cells | at most 32% | 0% (RVT and LVT only) | all placement runs |
| port-register latency, partitions | 300 ps at SS within 10 ps (plan) | slice 300.7 ps (290.8 to 333.9), lookup 299.0 ps (290 to 309) after the tree; lookup 289.0 ps routed | `2026-12-22-slice-cts`, `2026-12-22-lookup-cts`, `2026-12-22-lookup-final` |
| SRAM clock advance at FF | at least 40 ps (plan) | 43.5 to 51.6 ps (slice, routed), 28.1 to 47.0 ps (lookup, routed) | `2026-12-22-slice-5`, `2026-12-22-lookup-final` |
| H-tree tap skew at SS | at most 20 ps | 28.1 ps nominal, against views of unrouted partitions | `2026-12-22-top-final` |
| hold buffers | under 10% of cell area | slice 5.7%, lookup 3.8%; top not repaired yet | `2026-12-22-slice-5`, `2026-12-22-lookup-final` |
| port-register skew across the hierarchy | at most 100 ps | not measured flat yet | |
| insertion delay to any clock pin | at most 595 ps | not measured flat yet | |
| flat setup and hold at SS and FF | closed | not run yet | |
| routed setup and hold at SS and FF, `mre_slice` | closed | setup -4.8 ps at SS (2 endpoints), hold +3.0 ps at FF | `2026-12-22-slice-5` |
| static IR drop, `mre_slice` | its 0.5% share | 0.32% | `2026-12-22-slice-5` |
| static IR drop, levels added | at most 3% per rail | not run yet (the lookup and the top have no figure) | |

Cell counts at synthesis of the current RTL against the plan's estimates: `mre_slice` 8,651 (about 20,000 planned), `mre_lookup` 8,294 (about 20,000), the top's own logic 13,553 (about 13,000). `JOB_QUEUE_DEPTH` is 16, the setting of the accepted 8 to 16 that comes nearest the planned slice size. The partitions hold all their function and are still far below the estimate.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, KLayout and Python 3. Only what `signoff` reports as SIGNOFF PASS is signed off.

## Use

| command | does |
|---|---|
| `make test` | the CI run (`.ci/run` calls it): cases against the model, bench, coverage and mutants in `signoff`, the slice through placement with its floorplan checks, and `signoff run --early` on every level |
| `make bench` | the twelve bench runs under `signoff` |
| `make cases` | rewrites tests/cases from the reference model |
| `make mre_slice-place`, `make mre_lookup-place` | a partition through synthesis, floorplan, power grid and placement |
| `make mre_top-place` | the partitions' views, then the top through placement |
| `make check-floorplan` | holds the placed partitions to the floorplan and scan plan |
| `make mre_slice-final`, `make mre_lookup-final` | a partition through clock tree, routing, fill and GDS, with its picture |
| `make mre_lookup-route-eco` | reroutes the nets of the few markers that detailed routing left, and writes the routed database if none is left |
| `make build/mre_top/6_final.gds` | the top through the H-tree, its own tree, routing and the GDS merged with the partitions' |
| `make signoff` | every level to GDS, then `signoff run` on every level and the project's own checks; hours, outside CI |
| `make checks`, `make check-scan`, `make check-xreset` | flat timing, clock and design targets, IR sum; the scan shift and four-state reset simulations; each has a `-bad` twin that must fail |

Every stage writes its database, log and reports under build/. Make rebuilds a stage when the content of its inputs changes.

## Contents

| folder | holds |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, model/, tests/ | the testbench `mre_tb`, the reference model and the cases it writes |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | ORFS synthesis settings and the team's own OpenROAD stages |
| signoff/, designs/ | sign-off configuration and design descriptions by level |
| scripts/ | the CI steps and the floorplan check |
| doc/ | the specification, the interface note and the design review |
| runs/ | the table of runs and a record of each run that decided something |
