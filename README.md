# Matelica-MRE

Matelica-MRE is the SPBM multicast replication engine of one ingress pipeline in a 64-port 25GbE metro provider switch. It looks up each multicast descriptor in an 8-way hash table, broadcasts the job to four replication slices, and sends one copy with its own 22-byte backbone header to every member port of the group, at up to one copy a cycle on each of four copy buses. It is built in ASAP7 at 1.19 GHz as a strip of one lookup partition, four replication slices and a thin top level with 20 SRAM macros.

![mre_top floorplan](doc/images/mre_top_floorplan.png)

The floorplan of release 1.2.1's routed strip (run `2026-12-24-release-4`, commit 67e7623): west to east `u_slice0`, `u_slice1`, `u_lookup`, `u_slice2`, `u_slice3`, each drawn from its own routed DEF with its SRAMs in orange and its cells in blue, the hub and broadcast stations in the north band, the copy-bus retiming buffers in the south band, and the H-tree in red. Supply rails and straps are left out. More pictures, each naming its run, are in doc/layout.rst.

**Release 1.2.1 is commit 67e7623, and every level is signed off.** Its release run (`2026-12-24-release-4`) started from a clean clone of that commit with an empty build folder and ran `SIGNOFF_ARGS=--record make -j 2 signoff` (93 minutes), so that the record that sign-off compares with comes from the release run itself, then `make handoff` and `signoff run --release` on every level. `mre_slice`, `mre_lookup` and `mre_top` are SIGNOFF PASS, and pass under the release bars too. A second clean clone of the same commit, built beside it (run `2026-12-24-repeat-5`), gave the same files at every stage of every level, the top's GDS included, so the top's setup margin has no spread between builds. Release 1.2.1 is release 1.2 with the two items release 1.2 left open:

- the partitions' timing views, which the top's flow and the top's sign-off read, carry their wire parasitics: release 1.2's were written without them, so a slice's clock-to-output arcs were 36 to 90 ps short at FF (design review DR-44). Each view is still written in a session of its own for each corner, from the functional SDC without its driving cells. The top's ECO runs its last slew repair on placement estimates, since on global routes it stopped with RSZ-0074 once the views were right. The top's sign-off setup at SS rose from +7.8 to +23.8 ps and its hold at FF from +4.2 to +9.9 ps;
- the top's threshold-voltage closing tries its swaps in the order of the cells' names, not of their memory addresses (DR-45), which had made two clean builds of release 1.2 differ in that stage.

Release 1.2 (commit 731b706, run `2026-12-23-release-3`) brought, since release 1.1 (commit 1482e29, run `2026-12-23-release-2`):

- shift mode is timed on every register: the shift constraints leave `scan_en` free, so every register and macro clock pin has a clock arrival in every mode and corner, in sign-off and in the project's own flat and budget sessions, which fail on any pin without one (design review DR-41);
- the partitions are built and signed off against port budgets written from release 1.1's top (run `2026-12-23-budgets-3`);
- `optimize_mirroring`, the tool stage that gave another placement from run to run, runs in a single-threaded session of its own (DR-42);
- the top repairs the hold of its core inputs against the flat check's port reference as well as its own, which took the flat hold at FF from -2.4 to +6.5 ps (DR-43).

Two of the project's own targets are still missed, and `make signoff` ends with `signoff: not passed: checks` on them:

- port-register skew across the hierarchy: 130.8 ps derated against 100 ps (86.6 ps nominal). The top's port registers run from 411.1 to 469.7 ps at SS, the partitions' from 418.3 to 459.4 ps. The top's tree from its one tap spans the strip and is mostly wire, so it tracks the partitions' trees poorly between SS and FF (design review DR-34).
- hold cells of the top: 10.54% of its cell area against 10% (7.65% over all levels). Most of them sit on the paths between the top's registers and the partitions', whose clocks arrive apart at FF.

Release 1.0 (commit c64bcf2, run `2026-12-23-release-1`) had left the top at SIGNOFF FAIL; its record is the release 1.0 record, and what changed since is in the top closure record (section Third pass) and the release 1.1, 1.2 and 1.2.1 records, all under runs/. RTL freeze is declared at commit ade2d4d, and the slice's copy port was narrowed after it on the design review's finding DR-33, with its own review. signoff/pending lists every open item with its figure.

## Targets and results

Every figure below is from the release run `2026-12-24-release-4` on commit 67e7623 unless the row names another run.

