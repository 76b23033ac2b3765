# Agena-VFE

Agena-VFE is the vision feature coprocessor of a machine-vision camera SoC,
built in ASAP7 at 1.125 GHz. It takes a frame of up to 4,096 columns from the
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

The picture is the signed-off `vfe_top` of release 1.1 (401.38 x 308.88 um),
drawn by `make picture-top` from the release run's layout: the eight tiles in
two rows with the column buses rising on M7 over the south row, the
line-buffer macros along the south edge, the east column of score-line macros
and queues, and the keep-out at the north-east corner. `runs/vfe_top_grid.png`
shows the grid above M6 with the slotted bump pads.

## Status

**Release 1.1 is commit `c9611ff`**, from the same RTL, testbench and outline
as release 1.0 (commit `7407b01`, which stays buildable from its commit). It
cuts the cells that hold repair adds at their causes: scan chains ordered by
clock leaf after the tree, tile minimum input delays from what the routed top
delivers, the SRAMs clocked ahead by part of their input hold, and hold repair
with the kit's delay cells that pads only what misses. In one fresh clone of
that commit, `make signoff` (with the sign-off command recording its figures)
built both levels from the committed files, ran the sign-off command on each
and the project's own checks, and passed in 71 minutes 38 s with every own check
passing; `make handoff` built every hand-off view, each mode's stand-alone
SDC timing within 0.1 ps of sign-off; and `signoff run
--release` on each level gave

    SIGNOFF PASS vfe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

(`runs/release_1.1.rst`, 25 minutes for the tile and 61 for the top, side by
side). The sign-off command's open-items list is the
testbench's own (`tb/pending`, held with the testbench), and nothing in it
applies. Both levels are signed off. The commits after `c9611ff` add run
records and documents.

