# Suva-TMU

Suva-TMU is the track-matching and electron-identification unit of one
detector stack in the Level-1 sector trigger chip of the transition-radiation
detector. Six west-edge links deliver one tracklet per layer and cycle. The
unit stores them per layer in six SRAM buffers, projects them to a common
reference plane, steers them to three z-channels that walk the reference
tracklets and gather the hits inside programmed windows, fits each track's
inverse momentum and sums its pid weights through SRAM tables, keeps the best
four tracks per event and sends the trigger word and four 64-bit records
exactly 88 cycles after the event's last end-of-event marker. An AXI4-Lite
slave loads windows, thresholds and tables. It is one flat sky130hd block with
ten SRAM macros at 80 MHz, built in two outline revisions from one netlist:
`tmu_a` (full outline) and `tmu_b` (a strip along the north edge ceded).

![Placement of revision A after the clock tree, run 007](runs/007-tmu_a-placement.png)

**Status: not signed off.** The RTL, reference model and testbench are
complete and pass, and the RTL is frozen (below). Both revisions reach the
clock tree within 0.43 ns of the 12.5 ns period at the slow corner. Global
routing overflows over and between the table macros in both (about 29,000),
and detailed routing of either revision had not finished when this was
written, so there is no GDS and no whole sign-off run yet. See "Closed and
open" below.

## Targets and results

Each row names the run and the RTL commit its figure comes from. Runs 006
and 007 use the netlist of the RTL of commit c2e9dea; commit 2a11d86 changed
only the form of one loop for Icarus (same logic, same bench results).
SRAM timing rests on the macros' typical view only, so every timing figure
is an estimate.

| target | limit | measured | run, commit | status |
|---|---|---|---|---|
| latency, every trigger word | exactly 88 cycles | 88 (every run) | bench, all eleven runs, 2a11d86 | met |
| event period, full events back to back | 64 cycles | 64 | bench `test=workload`, 2a11d86 | met |
| tracks fully gathered at full occupancy | stated | 81% | bench `test=workload`, 2a11d86 | stated |
| cells | about 38,000 | 88,363 at PREFETCH_DEPTH 4 (598,836 um2) | synthesis, c2e9dea | not met, listed |
| core clock after the tree, ss_100C_1v60, 5% OCV | 12.5 ns, slack 0 | WNS -0.43 ns (A, run 007), -0.38 ns (B, run 006), TNS -10.4 and -12.9 ns; placement parasitics, propagated clocks, own timing session | run 006, run 007, c2e9dea | within the trial bar of 0.6 ns; not met |
| core clock, routed | slack 0 | not reached: detailed routing did not finish in the session | run 006, run 007 | open |
| hold, ss and ff, after the tree | slack 0 | +0.05 ns (A and B), 2,339 and 2,249 hold buffers | run 006, run 007, c2e9dea | met before routing |
| outline A / B (um) | about 2.5:1 | die 3,152.4 x 1,349.1 (2.34:1) / 3,152.4 x 1,297.4; core 2.50:1 | run 006 | met |
| starting utilization A / B | 42% / 47% | 41.8% / 46.5% (scan flops counted) | run 006 | met |
| density at first placement | no bin over 60% | 54.6% (A, run 007), 55.4% (B, run 006) | `make check-floorplan` | met |
| west, east, south pins equal in A and B | none moved | 519 at identical coordinates, 120 north pins in order, moved 51.68 um with the edge (run 007 A against run 006 B, placed) | `make check-pins` | met |
| global-route overflow | none | 29,965 (A), 28,850 (B), over and between the table macros | run 007, run 006 | not met |
| static IR drop | 3% per rail | not measured: no routed netlist with parasitics (hand estimate 1.5%, floorplan chapter, section 4) | none | open |
| DRC, LVS, antennas | none | not run: no GDS; 74,982 routing violations at 70% of the first detailed-routing iteration of B | run 006 | open |
| line and branch coverage | 90% | 100% and 99.4% | signoff `coverage`, 2a11d86 | met |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20; survivors read in the design review, section 4 | signoff `mutants`, 2a11d86 | met |
| four-state run, control outputs after reset | no X | no X, edges 24 to 3000 | `scripts/xcheck.sh`, 2a11d86 | met |
| scan shift through every chain | 16 chains | all 16 chains shift on revision A's placed netlist (CI); not run on a routed netlist | `make ci`, step scan | met before routing |

