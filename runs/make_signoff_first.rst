First whole sign-off from a fresh clone
=======================================

``make signoff`` was run once in a fresh clone of commit ``4ae9b40``, with an
empty ``build/``, on 15 cores. It built both levels from the RTL to GDS and
their views, ran ``signoff run`` whole on each level, and ran the project's
own checks. It passed in 68 minutes 26 s of wall time (37,547 s of CPU, at
most 14.9 GB resident).

::

   signoff_all: summary after 68 minutes
     tile_signoff: SIGNOFF PASS vfe_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
     top_signoff: SIGNOFF PASS vfe_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
     tile_layout: pass
     top_layout: pass
     scan_shift: pass, last line: scan: vfe_top: all as expected
     four_state: pass, last line: four-state: 5 of 5 runs as expected
     targets: pass, last line: check-targets-faults: 29 faults, each failed its item
     formal_mutants: pass, last line: formal: 0 unexpected results
     flat_timing: pass, last line: flat_timing: PASS
     ir_drop: pass, last line: ir_report: PASS
   signoff_all: PASS; logs in build/signoff_all

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Ended
   * - Tile to GDS, LEF and three Liberty views
     - 10:06:01
     - 10:07:29
   * - Tile sign-off, beside the top's synthesis, layout and views
     - 10:07:29
     - 10:23:36 (the top's views 10:23:44)
   * - Top sign-off, beside the scan shift, four-state, target and formal
       checks
     - 10:23:44
     - 11:07:22
   * - Flat timing at SS and FF, and the drop at 1.25 times peak
     - 11:07:22
     - 11:14:27

The layouts are the same as those that the runs before had judged: the
tile's DEF equals the one of ``tile_signoff_first``, built again on the
current RTL, and the top's DEF has the SHA-256 ``454725000809`` of
``vfe_top_stripe_edges``. Every figure of the top's sign-off equals that
run's recorded one, so ``record`` passed on all 21.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Top setup and hold, func
     - +45.89 ps at SS, +6.04 ps at FF
   * - Top setup, shift
     - +682.24 ps at SS
   * - Tile setup and hold, func
     - +51.30 ps at SS, +6.54 ps at FF
   * - Flat timing of the top with its eight tiles
     - +45.89 ps setup at SS, +6.04 ps hold at FF, both in the top; inside
       the tiles as in the tile alone
   * - Drop at 1.25 times peak, both levels
     - VDD 0.533% + 1.664% = 2.197%, VSS 0.559% + 1.318% = 1.878% (limit 3%)
   * - SLVT share, routed
     - tile 0.4%, top 9.5%
   * - Outline
     - tile 69.174 x 69.93 um, top 401.382 x 308.88 um, as the outline table
       states
   * - Scan shift through every chain
     - all 30 chains of the top and 3 of the tile shift; a copy of each level
       with one scan enable tied low fails as it must
   * - Target checks and their faults
     - every item passes, and 29 faults each fail their item

The ``lock`` check of both levels had nothing to compare in this clone,
because the locked limits are kept outside the repository and the clone did
not sit beside them. The top's lock check passed on the same limits in the
project's checkout (``vfe_top_stripe_edges``).