| target | the specification's limit | measured | run |
|---|---|---|---|
| first-copy latency | at most 15 cycles | 12 cycles | `signoff` bench, `+test=workload` |
| full fan-out throughput | 16 cycles a descriptor | 16 | `signoff` bench, `+test=workload` |
| single-member throughput | one descriptor a cycle | 1 | `signoff` bench, `+test=workload` |
| routed setup / hold WNS, `mre_slice` | closed at SS and FF in both modes | func +38.5 ps at SS / +6.7 ps at FF, shift +5,141.5 / +6.7 ps, TNS 0, ports against their budgets; DRC and LVS pass; SIGNOFF PASS | release |
| routed setup / hold WNS, `mre_lookup` | closed at SS and FF in both modes | func +39.1 ps at SS / +7.2 ps at FF, shift +4,758.7 / +8.0 ps, TNS 0, ports against their budgets; DRC and LVS pass; SIGNOFF PASS | release |
| routed setup / hold WNS, `mre_top` | closed at SS and FF in both modes | func +23.8 ps at SS / +9.9 ps at FF, shift +467.4 / +9.9 ps, TNS 0; DRC and LVS pass; SIGNOFF PASS. A second clean build of the release commit (run `2026-12-24-repeat-5`) gave the same files at every stage, so the +23.8 ps has no spread between builds (release 1.1's two builds had read +26.9 and +16.9 ps) | release |
| outlines | top at most 45,440 um2; slice 4,730 to 4,830 um2; lookup 13,690 to 13,975 um2 | top 468.720 x 96.930 um (45,433 um2); slice 65.232 x 74.0 um (4,827 um2); lookup 188.784 x 74.0 um (13,970 um2) | release |
| plain top areas | at most 12 um | 11.880 um, the band under the lookup | own design-targets check, release |
| SLVT share of cells | at most 32% | 0% (RVT and LVT only) | release |
| H-tree tap skew at SS | at most 20 ps | 3.6 ps nominal, 34.6 ps derated | own clock-targets check, release |
| port-register skew across the hierarchy | at most 100 ps | 86.6 ps nominal, 130.8 ps derated: missed | own clock-targets check, release |
| insertion delay to every clock pin | at most 595 ps | 511.0 ps nominal, 536.6 ps derated | own clock-targets check, release |
| hold buffers | under 10% of cell area | slice 7.03%, lookup 4.40%, top 10.54% of its own cells (missed); 7.65% over all levels | own design-targets check, release |
| flat setup and hold at SS and FF | closed in both modes | func +23.5 / +32.0 ps at SS, +213.5 / +2.8 ps at FF; shift +467.4 / +32.0 ps at SS, +668.4 / +2.8 ps at FF; TNS 0; every one of the 16,318 register and macro clock pins has a clock arrival in every mode and corner | own flat-timing check, release |
| static IR drop | 0.5% a partition, 2.5% the top, 3% summed | slice 0.325%, lookup 0.317%, top 1.219% on VDD; summed 1.543% on VDD and 1.324% on VSS | `signoff` of each level, own IR-sum check, release |
| scan shift through every chain | every chain | 4 + 4 partition chains and 25 flat top chains shift | own scan check, release |
| four-state reset | no control output unknown after reset | passes | own reset check, release |

Power at TT on the workload is 135.2 mW for the whole strip (slice 19.90 mW, lookup 52.09 mW). Cell counts at synthesis against the plan's estimates: `mre_slice` 6,290 with the narrowed copy port (6,523 at freeze; about 20,000 planned), `mre_lookup` 7,887 (about 20,000). `JOB_QUEUE_DEPTH` is 16, the setting of the accepted 8 to 16 that comes nearest the planned slice size. runs/signoff.csv is written by `signoff run --record`.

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
| `make mre_top-final` | the top through the H-tree, its own tree, routing, a timing ECO on the routed database, a threshold-voltage closing of the last misses and the GDS merged with the partitions', with its pictures |
| `make -j 2 signoff` | every level to GDS (the two partitions side by side) and the partitions' typical views, then `signoff run` on every level and the project's own checks; about two hours, outside CI |
| `signoff run signoff/LEVEL.toml --release` | one level against the release bars, under which an open item fails; run after `make -j 2 signoff` |
| `make handoff` | every view of each level from the routed databases (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode), the partitions' port budgets and the flat timing reports, listed in build/handoff/MANIFEST.txt; see doc/integration.rst |
| `make checks`, `make check-scan`, `make check-xreset` | flat timing, clock and design targets, IR sum; the scan shift and four-state reset simulations; each has a `-bad` twin that must fail |
| `make budgets BUDGET_TABLES=DIR BUDGET_RUN=NAME` | writes the partitions' budget SDCs and sign-off port limits from a hand-off's flat budget tables (DIR) and names the run they come from |
| `python3 scripts/compare_builds.py BUILD_A BUILD_B` | compares two build folders stage file by stage file (GDS without their dates) and names the first stage of each level that differs |
| `SIGNOFF_ARGS=--record make -j 2 signoff` | as `make -j 2 signoff`, and writes each level's figures to runs/signoff.csv |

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
| doc/ | the specification, the interface note, the integration notes, the design review and the layout pictures |
| runs/ | the table of runs and a record of each run that decided something |
