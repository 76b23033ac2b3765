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

The picture is the signed-off `vfe_top` (401.38 x 308.88 um), the layout of
`vfe_top_stripe_edges` that the release run built again and judged: the eight tiles in two rows with the column buses
rising on M7 over the south row, the line-buffer macros along the south edge,
the east column of score-line macros and queues, and the keep-out at the
north-east corner. `runs/vfe_top_grid.png` shows the grid above M6 with the
slotted bump pads.

## Status

**Release 1.0 is commit `7407b01`.** In one fresh clone of that commit,
`make signoff` built both levels from the committed files, ran the sign-off
command on each and the project's own checks, and passed in 63 minutes 49 s
with every own check passing; `make handoff` built every hand-off view of
both levels, each mode's stand-alone SDC timing within 0.1 ps of sign-off;
and `signoff run --release` on each level, with nothing open, gave

    SIGNOFF PASS vfe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

(`runs/release_1.0.rst`, 20 minutes for the tile and 61 for the top, side by
side). `signoff/pending` is empty. Both levels are signed off. The commits
after `7407b01` change documents and run records, and give the open tools'
flow folder a default for a shell that does not name it, which changes no
build where it is named.

**RTL freeze** was declared at commit `1481dbf`. One RTL change followed it,
with the design review's reason: descriptors at listed features within seven
columns of an interior stripe edge, which the requirements do not exclude
(design review C7, commits `10b1394` and `d9be376`). The outline of the freeze
is fixed in the specification's outline table, from which both floorplan
scripts take it.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | 0.888 ns | tile +51.3 ps setup (SS), +6.5 ps hold (FF); top +45.9 ps setup (SS), +6.0 ps hold (FF); flat across both levels +45.9 ps and +6.0 ps, in the top | sign-off, `runs/release_1.0.rst` |
| Scan shift at 100 MHz | 10 ns | top +682.2 ps setup at SS in the shift mode; every chain shifts in simulation | sign-off, `make checks` |
| Port budgets from the mean clock arrival, port registers within 30 ps | per interface | met; port skew 22.7 ps (top), 12.9 ps (tile) | sign-off |
| Outline at RTL freeze | tile at most 4,840 um2, top at most 124,000 um2 | tile 69.174 x 69.93 um (4,837 um2), top 401.382 x 308.88 um (123,979 um2) | sign-off `goals`, `make check-targets` |
| Descriptors at listed features | every feature whose window lies in the frame | served at every column within seven of each interior stripe edge, bit for bit against the model; only windows that leave the frame are flagged | testbench `descriptor` |
| Corner throughput | 8 pixels a cycle | 8.0, and 8.0 on dense rows (48 features per region and row) | testbench `corner_stream`, `dense_rows` |
| Matching throughput | 1 reference a cycle against every query | 1.0 | testbench `match_peak` |
| Feature into its queue after its last score | at most 5 cycles | 2 cycles, 3 at stripe columns 508 and 509, checked by an assertion | suppression RTL |
| Static IR drop per rail at 1.25 times peak | 3% (top 2.375%, tile 0.625%) | VDD 1.664% + 0.533% = 2.197%, VSS 1.318% + 0.559% = 1.878%, at 151.0 mW (top) and 7.22 mW (tile) | `runs/release_1.0.rst` |
| SLVT share | at most 25% at each level | tile 0.4%, top 9.5% | `make check-targets` |
| Tile starting utilisation, shape | 58%, near square | 57.7%, 1.011:1 | `make check-targets` |
| Top shape | near 1.3:1 | 401.38 x 308.88 um, 1.299:1 | `make check-targets` |
| Channels between tiles | at most 12 um | 11.61 um between columns, 11.88 um between rows | `make check-targets` |
| Pin sides, keep-out, routing layers | per the specification | all pass; signals on M1 to M7, M8 and M9 for power only | `make check-targets` |
| Tile cells | planned 26,000, ceiling 52,000 | 16,535 from synthesis, 20,350 after layout | tile sign-off |
| Top cells (tiles aside) | planned 17,000, ceiling 34,000 | 32,164 from synthesis, 50,642 placed by sign-off's count | top sign-off |
| Testbench, coverage and mutants | every run passes, 90% lines and branches | 12 of 12 pass; top 99.4% lines and 98.6% branches, tile 100%; 29 of 30 mutants caught at each level; the top's survivor proved equivalent, the tile's neither caught nor proved | sign-off `bench`, `coverage`, `mutants`, `make formal-mutants` |

Every figure comes from the release run on commit `7407b01`
(`runs/release_1.0.rst`): the sign-off command's reports of both levels, the
testbench, coverage and mutant runs inside them, and the project's own checks
named in the last column. `runs/runs.rst` lists every run that decided
something.

Open items and known weak points:

- The SRAMs have typical-only timing views, derated by 10% each way, so every
  timing figure through a macro is an estimate.
- Sign-off's DRC deck runs on a fifth of the top's die windows (255 of 1,271)
  and on 36 of the tile's 49. The windows it left out are not checked, and
  in those it drew, the markers of the rules that the kit's own cells break
  too (11 rules in the tile, 14 in the top) are counted but not judged.
- One mutant survives the testbench in the tile, and nothing proves it
  harmless: Hamming unit 2 of the tile that the testbench drives loses the
  reset term of its best-result clock gate (`rtl/vfe_hamming.sv` line 62), so
  that its best and second registers keep their values through a reset. By
  reasoning, the top only reads a unit's result at the end of a matching pass
  that begins with a clear, which loads those registers; no assertion or
  formal run backs that, and the tile's `result_data` is not defined as empty
  after a reset in the interface.
- One mutant survives the testbench at the top (a score-line macro's write
  enable). A formal run shows it changes no output under the interface's
  rules, but that proof rests on the macro model returning the old word on a
  write and on the score stream's order, which the RTL's assertions check in
  simulation and the proof assumes. The same holds for the earlier survivor,
  line buffer 0's lost reset (`make formal-mutants`).
- The top's worst setup path (+45.9 ps at SS) is in the suppression, whose
  launch net carries three hold buffers ahead of its fan-out.
- The kit's clock gates carry a condition on their open-gate clock arc under
  which OpenSTA leaves every register behind a gate untimed in the shift mode
  (8,427 endpoints of the tile). The hand-off timing reads copies of the
  sequential libraries without that condition, and the integration notes
  tell the integrator to do the same; with the kit's libraries as shipped,
  the shift mode is not fully timed.
- The feature-path unit bench drives its inputs at the falling edge. Verilator
  5.046 gives a nonblocking assignment that follows an event control in an
  initial block to the registers of that same edge, so that the bench's run
  clear reached the unit a cycle early there and stopped the suppression's
  `step_order` assertion at the abort. The unit benches run in the simulator
  in CI (`make unit-benches`, 42 runs); the Verilator run of the feature path
  (`tests/unit/feature_path/verilator_run.sh`) is by hand, and neither is part
  of `make signoff`.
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
| `make bench`, `make bench-sim` | the twelve testbench runs outside the sign-off command |
| `make checks` | the four-state reset check and the scan shift check |
| `make unit-benches` | the unit benches of the feature path, the top's smoke runs, the tile's units and the register block |
| `make check-targets` | the floorplan and scan targets of both levels |

`build/` is a scratch folder; every result is rebuilt from the committed
files. The documents are in `doc/`: the specification, the interface (ports,
registers and records), the design review and the integration notes.
