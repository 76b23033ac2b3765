# Agena-VFE

Agena-VFE is the vision feature coprocessor of a machine-vision camera SoC,
built in ASAP7 at 1.125 GHz, and at 1.2 GHz in a second speed grade. It takes a frame of up to 4,096 columns from the
ISP as eight 512-column stripes on a 64-bit AXI4-Stream, finds corners with a
16-point segment test and 3 x 3 non-maximum suppression, computes 256-bit
binary descriptors at host-listed features, or matches 32 query descriptors
against up to 2,048 references, and returns records in raster order on a
second 64-bit AXI4-Stream. The host configures and starts it through a
request/acknowledge register port on its own clock.

The design has two levels. `vfe_tile` is a logic-only hardened block (15 x 15
window, segment test and score, descriptor comparisons and four Hamming units)
placed eight times. `vfe_top` holds the 24 SRAM macros, the line buffers, the
suppression, the feature queues, the merger, the reference broadcast and the
register block.

![Routed top](runs/vfe_top_route.png)

The picture is the signed-off 1,125 MHz `vfe_top` of release 1.3 (401.38 x
308.88 um), drawn by `make picture-top` from the release run's layout: the eight tiles in
two rows with the column buses rising on M7 over the south row, the
line-buffer macros along the south edge, the east column of score-line macros
and queues, and the keep-out at the north-east corner. `runs/vfe_top_grid.png`
shows the grid above M6 with the slotted bump pads.

## Status

**Release 1.3 is commit `03f0fe2`.** It builds the block in two speed
grades: the 1,125 MHz grade (levels `vfe_tile` and `vfe_top`, the default)
and a 1,200 MHz grade (`vfe_tile_1200` and `vfe_top_1200`, `make
GRADE=1200`), whose top is a drop-in replacement with the same outline and
pins. Against release 1.2 (commit `bb04171`) it empties the feature queues
when a corner run ends, times `scan_en` in the shift mode at both levels, and
routes and repairs the top to meet both (`runs/release_1.3.rst`). Releases
1.2, 1.1 (`c9611ff`) and 1.0 (`7407b01`) stay buildable from their commits.
In one fresh clone, begun on an empty `build/`, `make signoff` of each grade
built both levels from the committed files, ran the sign-off command on each
and the project's own checks, and `signoff run --release` judged each of the
four levels:

| Run | 1,125 MHz | 1,200 MHz |
|---|---|---|
| `make signoff` (`SIGNOFF_ARGS=--record`) | PASS: `vfe_tile` SIGNOFF PASS (27 checks), `vfe_top` SIGNOFF PASS (29), scan shift, four-state, targets, formal, flat timing and drop pass | FAIL on one step: `vfe_tile_1200` SIGNOFF PASS (27), `vfe_top_1200` SIGNOFF PASS (29), scan shift, four-state, targets, formal and drop pass; its flat timing was killed by the machine's memory limit while the release runs shared it, and passed when run again (`make GRADE=1200 flat-timing-top`) |
| `signoff run --release` | `vfe_tile` SIGNOFF PASS, 28 passed; `vfe_top` SIGNOFF PASS, 30 passed | `vfe_tile_1200` SIGNOFF PASS, 28 passed; `vfe_top_1200` SIGNOFF PASS, 30 passed |
| `make handoff` | PASS: 8 slacks within 0.01 ps of sign-off | PASS: 8 slacks within 0.01 ps of sign-off |

The clone was made at the first commit of this release and moved forward
through the commits that mended the failed runs of `runs/release_1.3.rst`;
make rebuilt each stage whose inputs changed, so that every layout, view and
sign-off report above belongs to `03f0fe2`. The tiles' layouts were built once,
since no commit after the first touched their inputs. The sign-off command's
open-items list is the testbench's own (`tb/pending`), and nothing in it
applies. All four levels are signed off. The commits after the release commit
add run records and documents.

To use the faster grade you swap the top's views for those of
`build/grade_1200/handoff/vfe_top` and run the chip's core clock at 0.833 ns;
the outline, pins, bumps and port budgets stay (Agena-VFE integration notes,
section Speed grades).

