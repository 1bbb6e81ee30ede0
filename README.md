# Matelica-MRE

Matelica-MRE is the SPBM multicast replication engine of one ingress pipeline in a 64-port 25GbE metro provider switch. It looks up each multicast descriptor in an 8-way hash table, broadcasts the job to four replication slices, and sends one copy with its own 22-byte backbone header to every member port of the group, at up to one copy a cycle on each of four copy buses. It is built in ASAP7 at 1.19 GHz as a strip of one lookup partition, four replication slices and a thin top level with 20 SRAM macros.

![mre_top placed](doc/images/mre_top_placed.png)

The strip after placement (run `2026-12-21-top-3`): west to east `u_slice0`, `u_slice1`, `u_lookup`, `u_slice2`, `u_slice3`, the hub and broadcast stations in the north band, and the copy-bus retiming buffers in the south band.

**Status: not signed off.** RTL freeze is declared at commit ade2d4d: from there an RTL change needs a reason from a report, a review or a failing test. Both partitions are routed to GDS with no router violation, and their full `signoff run` is SIGNOFF OPEN: the slice on clock-pin slew at TT (60.73 ps against 60 ps on 6 pins), the lookup on its static drop (0.516% against its 0.5% share). The top was built against the routed partitions' views to the clock tree with hold closed, but its global routing overflowed on 48 edges, so it has no routed database, GDS or sign-off run in this pass. signoff/pending lists every open item with its figure.

![mre_slice routed](doc/images/mre_slice_routed.png)

The routed slice (run `2026-12-22-slice-9`): the rewrite bank at the west end of the south half, the two bitmap banks as a facing pair in the north-east corner.

![mre_lookup routed](doc/images/mre_lookup_routed.png)

The routed lookup (run `2026-12-22-lookup-12`): eight hash banks along the south edge as four facing pairs, with their pins, address registers and compare logic in the channels between them.

## Targets and results

| target | the specification's limit | measured | run |
|---|---|---|---|
| first-copy latency | at most 15 cycles | 12 cycles | `signoff` bench, `+test=workload` |
| full fan-out throughput | 16 cycles a descriptor | 16 | `signoff` bench, `+test=workload` |
| single-member throughput | one descriptor a cycle | 1 | `signoff` bench, `+test=workload` |
| routed setup / hold WNS, `mre_slice` | closed at SS and FF | +17.3 ps at SS / +7.9 ps at FF, 0 router violations, DRC and LVS pass | `2026-12-22-slice-9` |
| routed setup / hold WNS, `mre_lookup` | closed at SS and FF | +28.5 ps at SS / +4.1 ps at FF, 0 router violations, DRC and LVS pass | `2026-12-22-lookup-12` |
| `mre_top` | routed and signed off | tree stage only: setup -16.5 ps at SS, hold +15.1 ps SS / +8.0 ps FF; global routing overflowed (52 tracks) | `2026-12-22-top-6` |
| strip outline | about 5:1 | 468.7 x 96.9 um, 4.84:1 | `2026-12-22-top-6` |
| slice, lookup outline at freeze | 54% and 52% | 1,340.5 + 1,101.2 um2 gives a 63.1 x 71.8 um core; 1,342.2 + 5,617.9 um2 gives 186.6 x 71.8 um | synthesis of commit ade2d4d |
| plain top channels | at most 12 um | 4.03 um | `2026-12-21-top-3` |
| SLVT share of cells | at most 32% | 0% (RVT and LVT only) | every run |
| port-register latency in the partitions | 300 ps at SS within 10 ps (plan) | slice 281.8 ps, lookup 275.5 ps mean after extraction; port skew 20.8 and 17.2 ps | `signoff` of `2026-12-22-slice-9`, `2026-12-22-lookup-12` |
| H-tree tap skew at SS | at most 20 ps | 14.5 ps nominal, 44.7 ps derated, at the tree stage | `2026-12-22-top-6` |
| hold buffers | under 10% of cell area | slice 6.8%, lookup 4.2% of their own cells; top 3,921 cells, 3.6% of all cell area, at the tree stage | `2026-12-22-slice-9`, `2026-12-22-lookup-12`, `2026-12-22-top-6` |
| port-register skew across the hierarchy, insertion delay | 100 ps, 595 ps | not measured flat (no routed top) | |
| flat setup and hold at SS and FF | closed | not run (no routed top) | |
| static IR drop | 0.5% a partition, 3% summed | slice 0.397%, lookup 0.516%; top none | `2026-12-22-slice-9`, `2026-12-22-lookup-12` |

Cell counts at synthesis of the frozen RTL against the plan's estimates: `mre_slice` 6,523 (about 20,000 planned), `mre_lookup` 7,895 (about 20,000). `JOB_QUEUE_DEPTH` is 16, the setting of the accepted 8 to 16 that comes nearest the planned slice size. The partitions hold all their function and are still far below the estimate. runs/signoff.csv is written by `signoff run --record`.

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
