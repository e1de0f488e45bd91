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

![Revision A after detailed routing, run 009](runs/009-tmu_a-layout.png)

**Status: not signed off.** The RTL, reference model and testbench are
complete and pass, and the RTL is frozen (below). Both revisions have been
taken through the whole flow to GDS (run 009), on the netlist of the
frozen RTL, and rebuilt from committed files on an empty build folder
(run 011), which repeated run 009 to the last digit. The whole `signoff
run` of each rebuilt level gives `SIGNOFF OPEN` (not signed off): 22
checks pass, IR drop at 1.1% against 3% among them, and eight are open,
each with its row in `signoff/pending`. Everything that needs a clean
route is open:
global routing overflows by about 28,000 in both revisions, detailed
routing was stopped after its first iteration, and the GDS holds about
21,000 to 22,000 DRC violations. Run 008 found the cause in the band between
the macro rows, which carries about 1,000 nets across every cut. See "Closed
and open" below.

## Targets and results

Each row names the run and the RTL commit its figure comes from. Run 009
uses the netlist of the frozen RTL (commit 2a11d86). SRAM timing rests on
the macros' typical view only, so every timing figure is an estimate.

| target | limit | measured | run, commit | status |
|---|---|---|---|---|
| latency, every trigger word | exactly 88 cycles | 88 (every run) | bench, all twelve runs, 2a11d86 | met |
| event period, full events back to back | 64 cycles | 64 | bench `test=workload`, 2a11d86 | met |
| tracks fully gathered at full occupancy | stated | 81% | bench `test=workload`, 2a11d86 | stated |
| cells | about 38,000 | 76,013 at PREFETCH_DEPTH 4 (562,701 um2) | synthesis, 1309738 | not met, listed |
| core clock after the tree, ss_100C_1v60, 5% OCV | 12.5 ns, slack 0 | WNS -0.45 ns (A), -1.16 ns (B), TNS -34 and -212 ns; placement parasitics, propagated clocks, own timing session | run 009, 2a11d86 | not met |
| setup and hold, routed, every mode and corner | slack 0 | setup -9.19 ns (A), -10.22 ns (B) at ss; hold -1.04 ns at ss, -0.39 / -0.36 ns at ff; on the unfinished route (about 33,000 shorts) | signoff `slack`, runs 009 and 011, 2a11d86 | not met |
| outline A / B (um) | about 2.5:1 | die 3,152.8 x 1,349.1 (2.34:1) / 3,152.8 x 1,297.4; core 2.50:1 | run 009 | met |
| starting utilization A / B | 42% / 47% | 41.8% / 46.5% (scan flops counted) | run 009 | met |
| density at first placement | no bin over 60% | 55.1% (A), 55.9% (B) | run 009, `make check-floorplan` | met |
| west, east, south pins equal in A and B | none moved | 519 at identical coordinates, 120 north pins in order, moved 51.68 um with the edge (final databases) | runs 009 and 011, `make check-pins STAGE=6_final` | met |
| global-route overflow | none | 27,540 (A), 29,469 (B), over and between the table macros | runs 009 and 011 | not met |
| detailed-route violations | none | 159,311 (A), 168,506 (B) after the first iteration, mostly shorts | run 009, first iteration | not met |
| DRC, LVS, antennas | none | DRC 21,085 (A) and 22,291 (B); LVS 2,886 (A) and 2,899 (B) shorts; 1,397 (A) and 1,442 (B) nets break an antenna rule; sign-off's routing check 35,721 (A) and 36,216 (B) | signoff `drc`, `lvs`, `antenna`, `routing`, runs 009 and 011 | not met |
| static IR drop | 3% per rail | VPWR 1.06% / VGND 1.03% (A), 1.13% / 1.08% (B), estimate (typical SRAM views) | signoff `ir`, runs 009 and 011 | met |
| power, workload test, tt | stated | 168.9 mW (A), 169.4 mW (B), of which macros 91 mW | signoff `power`, runs 009 and 011 | stated |
| line and branch coverage | 90% | 100% and 99.4% | signoff `coverage`, 2a11d86 | met |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20; survivors read in the design review, section 4 | signoff `mutants`, 2a11d86 | met |
| four-state run, control outputs after reset | no X | no X, edges 24 to 3000 | `scripts/xcheck.sh`, 2a11d86 | met |
| scan shift through every chain | 16 chains | all 16 chains shift on both final netlists (11,908 scan flops) | `make check-scan`, runs 009 and 011 | met |

The design is one flat block, so no hierarchical timing applies: every
timing figure is of the flat netlist.

## Closed and open

Closed:

- Specification, interface and integration notes (`doc/`), with the plan
  review, a second review and an independent review of the specification
  answered in `doc/design_review.rst`, and each mutant survivor read there.