**RTL freeze** was declared at commit `1481dbf`. Two RTL changes followed
it. The first serves descriptors at listed features within seven columns of
an interior stripe edge, which the requirements do not exclude (design review
C7, commits `10b1394` and `d9be376`). The second, in release 1.3, empties the
feature queues when a corner run ends, so that a descriptor run
after it serves only the entries listed since (commit `cb723b0`, checked by
the top's run sequences in `make unit-benches`). The outline of the freeze is
fixed in the specification's outline table, from which both floorplan scripts
take it.

### 1,125 MHz grade

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | 0.888 ns | tile +62.0 ps setup (SS) and +4.1 ps hold (FF); top +81.8 ps setup and +4.2 ps hold, against release 1.2's +88.8 and +5.1 ps; flat across both levels +75.7 ps setup at SS and +4.1 ps hold at FF | sign-off, `make flat-timing-top` |
| Scan shift at 100 MHz | 10 ns | top +665.6 ps setup at SS in the shift mode (the register bridge's crossing); `scan_en` to the SE pins +4.68 ns (tile) and +4.57 ns (top, at the tiles' pins) at SS; hold in the shift mode +4.1 ps (tile) and +4.2 ps (top) at FF; every chain of both routed netlists shifts in simulation | sign-off, `make checks` |
| Port budgets from the mean clock arrival | per interface | met; port skew in the functional mode 9.8 ps (tile) and 17.5 ps (top), whose limit is 44.4 ps | sign-off |
| Outline at RTL freeze | tile at most 4,840 um2, top at most 124,000 um2 | tile 69.174 x 69.93 um (4,837 um2), top 401.382 x 308.88 um (123,979 um2), pins equal to release 1.1's | sign-off `goals`, `make check-targets`, `make check-dropin` |
| Descriptors at listed features | every feature whose window lies in the frame | served at every column within seven of each interior stripe edge, bit for bit against the model | testbench `descriptor` |
| Corner and matching throughput | 8 pixels and 1 reference a cycle | 8.0 (corner), 8.0 (dense rows), 1.0 (matching) | testbench |
| Feature into its queue after its last score | at most 5 cycles | 2 cycles, 3 at stripe columns 508 and 509, checked by an assertion | suppression RTL |
| Static IR drop per rail at 1.25 times peak | 3% (top 2.375%, tile 0.625%) | VDD 0.235% + 1.507% = 1.742%, VSS 0.250% + 1.312% = 1.562%, at 147.95 mW (top) and 6.94 mW (tile) | `make ir-report` |
| Power on `match_peak` at TT | no worse than release 1.1 without a stated reason (tile 6.85 mW, top 148.9 mW) | tile 6.94 mW (leakage 0.03, internal 4.34, switching 2.58); top 147.95 mW: macros and tiles 125.93, own cells 22.0 (combinational 10.19, sequential 6.86, clock 4.98 against release 1.1's 6.22); the top's split by kind reads leakage 3.29, internal 14.06, switching 11.06 (28.4 mW): its own cells (0.19, 11.04, 10.79) and the SRAMs' Liberty power (3.09, 3.03, 0.27), which the total counts at their stated power instead (sign-off's per-instance power table) | sign-off `power` |
| Hold cells ahead of a fan-out with under 60 ps of setup at SS | none | none in either level (`HOLD_MAX_AHEAD=0` passed); 3 of the tile's hold cells stand on nets with under 60 ps of setup, and one end (`reset_n`, +59.3 ps at SS) has a hold cell on its own path | `make hold-classes` |
| Hold-repair cells | release 1.1's 3,118 in the block, output ports 163 | 3,052 in the block (8 x 227 + 1,236): tile scan-in 47, port registers 180, internal 0; top scan-in 256, port registers 179, internal 475, clock-gate enables 4, SRAM pins 319, tile input pins 3, output ports 0 | `make hold-classes` |
| SLVT share | at most 25% at each level | tile 0.7%, top 8.3% | `make check-targets` |
| Tile starting utilisation, shape; top shape; channels; pin sides, keep-out, routing layers | per the specification | all pass, as in release 1.1 | `make check-targets` |
| Cells | tile ceiling 52,000; top 34,000 from synthesis | tile 16,535 from synthesis, 18,085 placed; top 32,128 from synthesis, 43,723 placed | sign-off |
| Testbench, coverage and mutants | every run passes, 90% lines and branches | 12 of 12 pass; tile 100% lines and branches, top 99.4% and 98.6%; mutants caught: tile 28 of 30 and 19 of 20 (control) in both its record and release runs, against 29 and 20 in release 1.2 on the same RTL; top 29 of 30 and 20 of 20 | sign-off `bench`, `coverage`, `mutants` |

### 1,200 MHz grade

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | 0.833 ns | tile +17.2 ps setup (SS) and +4.2 ps hold (FF); top +21.7 ps setup and +5.6 ps hold, against release 1.2's +36.0 and +4.1 ps; flat across both levels +30.8 ps setup at SS and +5.6 ps hold at FF | sign-off, `make flat-timing-top` |
| Scan shift at 100 MHz | 10 ns | top +597.3 ps setup at SS in the shift mode (the register bridge's crossing); `scan_en` to the SE pins +4.84 ns (tile) and +4.53 ns (top, at the tiles' pins) at SS; hold in the shift mode +4.2 ps (tile) and +5.6 ps (top) at FF; every chain of both routed netlists shifts in simulation | sign-off, `make checks` |
| Port budgets from the mean clock arrival | per interface, the top's in the same absolute time as at 1,125 MHz | met; port skew in the functional mode 13.9 ps (tile) and 17.2 ps (top), whose limit is 41.7 ps | sign-off |
| Drop-in outline and pins | the 1,125 MHz top's | equal to release 1.1's abstract: outline, 279 pins and 599 pin shapes (`make check-dropin`); tile 4,837 um2, top 123,979 um2 | `make check-dropin`, sign-off `goals` |
| Static IR drop per rail at 1.25 times peak | 3% (top 2.25%, tile 0.75%) | VDD 0.326% + 1.405% = 1.731%, VSS 0.306% + 1.498% = 1.804%, at 154.25 mW (top) and 6.85 mW (tile) | `make ir-report` |
| Power on `match_peak` at TT, at 0.833 ns | reported against 1,125 MHz | tile 6.85 mW (leakage 0.03, internal 4.21, switching 2.61); top 154.25 mW: macros and tiles 129.75, own cells 24.5 (combinational 10.80, sequential 7.20, clock 6.50); split by kind leakage 3.28, internal 15.93, switching 11.92 (31.1 mW), of which the SRAMs' Liberty power 6.63 mW | sign-off `power` |
| Hold cells ahead of a fan-out with under 60 ps of setup at SS | none | none in either level (`HOLD_MAX_AHEAD=0` passed); 184 of the tile's and 6 of the top's hold cells stand on nets with under 60 ps of setup, and 173 ends of the tile and 2 of the top under 60 ps have a hold cell on their own path, at the end's pin | `make hold-classes` |
| Hold-repair cells | as few as the paths need | 4,072 in the block (8 x 346 + 1,304): tile scan-in 58, port registers 172, internal 116; top scan-in 284, port registers 249, internal 301, clock-gate enables 3, SRAM pins 465, tile input pins 2, output ports 0 | `make hold-classes` |
| SLVT share | at most 25% at each level | tile 0.3%, top 7.6% | `make check-targets` |
| Cells | tile ceiling 52,000; top 34,000 from synthesis | tile 16,636 from synthesis, 18,075 placed; top 32,219 from synthesis, 44,749 placed | sign-off |
| Throughput | 8 pixels and 1 reference a cycle | 8.0 (corner), 8.0 (dense rows), 1.0 (matching) | testbench |
| Testbench, coverage and mutants | every run passes, 90% lines and branches | 12 of 12 pass at 0.833 ns; tile 100% lines and branches, top 99.4% and 98.6%; mutants caught: tile 29 of 30 and 20 of 20 (control), top 29 of 30 and 20 of 20 | sign-off `bench`, `coverage`, `mutants` |

Every figure comes from the release runs above, on the layouts of `03f0fe2`
(`runs/release_1.3.rst`): the sign-off command's reports of the four levels,
the testbench, coverage and mutant runs inside them, and the project's own
checks named in the last column. `runs/runs.rst` lists every run that decided
something.

Open items and known weak points:

- The hand-off SDCs are written for each corner, since the register nearest
  the mean clock arrival, from which the port budgets count, differs between
  corners and between timers. They are written in OpenROAD, where sign-off
  times, and not by the layout tool, whose session took another register
  (`tools/README.rst`). The layouts' own port budgets still count from one
  register for both corners (below).
- `make path-classes` times in plain OpenSTA, which counts the tiles' and
  SRAMs' clock pins into the mean clock arrival, as sign-off does not: it
  read release 1.2's 1,200 MHz top at +35.55 ps against sign-off's +36.03 ps.
  It was not run on release 1.3.
- The 1,200 MHz tile keeps 650 ps of maximum delay on its inputs and outputs.
  The split by input group that the specification derives (outputs at 450 ps)
  left the top's detailed route with 703 M7 shorts along the south tiles
  (`runs/grade_1200_budgets.rst`), so the tile's worst setup paths at 0.833 ns
  are its port paths, at +17.2 ps. That split was tried once, not three times,
  so the derived budgets stay open rather than missed.
- The layout session times the tile's port budgets against one reference
  register for both corners, sign-off against the register nearest each
  corner's mean. Two 1,200 MHz tiles that met hold in the session missed it in
  sign-off by up to 3.8 ps; the tile's repair on extracted wires now keeps 5 ps
  (1,125 MHz) and 9 ps (1,200 MHz) of hold, a margin for that gap rather
  than a fix of it.
- The 1,125 MHz tile draws 6.94 mW against release 1.1's 6.85: its rebuilt
  tree has 413 clock buffers and draws 1.80 mW of clock power. The 1,200 MHz
  tile's tree has 209 buffers and draws 1.36 mW. With the same settings and
  the same 5,056 sinks, the tree builder made 310 leaf buffers of about 20
  registers each, 7 to 9 levels deep with 9,014 um of clock wire, in the
  1,125 MHz tile, and 170 leaves of about 40, 5 to 6 levels and 7,503 um in
  the 1,200 MHz tile (the clock steps' logs of the release run); why it
  clustered the slower tile's placement finer was not traced.
- The top's clock power rose in release 1.1 from clock gates placed deeper in
  the tree (`runs/top_clock_power.rst`); the tree was not planned again for
  1,200 MHz, and draws 6.50 mW there against 4.98 mW at 1,125 MHz.
- The flow gives a port register of the top more than 6 ps ahead of the mean
  on the tree before routing a clock buffer of its own. It judges arrivals
  before routing, and no check after routing takes such a buffer back: in
  release 1.2 one made `u_ref_bcast.ref_data[12]` of the 1,125 MHz top 35.1
  ps late, within the 44.4 ps limit. Release 1.3's tops read 17.5 ps (1,125
  MHz) and 17.2 ps (1,200 MHz) with the same rule.
- The sign-off command's mutant draw left two of 30 mutants and one of the
  20 of the control draw alive in the 1,125 MHz tile in both its record and
  release runs (29 and 20 in release 1.2, on the same RTL), and one of 30 in
  the 1,200 MHz tile. A proof still undecided after about a minute counts as
  a survivor, and these runs shared the machine with layouts; that this is
  the cause was not shown. The survivors are the Hamming unit's reset term
  and second-index enable, answered by the unit benches and formal runs of
  release 1.1 (`runs/tile_mutants.rst`), and the pixel clock gate's enable
  stuck at 1, which the tile's clock-gate unit bench catches. The top's
  survivors are proved equivalent only under assumptions that the RTL's
  assertions check in simulation (`make formal-mutants`).
- Figures worse than release 1.2's, with no cause traced: the 1,125 MHz top's
  setup +81.8 ps against +88.8 ps (worst path from `u_control.mode_matching`
  to a line SRAM's address) and hold +4.2 ps against +5.1 ps, and the
  1,200 MHz top's setup +21.7 ps against +36.0 ps (worst path from
  `scan_in[25]` to a line-buffer register's scan input). Both tops were placed
  and routed again for the queue change, and the 1,125 MHz one also with
  another route of the M7 shorts over the tiles and 16 more wires split for
  slew. The 1,125 MHz tile's port skew stays at 9.8 ps against release 1.1's
  5.6 ps (the port register `threshold[2]` inside its tree's 20.5 ps of skew).
- In the shift mode `scan_en` reaches chain 29's 88 SE pins on `reg_clk` as
  a capture between asynchronous clocks: its setup is bounded to one shift
  period and its hold is not timed, as for the resets.
- The locked testbench has no run with a descriptor run after a corner run
  and no `LIST_CLEAR` between them. The top's run sequences in the unit
  benches check it; they run in CI, not in `make signoff`.
- The same inputs routed once to +71.4 ps and once to +72.1 ps of top setup
  at 1,125 MHz in two builds; the router is not exactly repeatable here, so a
  rebuilt layout can differ from the release's figures by a fraction of a
  picosecond.
- The SRAMs have typical-only timing views, derated by 10% each way, so every
  timing figure through a macro is an estimate.
- Sign-off's DRC deck runs on a fifth of the top's die windows and on 36 of
  the tile's 49. The windows it left out are not checked, and in those it drew,
  the markers of the rules that the kit's own cells break too are counted but
  not judged.
- The kit's clock gates carry a condition on their open-gate clock arc under
  which OpenSTA leaves every register behind a gate untimed in the shift mode.
  The hand-off timing reads copies of the sequential libraries without that
  condition, and the integration notes tell the integrator to do the same.
- The feature-path unit bench's Verilator run is by hand
  (`tests/unit/feature_path/verilator_run.sh`); the unit benches run in the
  simulator in CI, and none of them is part of `make signoff`.
- Not run: dynamic drop, electromigration (the kit gives no current limit),
  crosstalk, and the SRAMs' own layouts, which are not in the GDS.

## Using the repository

You need the installed tools that `tools/README.rst` lists (synthesis, place
and route, the simulator and the equivalence checker, with OpenROAD and
KLayout) and the sign-off command `signoff`, which judges the design and which
the project needs but does not contain.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, the testbench at both levels, the tile's flow through global placement with its equivalence and floorplan checks, early sign-off of both levels in both grades, the drop-in check's faults, the formal runs of the equivalent mutants, and the unit benches |
| `make signoff` | both levels from an empty `build/` to GDS and views, the sign-off command on each, and the project's own checks; its log ends with each verdict and result |
| `make GRADE=1200 TARGET` | any target for the 1,200 MHz grade, built in `build/grade_1200/` with its own levels and sign-off runs |
| `make check-dropin`, `make check-dropin-faults` | the 1,200 MHz top's abstract against release 1.1's (outline, pin names, shapes and layers), and ten faulted copies that must each fail |
| `make path-classes` | the setup ends of the tile, the top and both flat, sorted into path classes with each class's worst path |
| `make tile` | the tile from RTL to GDS, LEF and a Liberty model for each corner |
| `make signoff-tile` | the tile's whole sign-off |
| `make place-top` | the top's synthesis, floorplan, grid and placement |
| `make final-top`, `make top-views` | the top to GDS, then its LEF and a Liberty model for each corner |
| `make signoff-top` | the top's whole sign-off |
| `make handoff` | every hand-off view of both levels in `build/handoff/`, with an SDC of each mode and corner, timed alone against sign-off (within 0.1 ps) |
| `make flat-timing-top`, `make ir-report` | flat timing of both levels, and the drop of both levels at 1.25 times peak with maps |
| `make hold-classes` | the hold-repair cells of both levels by what they serve, with area, power and skew, and the cells ahead of a fan-out with under 60 ps of setup (`HOLD_MAX_AHEAD=0` fails on any) |
| `make bench`, `make bench-sim` | the twelve testbench runs outside the sign-off command |
| `make checks` | the four-state reset check and the scan shift check |
| `make unit-benches` | the unit benches of the feature path, the top's smoke runs and run sequences, the tile's units and the register block |
| `make check-targets` | the floorplan and scan targets of both levels |

`build/` is a scratch folder; every result is rebuilt from the committed
files. The documents are in `doc/`: the specification, the interface (ports,
registers and records), the design review and the integration notes.