**RTL freeze** was declared at commit `1481dbf`. One RTL change followed it,
with the design review's reason: descriptors at listed features within seven
columns of an interior stripe edge, which the requirements do not exclude
(design review C7, commits `10b1394` and `d9be376`). The outline of the freeze
is fixed in the specification's outline table, from which both floorplan
scripts take it.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | 0.888 ns | tile +57.0 ps setup (SS), +1.6 ps hold (FF); top +38.4 ps setup (SS), +5.8 ps hold (FF); flat across both levels +38.4 ps and +1.6 (the tile's own worst path, read alike inside the top) ps | sign-off, `runs/release_1.1.rst` |
| Scan shift at 100 MHz | 10 ns | top +667.1 ps setup at SS in the shift mode; every chain of both routed netlists shifts in simulation | sign-off, `make checks` |
| Port budgets from the mean clock arrival, port registers within 30 ps | per interface | met; port skew in the functional mode 5.6 ps (tile), 14.5 ps (top), and 30.8 ps at the top in the shift mode, whose limit is 500 ps | sign-off |
| Outline at RTL freeze | tile at most 4,840 um2, top at most 124,000 um2 | tile 69.174 x 69.93 um (4,837 um2), top 401.382 x 308.88 um (123,979 um2) | sign-off `goals`, `make check-targets` |
| Descriptors at listed features | every feature whose window lies in the frame | served at every column within seven of each interior stripe edge, bit for bit against the model; only windows that leave the frame are flagged | testbench `descriptor` |
| Corner throughput | 8 pixels a cycle | 8.0, and 8.0 on dense rows (48 features per region and row) | testbench `corner_stream`, `dense_rows` |
| Matching throughput | 1 reference a cycle against every query | 1.0 | testbench `match_peak` |
| Feature into its queue after its last score | at most 5 cycles | 2 cycles, 3 at stripe columns 508 and 509, checked by an assertion | suppression RTL |
| Static IR drop per rail at 1.25 times peak | 3% (top 2.375%, tile 0.625%) | VDD 0.528% + 1.400% = 1.928%, VSS 0.555% + 1.334% = 1.889%, at 148.9 mW (top) and 6.85 mW (tile) | `runs/release_1.1.rst` |
| Power on `match_peak` at TT | below release 1.0's (tile 7.22 mW, top 151.0 mW) | tile 6.85 mW, top 148.9 mW | sign-off `power` |
| Hold-repair cells | at most half of release 1.0's 29,674 (8 x 2,540 + 9,354) | 3,118 (8 x 199 + 1,526), 89% fewer; every class at least halved but the top's output ports (216 to 163) | `make hold-classes` |
| SLVT share | at most 25% at each level | tile 0.3%, top 8.9% | `make check-targets` |
| Tile starting utilisation, shape | 58%, near square | 57.7%, 1.011:1 | `make check-targets` |
| Top shape | near 1.3:1 | 401.38 x 308.88 um, 1.299:1 | `make check-targets` |
| Channels between tiles | at most 12 um | 11.61 um between columns, 11.88 um between rows | `make check-targets` |
| Pin sides, keep-out, routing layers | per the specification | all pass; signals on M1 to M7, M8 and M9 for power only | `make check-targets` |
| Tile cells | planned 26,000, ceiling 52,000 | 16,535 from synthesis, 18,039 placed by sign-off's count | tile sign-off |
| Top cells (tiles aside) | planned 17,000, ceiling 34,000 | 32,166 from synthesis, 43,821 placed by sign-off's count | top sign-off |
| Testbench, coverage and mutants | every run passes, 90% lines and branches | 12 of 12 pass; top 99.4% lines and 98.6% branches, tile 100%; mutants caught: tile 28 of 30 and 19 of 20 (control), top 29 of 30 and 20 of 20; every survivor answered by a unit bench or a formal run | sign-off `bench`, `coverage`, `mutants`, `make unit-benches`, `make formal-mutants` |

Every figure comes from the release run on commit `c9611ff`
(`runs/release_1.1.rst`): the sign-off command's reports of both levels, the
testbench, coverage and mutant runs inside them, and the project's own checks
named in the last column. `runs/runs.rst` lists every run that decided
something.

Open items and known weak points:

- The top's setup at SS is +38.4 ps, below release 1.0's +45.9 ps, a
  target of release 1.1 that three layouts missed (this one; one with the
  SRAMs clocked 50 ps ahead, which missed the macros' address setup by 15 ps;
  one that kept 60 ps of setup in hold repair, which left hold failing at the
  result-stream ports). The worst path is again in the suppression: delay
  cells sit on the launch net of `centre_mid`, ahead of its fan-out, put
  there on global routes while that path still had the 30 ps of setup that
  hold repair keeps.
- The top's hold-repair cells at its output ports fell only from 216 to 163,
  not by half like every other class.
- The top's own cells draw 0.84 mW more than in release 1.0, from a larger
  clock-tree power on the new tree. The block as a whole draws 2.1 mW less.
- A clean run of the sign-off command's mutant draw gives the tile 28 of 30
  and 19 of 20 in the control draw (`runs/tile_mutants.rst`). Release 1.0's
  record gave 29 of 30 and 20 of 20 from a run whose folder was not kept, so
  the difference could not be traced. The tile's three survivors are now
  answered: a unit bench fails on the lost reset term of a Hamming unit's
  best-result clock gate and on the always-open pixel bus gate, and a formal
  run proves the second-rank survivor changes no output while `test_mode` is
  low. The sign-off command counts its own testbench only, so its figure stays
  28 of 30.
- The top's survivors are proved equivalent only under assumptions that the
  RTL's assertions check in simulation (`make formal-mutants`).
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
| `bash .ci/run` | the test command: model tests, the testbench at both levels, the tile's flow through global placement with its equivalence and floorplan checks, early sign-off of both levels, the formal runs of the equivalent mutants, and the unit benches |
| `make signoff` | both levels from an empty `build/` to GDS and views, the sign-off command on each, and the project's own checks; its log ends with each verdict and result |
| `make tile` | the tile from RTL to GDS, LEF and a Liberty model for each corner |
| `make signoff-tile` | the tile's whole sign-off |
| `make place-top` | the top's synthesis, floorplan, grid and placement |
| `make final-top`, `make top-views` | the top to GDS, then its LEF and a Liberty model for each corner |
| `make signoff-top` | the top's whole sign-off |
| `make handoff` | every hand-off view of both levels in `build/handoff/`, with each mode's stand-alone SDC timed against sign-off |
| `make flat-timing-top`, `make ir-report` | flat timing of both levels, and the drop of both levels at 1.25 times peak with maps |
| `make hold-classes` | the hold-repair cells of both levels by what they serve, with area, power and skew |
| `make bench`, `make bench-sim` | the twelve testbench runs outside the sign-off command |
| `make checks` | the four-state reset check and the scan shift check |
| `make unit-benches` | the unit benches of the feature path, the top's smoke runs, the tile's units and the register block |
| `make check-targets` | the floorplan and scan targets of both levels |

`build/` is a scratch folder; every result is rebuilt from the committed
files. The documents are in `doc/`: the specification, the interface (ports,
registers and records), the design review and the integration notes.
