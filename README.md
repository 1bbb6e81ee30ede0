# Matelica-MRE

Matelica-MRE is the SPBM multicast replication engine of one ingress pipeline in a 64-port 25GbE metro provider switch. It looks up each multicast descriptor in an 8-way hash table, broadcasts the job to four replication slices, and sends one copy with its own 22-byte backbone header to every member port of the group, at up to one copy a cycle on each of four copy buses. It is built in ASAP7 at 1.19 GHz as a strip of one lookup partition, four replication slices and a thin top level with 20 SRAM macros.

![mre_top floorplan](doc/images/mre_top_floorplan.png)

The floorplan of the routed strip (run `2026-12-24-hub-2`, signed off at commit d0bf5c6): west to east `u_slice0`, `u_slice1`, `u_lookup`, `u_slice2`, `u_slice3`, each drawn from its own routed DEF with its SRAMs in orange and its cells in blue, the hub and broadcast stations in the north band, the copy-bus retiming buffers in the south band, and the H-tree in red. Supply rails and straps are left out. More pictures, each naming its run, are in doc/layout.rst.

**Commit d0bf5c6 is signed off at every level.** It is release 1.2.1 with the hub's core-reset crossing mended (design review DR-46 and DR-47, and the record of the core-reset crossing under runs/):

- the core side starts a table request only while its own `core_up` is high, so a write that the fabric side ends with ERROR around a core reset never reaches the tables after the clear;
- `core_rst_n` also has a reset synchroniser on `fab_clk`, so the fabric side refuses core-side transfers and `HUB_STATUS.core_up` reads 0 from the first `fab_clk` edge after a core reset of any width that sets it, shortest 150 ps (integration notes, section Resets);
- a core-side transfer raises its request only at its second look at the fabric side's view of the core side, which covers a core reset that falls while `fab_clk` is stopped. Core-side transfers take one `fab_clk` cycle more.

Run `2026-12-24-hub-2` built every level from a clean clone of 3d8ee85 with an empty build folder, then signed off a clean clone of d0bf5c6 on the same build folder with `SIGNOFF_ARGS=--record make -j 2 signoff` (54 minutes), in which make rebuilt nothing: the two commits differ only in the testbench, the reference model, its cases and the documents. `make handoff` and `signoff run --release` on every level followed. `mre_slice`, `mre_lookup` and `mre_top` are SIGNOFF PASS, and pass under the release bars too. The partitions' RTL did not change, and their stage files and pictures are those of a build of the release 1.2.1 sources (run `2026-12-24-hub-1`). The top's sign-off setup at SS is +11.5 ps (release 1.2.1: +23.8 ps) and its hold at FF +10.4 ps (+9.9 ps). The new top took its scan chain 23 to an end flop in the east copy buffer, far from the chain's output pin, and that path sets the setup figure. The top's hold cells are 9.65% of its cell area, within the 10% target that release 1.2.1 missed.

One of the project's own targets is still missed, and `make signoff` ends with `signoff: not passed: checks` on it: the port-register skew across the hierarchy, 128.1 ps derated against 100 ps (84.9 ps nominal). The top's port registers run from 402.1 to 459.1 ps at SS, the partitions' from 414.4 to 456.5 ps. The top's tree from its one tap spans the strip and is mostly wire, so it tracks the partitions' trees poorly between SS and FF (design review DR-34).

Release 1.2.1 (commit 67e7623, run `2026-12-24-release-4`) is the last release. It brought the partitions' timing views with their wire parasitics (DR-44) and the threshold-voltage closing in the order of the cells' names (DR-45); release 1.2 (commit 731b706) brought shift mode timed on every register (DR-41), port budgets from release 1.1's top, a single-threaded mirroring stage (DR-42) and the top's hold repair against the flat port reference (DR-43). Release 1.0 (commit c64bcf2) had left the top at SIGNOFF FAIL. The release records and the top closure record under runs/ give what changed in each. RTL freeze is declared at commit ade2d4d. The slice's copy port was narrowed after it on the design review's finding DR-33, and the hub's core-reset crossing changed after release 1.2.1 on DR-46 and DR-47, each with its own review. signoff/pending lists every open item with its figure.

## Targets and results

Every figure below is from run `2026-12-24-hub-2`, signed off at commit d0bf5c6, unless the row names another run.

| target | the specification's limit | measured | run |
|---|---|---|---|
| first-copy latency | at most 15 cycles | 12 cycles | `signoff` bench, `+test=workload` |
| full fan-out throughput | 16 cycles a descriptor | 16 | `signoff` bench, `+test=workload` |
| single-member throughput | one descriptor a cycle | 1 | `signoff` bench, `+test=workload` |
| routed setup / hold WNS, `mre_slice` | closed at SS and FF in both modes | func +38.5 ps at SS / +6.7 ps at FF, shift +5,141.5 / +6.7 ps, TNS 0, ports against their budgets; DRC and LVS pass; SIGNOFF PASS | `2026-12-24-hub-2` |
| routed setup / hold WNS, `mre_lookup` | closed at SS and FF in both modes | func +39.1 ps at SS / +7.2 ps at FF, shift +4,758.7 / +8.0 ps, TNS 0, ports against their budgets; DRC and LVS pass; SIGNOFF PASS | `2026-12-24-hub-2` |
| routed setup / hold WNS, `mre_top` | closed at SS and FF in both modes | func +11.5 ps at SS / +10.4 ps at FF, shift +453.2 / +10.4 ps, TNS 0; DRC and LVS pass; SIGNOFF PASS. The worst setup path runs from scan chain 23's last flop, in the east copy buffer, to `scan_out[23]` | `2026-12-24-hub-2` |
| outlines | top at most 45,440 um2; slice 4,730 to 4,830 um2; lookup 13,690 to 13,975 um2 | top 468.720 x 96.930 um (45,433 um2); slice 65.232 x 74.0 um (4,827 um2); lookup 188.784 x 74.0 um (13,970 um2) | `2026-12-24-hub-2` |
| plain top areas | at most 12 um | 11.880 um, the band under the lookup | own design-targets check |
| SLVT share of cells | at most 32% | 0% (RVT and LVT only) | `2026-12-24-hub-2` |
| H-tree tap skew at SS | at most 20 ps | 6.5 ps nominal, 37.9 ps derated | own clock-targets check |
| port-register skew across the hierarchy | at most 100 ps | 84.9 ps nominal, 128.1 ps derated: missed | own clock-targets check |
| insertion delay to every clock pin | at most 595 ps | 505.5 ps nominal, 530.8 ps derated | own clock-targets check |
| hold buffers | under 10% of cell area | slice 7.03%, lookup 4.40%, top 9.65% of its own cells; 7.39% over all levels | own design-targets check |
| flat setup and hold at SS and FF | closed in both modes | func +8.6 / +32.3 ps at SS, +205.2 / +2.6 ps at FF; shift +453.2 / +32.3 ps at SS, +656.2 / +2.6 ps at FF; TNS 0; every one of the 16,325 register and macro clock pins has a clock arrival in every mode and corner | own flat-timing check |
| static IR drop | 0.5% a partition, 2.5% the top, 3% summed | slice 0.325%, lookup 0.317%, top 1.219% on VDD; summed 1.543% on VDD and 1.324% on VSS | `signoff` of each level, own IR-sum check |
| scan shift through every chain | every chain | 4 + 4 partition chains and 25 flat top chains shift | own scan check |
| four-state reset | no control output unknown after reset | passes | own reset check |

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
