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

![Revision A's final GDS of run 026, not signed off (ten SRAMs, the top metals over the core)](runs/026-tmu_a-layout.png)

**Status: not signed off.** No level has a `SIGNOFF PASS`, and the
current RTL is laid out only to the global-route stage. The RTL is that of
commit 2b1806c (77,589 cells after synthesis): the walk keeps a spare
count of its slot, one cycle behind, so a reference waits for the hits
inside its windows unless waiting would leave a reference unwalked at the
slot's end or discarded at a full reference queue, and a layer whose
compared entries are all in window releases only its own hold, never
another layer's (interface, section 5.4). The AXI slave's `bvalid` and
`rvalid` are cleared while `aresetn` is low. The function checks of
sign-off pass on this RTL (record 029, section 2). Run 029 (record 029)
builds both levels from it with the flow of commit 1c41c4d, which routes
globally in the router's resistance-aware mode: both first placements
pass the floorplan and pin checks, and both first global routes end
without overflow. The stage's incremental routes after its repairs detour
the nets they route and take both levels from -1.2 to -1.7 ns of setup
after the stage's repair to about -4.8 ns; a fresh route of the same
database reads -1.480 ns in revision B (record 029, section 4). Run 029
was stopped in its last repair round and detailed routing was not
started. The flow now routes every net again from scratch in the
stage's hook (commit 9cd859f) and finds bus-indexed launch registers for
its relocation step (commit cd1e631). Run 030 (record 030) goes on from
run 029's placements with both changes: revision B's setup repair at
global route ends at -1.541 ns with its worst path out of the walk loop,
revision A's first route keeps 38 routing cells of overflow, and both
stages were still running at landing, before the hook's fresh routes.
The last layout that reached GDS is run 026, on the RTL of commit ed4da71
(below). The run history is in `runs/runs.rst`, with one record per run
in `runs/`.

Function and CI, on the current RTL: `make ci` (through `.ci/run`, with
an empty `HOME`) passed 15 of 15 steps in 17 min 56 s on commit a33a971,
from an empty CI folder (function: bench 16 of 16 items, gathered share
40%, latency 88 cycles, coverage and mutants passing; the sorter's proof
by k-induction in 15 min 3 s; early sign-off `SIGNOFF PARTIAL` on both
levels, floorplan, pin, scan and case checks on CI's own first
placements, which repeat run 029's density figures). `signoff run
signoff/tmu_a.toml --only lock,design,bench,coverage,mutants` passes on
commit 2b1806c (mutants 30 of 30 and 19 of 20, coverage 99.81% of lines
and 99.23% of branches).

The layout figures below come from run 026 (record 026), which built both
levels from the RTL of commit ed4da71. That RTL walked a reference in the
cycle of its slot equal to its index whatever its layers showed, and
differs from the current RTL only in the walk's ready and grant terms, the
event control's walk line and the tracklet path's untaken-reference term.
Run 026 also had the earlier flow: its die margin, placement settings,
clock tree and ECO hold step have changed since (record 027, section 3).
The figures are those of the run's
databases as they stood when the commit that last changed this paragraph
landed:

- Revision A, to GDS with the ECO's hold step: `SIGNOFF FAIL tmu_a`.
  Routing, drc and lvs pass (the met5 shorts of earlier runs are gone,
  and their pending rows removed), as do the function, equivalence,
  gate-level, power, IR and grid checks. Open: setup -3.288 ns on 50
  endpoints (TNS -79.93 ns), whose worst path runs through one
  `dlygate4sd3_1` that the ECO's hold step put on the crossbar's
  `stream[43]` and that drives 321 fF after the reroute (4.53 ns; before
  the ECO the same extraction read -1.447 ns); hold -0.097 ns on four
  `scan_in` ports; core_clk port skew 0.815 ns; clock slew 152.6 ps on 9
  pins; 42 slew and 9 capacitance pins; 315 antenna nets. `crossings`
  failed on the AXI valid clear, which no earlier sign-off had read; both
  configurations now list it, and `crossings` alone passes with the entry.
  `make check-scan` (16 chains, 12,499 flops) and `make check-floorplan
  STAGE=6_final` pass. The hand-off views are written (see the open
  items for `make check-views`).
- Revision B, to GDS without the ECO (`SKIP_ECO=1`, chosen for the
  session's time, so no hold repair after routing): its global route had
  no overflow and its detailed route ended clean after 36 passes.
  `SIGNOFF OPEN tmu_b`: no check fails outright; crossings, routing, drc,
  lvs and the rest pass, and open stay setup -3.471 ns on 869 endpoints
  (TNS -948.9 ns; the walk loop from `walk_last`, behind a 1.6 ns hold
  delay cell), hold -0.616 ns (ss) on 11 endpoints, port skew 0.600 ns on
  5 of 501 port registers, the `clk` port's net at 556.7 fF with a
  4.2 ns slew at the tree root, and 351 antenna nets. `make check-scan`
  and `make check-floorplan STAGE=6_final` pass, and so do `make
  check-pins` (the two revisions' pins) and `make check-views-case`.

## Targets and results

Each row names the run and the RTL commit its figure comes from. SRAM
timing rests on the macros' typical view only, so every timing figure is an
estimate.

| target | limit | measured | run, commit | status |
|---|---|---|---|---|
| latency, every trigger word | exactly 88 cycles | 88 (every run) | bench, all twelve runs, 2b1806c | met |
| event period, full events back to back | 64 cycles | 64 | bench `test=workload`, 2b1806c | met |
| every reference of a walked event walked | none lost | 0 lost; the full event of design review row W1 gives 64 tracks, and a full reference queue walks its head | bench `test=walk`, 2b1806c | met |
| a reference waits for its hits where no reference would be lost | the sparse events of design review row W2 give their full tracks at depths 3 to 6 | full tracks (six-layer, three six-layer, layer-1 hit, and the two layer-5 cases at every depth from 3 to 6) | bench `test=walk`, RTL of this change at depth 4, copies at depths 3, 5 and 6 | met |
| tracks fully gathered at full occupancy | not below 81% at depth 4 (73% and 88% at 3 and 6) | 40% at depth 4 (38%, 43% and 43% at 3, 5 and 6) | bench `test=workload`, 2b1806c at depth 4, with RTL and model set to depths 3, 5 and 6 on copies; specification, section 3.3 | not met, listed |
| cells | about 38,000 (estimate) | 77,589 at PREFETCH_DEPTH 4; the planned size is the synthesized size with its per-unit derivation (specification, section 2.1, made on the netlist of run 013, 77,102) | `make synth`, 2b1806c | estimate replaced, listed |
| outline A / B (um) | about 2.5:1; die within 4,254,000 / 4,091,000 um2 | die 3,133.06 x 1,357.28, 4,252,440 um2 / 3,133.06 x 1,305.60, 4,090,523 um2 | run 029, `make check-floorplan` | met |
| starting utilization A / B | 42% / 47% | 42.2% / 47.1% (scan flops counted) | run 029 | met |
| density at first placement | no bin over 60% | 53.5% (A), 53.9% (B) | run 029, `make check-floorplan STAGE=3_3_place_gp`, RTL 2b1806c | met |
| global-route overflow | none | 0 in both levels (A after 39 extra iterations, B after 16) | run 029, first global route, 2b1806c | met |
| setup and hold, routed, every mode and corner | slack 0 | A: setup -3.288 ns (50 endpoints), hold -0.097 ns (ss); B (no ECO): setup -3.471 ns (869 endpoints), hold -0.616 ns (ss) | run 026, ed4da71 | not met |
| setup and hold at the global-route stage, current RTL | slack 0 | after the stage's setup repair A -1.239 ns, B -1.741 ns; after its incremental routes about -4.8 ns in both; a fresh route of B's database -1.480 ns; hold at the end of the stage's repair A -0.353 ns, B -0.032 ns | run 029, 2b1806c | not met |
| DRC, LVS, antennas | none | both: `drc`, `lvs`, `routing`, `grid` and `ir` pass; `antenna` 315 nets (A), 351 (B) | run 026, ed4da71 | not met (antennas) |
| static IR drop | 3% per rail | 0.84% / 0.71% (A), estimate from the SRAMs' typical Liberty power | signoff `ir`, run 021 | met (estimate) |
| line and branch coverage | 90% | 99.81% of lines, 99.23% of branches | signoff `coverage`, 2b1806c | met |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (the survivor is the sorter's group-ready term, proved invisible by `make prove-sorter`) | signoff `mutants`, 2b1806c | met |
| four-state run, control outputs after reset | no X | no X, edges 24 to 3000 | `scripts/xcheck.sh`, 2b1806c | met |
| scan chains | 16 chains | 16 chains of 826 to 828 (clk) and 96 (aclk) flops; `make check-scan` shifts through every chain of both final databases | run 026, `make check-floorplan`, `make check-scan` | met |

The design is one flat block, so no hierarchical timing applies: every
timing figure is of the flat netlist.

## Closed and open

Closed:

- Specification, interface and integration notes (`doc/`), with the
  Suva-TMU design review answering the plan review, the later reviews and
  the walk findings on full and sparse events (rows W1 and W2), and reading
  each mutant survivor.
- RTL of every unit at full size, reference model and self-checking
  testbench; the function checks of sign-off pass on the current RTL.
- Floorplan from the data flow (floorplan chapter): buffers in the three
  west columns, tables at the east core edge, the z-channels, grant and
  match unit in the middle, pin channels in the die margins; outline,
  utilization and density targets met on run 028's first placements.
- Hand-off views are written from the constraints as signed off: the view
  SDC and the timing models take the clock tree as built, and `make
  check-views` fails a view SDC without propagated clocks or reference
  pins (`make check-views-case`).

Open (each in `signoff/pending` where the sign-off command judges it):

- The current RTL (2b1806c) is not laid out to GDS. Run 029 (record 029,
  section 4) reached the global-route stage of both levels: both first
  global routes ended without overflow, and the stage was stopped in its
  last repair round. Detailed routing is not started, because neither
  level meets the bar of no overflow and timing nearly met. Run 030
  (record 030) repeats the tree and global-route stages with the
  relocation fix and the hook's fresh routes; at landing revision B was
  in the stage's hold repair after its setup repair had ended at
  -1.541 ns, and revision A in its setup repair (-2.612 ns), its first
  route with 38 routing cells of overflow.
  The hand-off views, pin table and sign-off figures above are run 026's,
  on the RTL of ed4da71; that run's databases and views were in a build
  folder that was lost with its machine, so they are records only.
- Setup: the walk loop. On placement parasitics it is within 0.15 to 0.26
  ns of the period (tree stage of run 029: -0.147 ns in B, -0.256 ns in
  A). On global-route parasitics in the resistance-aware mode, revision
  B reads -1.879 ns before any repair (-2.762 ns in the plain mode), and
  the stage's setup repair ends at -1.741 ns (B) and -1.239 ns (A); the
  incremental routes of the repaired nets and antenna cells then take both
  to about -4.8 ns, which a fresh route of every net undoes (-1.480 ns in
  B, its worst path outside the loop). The loop runs from a z-channel's
  queue heads and reference count through the walk grant into the
  z-channels' pointers and bound registers, and the three z-channels'
  registers are spread together over about 1,500 um of the band and the
  middle column, so its nets are long (record 029, section 5). Earlier
  attempts at the setup cause: runs 016, 019, 021, 022, 023, the clock
  tree of run 027 and the route settings of run 028 (`signoff/pending`,
  `slack`). Not tried: a compact region for the z-channels' walk control
  beside the walk grant.
- No level is signed off. Run 026's sign-off (RTL ed4da71): revision A
  failed on setup, hold, clocks, electrical and antennas, revision B stayed
  open on the same subjects (above).
- Hand-off views: run 026's views passed `view_sdc` on the final
  databases (both clocks propagated, every port delay with a reference
  pin), `synthesis` (one netlist) and the abstract items, but `make
  check-views` failed its `timing` item at every corner: in a top without
  a clock tree the block's clock insertion of 8 to 12 ns turned into a
  hold miss of the link inputs (-5.7 ns in A, -7.3 ns in B at ss) and a
  setup miss of the result outputs (-1.6 and -2.9 ns). `make check-pins`
  passed on run 026's final databases and on run 028's first placements,
  and `doc/pins.rst` is generated from run 026's final databases. Release
  1.0 is not made, because no level is signed off.
- The share of tracks gathered whole at the workload's full occupancy is
  40% at depth 4 (38%, 43% and 43% at depths 3, 5 and 6, RTL 2b1806c), against the 81% (73%
  and 88%) that the RTL before commit ed4da71 gathered while it lost 437
  of the run's 4,096 references. At full occupancy the walk slot has no
  spare cycle, so one reference is walked in every cycle and at most three
  wait, whatever the choice among them (specification, section 3.3). Three
  other walks were measured on copies of the reference model, none kept:
  the spare count with walks of references that cannot make a track
  beside the one walk per cycle (42% at depth 4, because references still
  arrive one per cycle), the walk lag raised by the three cycles of track
  alignment (71%, and three more entries in every layer queue), and by
  five cycles (82.5% at depth 4 but 83.5% at depth 6, two stages beyond
  the latency budget). Gathering as before without losing references
  needs more than one candidate per cycle into the track assembly, whose
  coefficient and weight macros serve one (`signoff/pending`,
  `gathered_share`).
- Sign-off's drc check runs without the kit's density rules, so metal
  density after fill is not checked.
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