- RTL of every unit at full size, reference model and self-checking
  testbench; `signoff run signoff/tmu_a.toml --only lock,design,bench,coverage,mutants`
  passes on the RTL of commit 2a11d86, and CI (`make ci`) passed on the
  landing of commit 05b2f53.
- Constraints by mode, floorplan, pins, power grid, scan swap and stitching,
  clock tree and repair, routing and GDS for both revisions; density under
  60% at the first placement in both; `signoff run --early` passes in CI.
- RTL freeze: declared at commit 2a11d86. From there on an RTL change needs
  a reason from a report, a review or a failing test, named in its commit.
- Whole sign-off runs on the databases of run 011 (run 009 rebuilt),
  both revisions: lock, design, size, structure, bench, coverage,
  crossings, equiv, gatesim, rtl, mutants, placement, macros, grid, sdc,
  constrained, exceptions, power, ir, corners, parasitics and goals pass
  in both; the project's scan shift, pin comparison and floorplan checks
  pass on the same final databases.

Open (each in `signoff/pending` where the sign-off command judges it):

- Routing. The band between the macro rows is 338 um high at the buffers
  and 240 to 289 um at the tables, and about 1,000 nets cross each of its
  cuts, about as many as it has horizontal tracks (run 008). Global routing
  overflows by about 28,000, and detailed routing leaves about
  160,000 to 170,000 violations after its first iteration, mostly shorts. The
  outline, the macro rows and the 42% utilization fix the band's height.
  In run 009's global route of revision B, 395 nets cross the macros on
  layers they block, mostly over the tables: long nets that found no room
  in the band, and nets to the tables' port 0, whose pins face the die
  edge. The z-channels now pass one walked window from channel to channel
  to a register at the match unit instead of handing three windows to it
  (Suva-TMU specification, section 4). That RTL has not been placed or
  routed, and its effect on the band is not measured. Screening the band at the tables
  (run 008) cut the overflow by up to 46% but broke the 60% density bar.
  Holding each detector layer's queues in one column of the band (run 010)
  made it far worse (overflow 601,945), and the placer's own fences do not
  work with the macros in the core. With the flow settings of runs 005 and
  006, these are three different attempts that missed. What limits them
  is the netlist: 88,411 cells against about 38,000 planned, in a band
  sized by the 42% utilization, where the placer's routability mode asks
  for 20% to 37% more room for the cells than the 60% density bar allows
  (run 010), and the wiring from the z-channels to track assembly, which
  crosses the table columns. As a study, run 011 placed revision A at 35%
  and 30% starting utilization: global routing still overflows by 14,194
  and 10,546, and by 4,532 at 30% with no layer adjustment above met2,
  most of it at the table columns, so more area alone does not route this
  netlist. A fix has to take wiring out of those columns, in the RTL's
  structure or in the macro arrangement.
  The routing items stay open with run 009's figures, and hand-off goes on
  from run 009's databases, which run 011 rebuilt.
- Setup timing: after the tree, -0.45 ns (A) and -1.16 ns (B); in B a
  channel's window bounds cross a long wire of five repeaters, and the
  walk loop through the grant follows. On the unfinished route sign-off
  reads -9.19 ns (A) and -10.22 ns (B), through detoured nets of up to
  700 fF; hold misses by up to 1.04 ns on scan hops into the settings
  registers.
- Everything that rests on a clean route (routing, DRC, LVS, antennas,
  routed timing, clocks and electrical limits, the hand-off views) is open
  in run 009; `signoff/pending` gives each figure and cause.
- Antenna violations on the global routes are reported, not repaired
  (`flow/route.tcl`): 1,405 (A) and 1,469 (B) nets in run 009. Repair there
  put 5,018 diodes into congested rows in run 006 and stopped its route
  stage.
- Sign-off's drc check runs without the kit's density rules, which the
  sign-off configuration does not ask for, so metal density after fill is
  not checked (its own note, runs 009 and 011).
- Clock nets are routed without the tree's double-spacing rule (taken off
  before global routing, `flow/route.tcl`), so clock crosstalk is not
  guarded.
- Size: 76,013 cells against about 38,000, and no allowed prefetch depth is
  much smaller (Suva-TMU specification, section 4.1).
- Mutant survivor 98 (the sorter's group-ready term) is not visible at the
  ports by the project's reading (design review, section 4), which is not a
  proof; bench `test=sorter` reaches its case and kills survivor 29.
- Hand-off views of both revisions are built by `make handoff` from the
  final databases of run 011 (run 009 rebuilt): GDS, abstract LEF,
  netlist, and timing model and parasitics at the three corners, each
  corner in an OpenROAD session of its own, and constraints of both modes.
  They carry every open item above and are not signed off, and they have
  not been read back at a chip level.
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
