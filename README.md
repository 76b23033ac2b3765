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

The picture is the routed `vfe_top` (401.38 x 308.88 um) of run
`vfe_top_route_first`: the eight tiles in two rows with the column buses
rising on M7 over the south row, the line-buffer macros along the south edge,
the east column of score-line macros and queues, and the keep-out at the
north-east corner.

## Status

The tile is signed off. `signoff run signoff/vfe_tile.toml` gave
`SIGNOFF PASS vfe_tile: 27 passed` on the routed tile (record
`runs/tile_signoff_first.rst`), and again after the last RTL change, the
register bridge fix of commit `eac9135`. The top is placed, its clock tree is
built and it is routed with timing met on the flow's extraction, but its route
still holds six spacing markers and it has had no whole sign-off run, so **the block as
a whole is not signed off**. The open items are listed below and in
`signoff/pending`.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | 0.888 ns | tile +51.3 ps setup (SS), +6.5 ps hold (FF), signed off; top +64.8 ps setup (SS), +5.5 ps hold (FF) after detailed route on the flow's extraction, estimate | `runs/tile_signoff_first.rst`, `runs/vfe_top_route_first.rst` |
| Corner throughput | 8 pixels a cycle | 8.0, and 8.0 on dense rows (48 features per region and row) | testbench `corner_stream`, `dense_rows` |
| Matching throughput | 1 reference a cycle against every query | 1.0 | testbench `match_peak` |
| Feature into its queue after its last score | at most 5 cycles | 2 cycles, 3 at stripe columns 508 and 509, checked by an assertion | suppression RTL |
| SLVT share | at most 25% at each level | tile 0.4%, top 19.7% (first route) | `runs/targets.rst` |
| Tile starting utilisation, shape | 58%, near square | 57.7%, 1.011:1 | `runs/targets.rst` |
| Top shape | near 1.3:1 | 401.38 x 308.88 um, 1.299:1 | `runs/targets.rst` |
| Channels between tiles | at most 12 um | 11.61 um between columns, 11.88 um between rows | `runs/targets.rst` |
| Pin sides, keep-out, routing layers | per the specification | all pass | `runs/targets.rst` |
| Static IR drop per rail at 1.25 times peak | 3% (tile share 0.625%) | tile 0.533% VDD, 0.559% VSS; top not yet run | `runs/ir_tile.rst` |
| Tile cells | planned 26,000, ceiling 52,000 | 16,535 from synthesis, 21,111 after layout | tile sign-off |
| Top cells (tiles aside) | planned 17,000, ceiling 34,000 (synthesis up to 1.5 times) | 29,648 from synthesis | `runs/synth_first.rst` |
| Testbench on the RTL | every run passes | 12 of 12 pass; coverage 100% lines and branches (tile), 26 to 29 of 30 mutants caught | sign-off `bench`, `coverage`, `mutants` |

Figures come from the runs and records named in the last column, made on the
commits of this branch up to `24700ae`; `runs/runs.rst` lists every run that
decided something. The top's figures are estimates from the flow's own extraction.

Open items:

- The top's detailed route ends with six metal spacing markers on M4
  (`runs/vfe_top_route_first.rst`), so it has no GDS, no hand-off views, no flat timing and no whole sign-off run yet
  (timing at every corner and mode with extracted parasitics, grid and IR from
  the bump pads, DRC, LVS and the levels check).
- The top's layout in the build was made from the RTL before the register
  bridge fix (`eac9135`) and must be rebuilt from this RTL before its sign-off.
- Descriptors within 7 columns of an interior stripe edge are returned flagged
  (98 of 4,096 columns), as the specification states. A fifteen-line variant
  that would cover them is not built.
- The SRAMs have typical-only timing views, so every timing figure through a
  macro is an estimate.
- RTL freeze has not been declared.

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
| `make bench`, `make bench-sim` | the twelve testbench runs outside the sign-off command |
| `make checks` | the four-state reset check and the scan shift check |
| `make check-targets` | the floorplan and scan targets of both levels |

`build/` is a scratch folder; every result is rebuilt from the committed
files. The documents are in `doc/`: the specification, the interface (ports,
registers and records), the design review and the integration notes.
