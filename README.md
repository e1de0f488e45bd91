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

![Revision B's final GDS of run 024, not signed off (ten SRAMs, the top metals over the core)](runs/024-tmu_b-layout.png)

**Status: not signed off.** No level has a `SIGNOFF PASS`. The RTL is
frozen at commit 7aa4906 (77,004 cells after synthesis); the run history
is in `runs/runs.rst` and one record per run in `runs/`.

The current figures are run 024's (commits fac84b0 to the README commit
of this paragraph; run record 024): both levels from the clock-tree stage
onwards, on run 023's placement, with the flow of commit fac84b0.

- Revision B, whole sign-off run (`build/signoff/tmu_b_run024`):
  `SIGNOFF FAIL tmu_b (not signed off): 20 passed; failed: grid, routing,
  ir, drc, lvs; open: antenna, slack, clocks, electrical, record`. The
  five failed checks fail only because their pending rows (run 023's
  probe cells) had nothing left to excuse: their own items pass, and the
  rows are removed. Open: setup -0.234 ns on 33 endpoints (TNS -3.37 ns;
  run 023: -2.070 ns on 102), hold -0.187 ns (ss) / -0.081 ns (tt) /
  -0.048 ns (ff) on 2 to 4 endpoints, clock slew 151.4 ps on 9 of 12,481
  pins (port skew passes), 42 slew and 57 capacitance pins at ss (the
  capacitance pins are the tables' `dout0` outputs), 375 antenna nets.
- Revision A: its last repair round's incremental reroute took the global
  route from -0.833 ns (the repair's estimate) to -6.685 ns, TNS -1,778 ns,
  on cells that drive rerouted wire; its detailed route was still running
  when this work landed (447 violations after twelve passes). A's last
  whole sign-off figures stay run 021's (below).

Prepared for the next run (run 025; floorplan chapter, sections 1.3 and
7; run record 024, sections 6 and 7), each for a cause read in runs 023
and 024: rows of cells in the die margins beside the SRAMs' edge-side
pins (pin channels: each `dout0` buffer now stands about 25 um below its
pin instead of 140 to 340 um away beside the macro); the ECO on by default
with one step, hold (on run 023's routed B it took hold from -0.032 ns to
+0.031 ns at every corner, setup unchanged); the clock-leaf bound at
0.17 ns; the antenna rounds once more after the last repair round; and a
closing `repair_design` (slew and capacitance) at the end of the
global-route stage. In a build folder of its own, run 025's
global-route stages ended at -3.770 ns (A, with 130 overflow in its first
global route, against the bar of none) and -11.236 ns (B): the closing
repair's sizing step, which then followed its repair_design, and that
step's reroute undid what the repair_design had gained (A -3.027 ns, B
-2.859 ns after it); the sizing step is taken out again (record 024,
section 7). The global-route stages of run 025 are to be made again, then
its detailed route, finish and sign-off.

## Targets and results

Each row names the run and the RTL commit its figure comes from. SRAM
timing rests on the macros' typical view only, so every timing figure is an
estimate. Figures of runs 009 and 011 are of the frozen netlist (commit
2a11d86) and the old macro arrangement.

| target | limit | measured | run, commit | status |
|---|---|---|---|---|
| latency, every trigger word | exactly 88 cycles | 88 (every run) | bench, all twelve runs, 7aa4906 | met |
| event period, full events back to back | 64 cycles | 64 | bench `test=workload`, 7aa4906 | met |
| tracks fully gathered at full occupancy | stated | 81% | bench `test=workload`, 7aa4906 | stated |
| cells | about 38,000 (estimate) | 77,102 at PREFETCH_DEPTH 4; the planned size is corrected to this figure with its per-unit derivation (specification, section 2.1) | synthesis of run 013, 7aa4906 | estimate replaced, listed |
| core clock after the tree, ss_100C_1v60, 5% OCV | 12.5 ns, slack 0 | WNS +0.047 ns (A), +0.062 ns (B) after the tree's repair, placement parasitics (flow log); hold -0.018 ns (A), +0.050 ns (B) | run 015, 7aa4906 | met for setup; hold not met in A |
| setup and hold, routed, every mode and corner | slack 0 | run 024, B: setup -0.234 ns (33 endpoints, TNS -3.37 ns), hold -0.187 ns (ss), -0.081 ns (tt), -0.048 ns (ff) on 2 to 4 endpoints; run 021 (A, last whole run): setup -1.94 ns (256 endpoints), hold -0.136 ns (tt) | run 024 (B), flow fac84b0; run 021 (A), flow e44fea5 | not met |
| outline A / B (um) | about 2.5:1; die within 4,254,000 / 4,091,000 um2 | die 3,128.92 x 1,354.56 (2.31:1), 4,238,310 um2 / 3,128.92 x 1,305.60, 4,085,118 um2; core 2.50:1 | run 014, `make check-floorplan` | met |
| starting utilization A / B | 42% / 47% | 41.9% / 46.5% (scan flops counted) | run 014 | met |
| density at first placement | no bin over 60% | 58.8% (A), 59.2% (B); CI on commit 7de12c7 had failed B at 60.1% before the placer's 7% stop | run 021 (netlist of 17de22c), `make check-floorplan STAGE=3_3_place_gp`, commit 6f5ec36 | met |
| west, east, south pins equal in A and B | none moved | 519 at identical coordinates, 120 north pins in order, moved 48.96 um with the edge | run 021 final databases, `make check-pins STAGE=6_final WORK_ROOT=build/run021` | met |
| global-route overflow | none | 0 (A), 0 (B) after 30 iterations, at 42% and 47% starting utilization | run 021, netlist of 17de22c, flow 26e10c1 | met |
| antennas on the global routes | none | run 024: 128 (B) after the last repair round; the flow's rounds before it leave 5 to 12 | run 024 | not met |
| detailed routing | no router violation | run 024, B: 0 after 15 passes; A: 447 after 12 passes, running when landed; run 021, A: 2 (two shorts to the met5 straps) after 64 passes | run 024 | met in B, not in A |
| DRC, LVS, antennas | none | B (run 024): `drc`, `lvs`, `routing`, `grid` and `ir` pass their items (their stale pending rows removed); `antenna` 375 nets. A (run 021): `lvs` and `routing` fail on the two shorts, `antenna` 395 nets | run 024 (B), run 021 (A) whole sign-off runs | not met |
| final netlist against the RTL | proved | `rtl` passes on both levels' final databases (scan_en = 0; scan outputs not compared) | run 021, netlist of 17de22c | met |
| static IR drop | 3% per rail | 0.84% / 0.71% (A), estimate: the SRAMs' typical Liberty power (about 9.1 mW each, above the specified 6 mW); total 160.8 mW (A) | signoff `ir` and `power`, run 021 | met (estimate) |
| line and branch coverage | 90% | 100% (1,033 lines), 99.5% (366 of 368 branches) | signoff `coverage`, 7aa4906 | met |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20; survivors read in the design review, section 4 | signoff `mutants`, 7aa4906 | met |
| four-state run, control outputs after reset | no X | no X, edges 24 to 3000 | `scripts/xcheck.sh`, 7aa4906 | met |
| scan chains | 16 chains | 16 chains of 825 to 826 (clk) and 96 (aclk) flops; shift through every chain passes on both final databases (12,481 scan flops) | run 021, `make check-scan`, `make check-floorplan STAGE=6_final` | met |

The design is one flat block, so no hierarchical timing applies: every
timing figure is of the flat netlist.

## Closed and open

Closed:

- Specification, interface and integration notes (`doc/`), with the plan
  review, a second review, a specification review and the reviews of the
  head selection, the settings bus and the macro arrangement answered in
  the Suva-TMU design review, and each mutant survivor read there.
- RTL of every unit at full size, reference model and self-checking
  testbench; `signoff run signoff/tmu_a.toml --only lock,design,bench,coverage,mutants`
  passes on the RTL of commit 7aa4906.
- Floorplan from the data flow: buffers in the three west columns, tables
  at the east core edge, the z-channels, grant and match unit in the middle
  of full core height; die within the outline limits; pins, power grid,
  scan swap and stitching, clock tree and repair for both revisions; the
  floorplan check passes on run 015's placements (utilization, density,
  die area, pins, east pins in the table band, supplies, scan chains).