The design is one flat block, so no hierarchical timing applies: every
timing figure is of the flat netlist.

## Closed and open

Closed:

- Specification, interface and integration notes (`doc/`), with the plan
  review, a second review and an independent review of the specification
  answered in `doc/design_review.rst`, and each mutant survivor read there.
- RTL of every unit at full size, reference model and self-checking
  testbench; `signoff run signoff/tmu_a.toml --only lock,design,bench,coverage,mutants`
  passes on the RTL of commit 2a11d86, and `make ci` passed all 13 steps on
  commit e99ec7e's flow.
- Constraints by mode, floorplan, pins, power grid, scan swap and stitching,
  clock tree and repair for both revisions; density under 60% at the first
  placement in both; `signoff run --early` passes in CI.
- RTL freeze: declared at commit 2a11d86. From there on an RTL change needs
  a reason from a report, a review or a failing test, named in its commit.

Open (each in `signoff/pending` where the sign-off command judges it):

- Global routing overflows over the table macros in both revisions
  (runs 005 and 006): the band narrows to 289 and 240 um at the tables and
  carries the track assembly and every east-west connection there, and the
  tables' port 0, which faces the die edge, carries their lookups as well
  as AXI access. The fix needs a floorplan change (tables in the east end,
  or a taller band at the tables) or lookups on the band-facing port 1;
  neither is made.
- Detailed routing, GDS, IR drop, DRC, LVS and the whole sign-off run of
  both revisions: revision B's route stage (run 006) and revision A's
  (run 007) were started with the overflow above and had not finished
  when this was written; revision B's first detailed-routing iteration
  showed 74,982 violations at 70%. The scan shift of a routed netlist and
  the hand-off views wait for a routed level.
- Setup timing misses by 0.38 to 0.43 ns after the tree: the walk loop from
  a layer queue's head pointer through the grant to another channel's
  reference count, and the AXI read of the coefficient table (design
  review R12).
- Size: 88,363 cells against about 38,000 at every allowed prefetch depth.
- Clock nets are routed without the tree's double-spacing rule (taken off
  before global routing, `flow/route.tcl`), so clock crosstalk is not
  guarded.
- Hand-off views (`make handoff`) were not produced: no level has a signed
  GDS.
- Antenna violations on the global routes are reported, not repaired
  (`flow/route.tcl`), while the route overflows: repair there put 5,018
  diodes into congested rows and stopped revision B's route stage.
- Runs 006 and 007 were laid out from the netlist of commit c2e9dea; the
  frozen RTL (2a11d86) gives the same logic in another form, and its
  synthesis differs by 48 cells (88,411).
- Mutant survivors 29 and 98 (sorter tie-break and group-ready term) have no
  directed test yet; the design review, section 4, names the case to try for each.
- Plan deviations, each with its reason in the floorplan chapter: macros
  60 um apart (plan: 40), the outline sized with scan flops counted, and in
  revision A the strip above the north row kept free of logic over the
  macro columns.

## Tools

The project needs the machine's `signoff` command (the sign-off: only
SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout
(`$PYTHON_EXE` with the klayout module) and the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros (`$PDK_ROOT`).

## Use

The test command, which CI runs through `.ci/run`:

    make ci

Other targets:

    scripts/run_bench.sh                  every bench run on the RTL
    scripts/xcheck.sh                     four-state run in Icarus
    make synth                            synthesis into build/synth
    make finish LEVEL=tmu_a               floorplan to GDS for one revision
    make check-floorplan LEVEL=tmu_a      floorplan and scan targets
    make check-pins                       pins of the two revisions compared
    make signoff                          both levels to GDS, sign-off, own checks
    make handoff LEVEL=tmu_a              hand-off views of a finished level

`build/` is where everything is built; it may be a link to a cache folder.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `suva_tmu.sv` is the top |
| `tb/` | reference model and top-level testbench |
| `constraints/` | SDC by mode |
| `flow/` | synthesis script, ORFS configuration and Tcl stages per level |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | the project's own checks |
| `tests/cases/` | bad inputs that each check must reject |
| `doc/` | specification, interface, floorplan, integration notes, review |
| `runs/` | run table and run records |
