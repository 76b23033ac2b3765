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

The picture is the signed-off `vfe_top` (401.38 x 308.88 um) of run
`vfe_top_signoff_third`: the eight tiles in two rows with the column buses
rising on M7 over the south row, the line-buffer macros along the south edge,
the east column of score-line macros and queues, and the keep-out at the
north-east corner. `runs/vfe_top_grid.png` shows the grid above M6 with the
slotted bump pads.

## Status

Both levels are signed off. `signoff run signoff/vfe_tile.toml` gave
`SIGNOFF PASS vfe_tile: 27 passed` on the routed tile, last on the RTL of
commit `1481dbf` (`runs/tile_signoff_first.rst`). `signoff run
signoff/vfe_top.toml --record` gave `SIGNOFF PASS vfe_top: 29 passed` on the
routed top (`runs/vfe_top_signoff_third.rst`), in both modes, with the tile's
views as its hardened block. `signoff/pending` is empty.

**RTL freeze** is declared at commit `1481dbf`, the RTL that both sign-offs
judged. A later RTL change needs a reason from a report, a review or a failing
test, and its record names it.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | 0.888 ns | tile +51.3 ps setup (SS), +6.5 ps hold (FF); top +100.0 ps setup (SS), +7.7 ps hold (FF); flat across both levels +54.6 ps and +6.6 ps | sign-off, `runs/vfe_top_signoff_third.rst`, `runs/flat_timing.rst` |
| Scan shift at 100 MHz | 10 ns | top +641.6 ps setup at SS in the shift mode; every chain shifts in simulation | sign-off, `make checks` |
| Port budgets from the mean clock arrival, port registers within 30 ps | per interface | met; port skew 24.4 ps (top), 12.9 ps (tile) | sign-off |
| Corner throughput | 8 pixels a cycle | 8.0, and 8.0 on dense rows (48 features per region and row) | testbench `corner_stream`, `dense_rows` |
| Matching throughput | 1 reference a cycle against every query | 1.0 | testbench `match_peak` |
| Feature into its queue after its last score | at most 5 cycles | 2 cycles, 3 at stripe columns 508 and 509, checked by an assertion | suppression RTL |
| Static IR drop per rail at 1.25 times peak | 3% (top 2.375%, tile 0.625%) | VDD 1.989% + 0.533% = 2.521%, VSS 1.665% + 0.559% = 2.225%, at 154.5 mW (top) and 7.22 mW (tile) | `runs/ir_top.rst`, `runs/ir_tile.rst` |
| SLVT share | at most 25% at each level | tile 0.4%, top 8.9% | `make check-targets` |
| Tile starting utilisation, shape | 58%, near square | 57.7%, 1.011:1 | `runs/targets.rst` |
| Top shape | near 1.3:1 | 401.38 x 308.88 um, 1.299:1 | `make check-targets` |
| Channels between tiles | at most 12 um | 11.61 um between columns, 11.88 um between rows | `make check-targets` |
| Pin sides, keep-out, routing layers | per the specification | all pass; signals on M1 to M7, M8 and M9 for power only | `make check-targets` |
| Tile cells | planned 26,000, ceiling 52,000 | 16,535 from synthesis, 21,111 after layout | tile sign-off |
| Top cells (tiles aside) | planned 17,000, ceiling 34,000 | 29,883 from synthesis, 60,224 placed with fillers and taps | top sign-off |
| Testbench, coverage and mutants | every run passes, 90% lines and branches | 12 of 12 pass; top 99.3% lines and 98.5% branches, tile 100%; 28 of 30 mutants caught at the top | sign-off `bench`, `coverage`, `mutants` |

Figures come from the runs named in the last column, made on the commits of
this branch up to `0adbb88`; `runs/runs.rst` lists every run that decided
something.

Open items and known weak points:

- Descriptors within 7 columns of an interior stripe edge are returned flagged
  (98 of 4,096 columns), as the specification states. A fifteen-line variant
  that would cover them is not built.
- The SRAMs have typical-only timing views, derated by 10% each way, so every
  timing figure through a macro is an estimate.
- Sign-off's DRC deck runs on a fifth of the top's die windows (255 of 1,271).
  The windows it left out are not checked.
- Two mutants survive at the top (the line buffer's `stepped` register reset
  and a score-line macro's write enable). No testbench run catches them, and
  they are not proved equivalent.

## Using the repository

You need the installed tools that `tools/README.rst` lists (synthesis, place
and route, the simulator and the equivalence checker, with OpenROAD and
KLayout) and the sign-off command `signoff`, which judges the design and which
the project needs but does not contain.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, the testbench at both levels, the tile's flow through global placement with its equivalence and floorplan checks, and early sign-off of both levels |
| `make tile` | the tile from RTL to GDS, LEF and a Liberty model for each corner |
| `make signoff-tile` | the tile's whole sign-off |
| `make place-top` | the top's synthesis, floorplan, grid and placement |
| `make final-top`, `make top-views` | the top to GDS, then its LEF and a Liberty model for each corner |
| `make signoff-top` | the top's whole sign-off |
| `make flat-timing-top`, `make ir-report` | flat timing of both levels, and the drop of both levels at 1.25 times peak with maps |
| `make bench`, `make bench-sim` | the twelve testbench runs outside the sign-off command |
| `make checks` | the four-state reset check and the scan shift check |
| `make check-targets` | the floorplan and scan targets of both levels |

`build/` is a scratch folder; every result is rebuilt from the committed
files. The documents are in `doc/`: the specification, the interface (ports,
registers and records), the design review and the integration notes.