- The settings and the window of the walk no longer fan out along the
  band, and the table columns no longer lie across it: global-route
  overflow fell from about 28,000 (run 009) to 45 (A) and 51 (B) (run 014),
  and with the south row lifted to its routing cell edge to 0 (A) and 61
  (B) (run 015).
- Antenna diodes are placed by the flow with a reach of 600 um (SRAM input
  nets before global routing, the rest after it), so the repair no longer
  stops on a diode without a site (run 015).

Open (each in `signoff/pending` where the sign-off command judges it):

- Routing: run 021's detailed route of revision B is clean and its
  `routing` and `lvs` checks pass; revision A's route ended with two
  shorts of one net to the met5 straps after 64 passes, which fail its
  `routing` and `lvs`, and two reroutes of that net on the routed
  database failed (run record 021, section 4). Run 022's ECO reroute left
  six met5 shorts in the same window, which lies over the SRAM
  `u_buffer[2]`: routes planned across a macro have only met5 between the
  straps (run record 022, section 6). Since run 023 half of met5 is kept
  back over the macros in the global route; revision A's detailed routes
  of runs 023 and 024 have not ended (run 024's read 447 violations after
  twelve passes when this work landed). Revision B's routes of runs 023
  and 024 are clean. `drc` runs without the kit's density rules.
- ECO: no signed-off database carries the ECO. Since the run 025 flow it
  runs by default with one step, hold (floorplan chapter, section 7): on
  run 023's routed database of revision B it took sign-off's hold to
  +0.031 ns at every corner with setup unchanged, and on run 024's it
  rerouted 259 nets and was stopped at 29 router violations in its
  stubborn-tile passes (run record 024, section 6). Its setup repair
  (runs 018, 022) set setup back by its reroute's detours, and a setup
  step by sizing alone crashed OpenROAD and is out, so setup after
  routing has no repair of its own.
- Antennas: 375 nets on run 024's final database of revision B (395 in
  A, run 021); the run 025 flow repeats the antenna rounds after the last
  repair round (34 nets at the end of A's global route against 128 in run
  024's B). The
  flow's repair inside the detailed-route stage was tried in run 021 and
  is off again: 2,299 diodes made the router start over on the whole
  design (A), and a diode without a site stopped B (DPL-0036).
- Run 024 (revision B, sign-off): setup -0.234 ns on 33 endpoints inside
  a z-channel, hold -0.187 ns on 2 endpoints (crossbar into a queue slot),
  clock slew 151.4 ps on 9 pins, 42 slew and 57 capacitance pins (the
  tables' `dout0`), 375 antenna nets; grid, routing, ir, drc and lvs pass
  their items. Revision A's run 024 detailed route had not ended when this
  work landed. The changes prepared for run 025 (pin channels, the ECO's
  hold step, clock-leaf bound, antenna rounds and a closing repair_design
  at the end of the global route) have been judged at global route or on
  single routed databases only (run record 024, sections 6 and 7), not in
  a whole run. An ECO step for setup by sizing stopped OpenROAD with a
  segmentation fault on its first trial and was taken out.
- Timing (run 021, sign-off): setup -1.94 ns (A) and -1.83 ns (B) on the
  walk loop, hold -0.136 and -0.126 ns on 3 scan endpoints; port skew
  over on 1 or 2 late queue-slot registers; clock slew 863 ps (A) and
  332 ps (B) against 150 ps behind the slot gates; 264 (A) and 197 (B)
  slew pins at ss. Three attempts at the setup cause (runs 016, 019, 021)
  have missed it; what limits it is the nets that the repairs and the
  antenna cells add late, routed with detours, on a one-cycle loop that
  spans the three z-channels (run record 021, section 3).
- Hand-off views: built from run 017's final databases (not signed off)
  in run 018 by `make handoff`. The read-back check (`make check-views`)
  passes the abstract, netlist, pin edges, common synthesis, Liberty and
  SDC items in both levels, and now fails the timing items, which it had
  passed with negative slack shown: in the timing models the link inputs
  miss their hold budget by up to 0.33 ns (A, ss_100C_1v60) and the AXI
  inputs by up to 0.15 ns, where sign-off's flat timing finds no hold miss
  at those ports: a flat session on run 019's final database
  (`scripts/flat_ports.tcl`) reads +0.40 ns at the links and +0.24 ns at
  the AXI inputs. The read-back counts the budgets from the model's clock
  pin, sign-off from the register of mean clock arrival; a shift by the
  models' clock tree path arcs agreed with neither reading and was not
  kept (integration notes, section 1.1), so the models' arcs are not
  reconciled with flat timing. `make check-views-case` still names the moved pin and the
  missing corner. The views were not rebuilt from run 021's databases;
  revision B's were made again from run 024's final database (`make
  handoff LEVEL=tmu_b`, GDS, abstract, netlist, three Liberty and SPEF
  corners, both SDC modes; not signed off), but `make check-views` was
  not run on them, because revision A's views of the same run do not exist
  yet. The SDC files of both sets were written with ideal clocks and port
  delays without reference pins, so they fail the check's `view_sdc` item
  until `make handoff` writes them again with the clock tree marked as
  built.
  The pin table is read from run 021's final databases (`make pins-doc`). Release 1.0 is not made, because no level is signed
  off.
- CI runs its steps in three groups side by side (`make ci`). On commit
  7de12c7 it ran in 945 s and failed its floorplan check of revision B
  (density 60.1%, mended in commit 6f5ec36: 59.2% in run 021, and the
  same placement at CI's 7 threads). `make ci` on commit 0a673a2 passed
  15 of 15 steps on this machine in about 17 minutes (18:22 to 18:39 UTC,
  beside the end of a sign-off run), in a CI folder kept from earlier
  runs; a run from an empty folder is the CI service's. `make ci` was not
  run again on run 023's and run 024's flow commits (470fab0 to fac84b0),
  whose changes lie in the tree and global-route stages, beyond CI's flow
  steps. `make ci` on the merge commit d5ba421, which brings the pin
  channels into the floorplan that CI places, passed 15 of 15 steps in
  about 18 minutes from an empty CI folder, beside two flow runs (run
  record 024, section 8).
- Sign-off's drc check runs without the kit's density rules, so metal
  density after fill is not checked.
- Mutant survivor 98 (the sorter's group-ready term) is proven invisible at the
  sorter's outputs that the trigger reads, by k-induction under three input
  assumptions (`make prove-sorter`, about 14 minutes on one thread;
  `make prove-sorter-case` ends in a counterexample on a copy that also
  carries mutant 29). Both run in `make signoff` and in CI (commit
  0c847d2; the proof passed on main in 885 s on one thread beside two flow
  runs); shift mode is outside the proof.
- Plan deviations, each with its reason in the floorplan chapter: macros
  60 um apart (plan: 40), the outline sized with scan flops counted, the
  tables at the east core edge, and in revision A the strip above the north
  row kept free of logic over the macro columns.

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
    make finish LEVEL=tmu_a               floorplan to GDS for one revision, with the ECO's hold step (SKIP_ECO=1 leaves it out)
    make eco-resume LEVEL=tmu_a           a stopped finish stage, from its ECO round's checkpoint
    make check-floorplan LEVEL=tmu_a      floorplan and scan targets
    make check-pins                       pins of the two revisions compared
    make signoff                          both levels to GDS, sign-off, own checks
    make handoff LEVEL=tmu_a              hand-off views of a finished level
    make check-views LEVEL=tmu_a          hand-off views read back as the chip owner does
    make pins-doc                         doc/pins.rst from both levels' databases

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
