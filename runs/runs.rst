Runs
====

Each row is a run that decided something; its record is named in the first
column. Timing is at SS with scan flip-flops, clock gates, 5% OCV and 27 ps
setup uncertainty, on estimated wires up to global routing and on extracted
wires after detailed routing. Placement runs have ideal clocks, and their hold
is before any hold repair. Routed runs give their worst hold, at FF. Area is the placed cell area with taps and
repair buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Block
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``synth_first``
     - ``vfe_tile``, 2 to 4 units
     - synthesis
     - -7 to +2 (estimate)
     - 
     - 
     - 
     - 
     - 2,184 to 2,686
   * - ``synth_first``
     - ``vfe_top``
     - synthesis
     - +4 (estimate)
     - 
     - 
     - 
     - 
     - 34,259 with macros
   * - ``tile_place_first`` (1)
     - ``vfe_tile``, 3 units
     - global placement, stopped by the flow check
     - 
     - 
     - 
     - 0.098
     - 
     - 
   * - ``tile_place_first`` (2)
     - ``vfe_tile``, 4 units
     - detailed placement
     - +1.7
     - 0
     - 
     - 0.099
     - 
     - 
   * - ``tile_place_first`` (3)
     - ``vfe_tile``, 4 units
     - detailed placement
     - +103.7
     - 0
     - -10.5
     - 0.099
     - 
     - 3,131
   * - ``tile_place_first`` (4)
     - ``vfe_tile``, 4 units
     - detailed placement
     - +53.5
     - 0
     - -9.2
     - 0.099
     - 
     - 3,125
   * - ``tile_clock_first``
     - ``vfe_tile``, 4 units
     - clock tree and hold repair
     - +72.5
     - 0
     - +6.7
     - 
     - 
     - 3,271
   * - ``tile_route_first``
     - ``vfe_tile``, 4 units
     - detailed route, fill and repair on extracted wires
     - +38.8
     - 0
     - +6.8 at FF
     - 0
     - 0
     - 3,470
   * - ``tile_signoff_first``
     - ``vfe_tile``, 4 units
     - sign-off, passed once all twelve testbench runs were listed
     - +51.3
     - 0
     - +6.5 at FF
     - 
     - 0
     - 3,448
   * - ``vfe_top_place_first``
     - ``vfe_top``
     - detailed placement
     - +89.5
     - 0
     - -7.2
     - 149% (456 edges)
     - 
     - 76,411 with tiles and macros
   * - ``vfe_top_congestion``
     - ``vfe_top``
     - global route after the tree, tile-output registers fenced, column channels blocked
     - +58.7
     - 0
     - +8.4 at FF
     - none (0 edges)
     - 
     - 
   * - ``vfe_top_clock``
     - ``vfe_top``
     - clock tree and hold repair, SRAM clocks on buffers of their own
     - +18.1
     - 0
     - +5.3 at FF
     - 
     - 
     - 77,374 with tiles and macros
   * - ``vfe_top_route_first``
     - ``vfe_top``
     - detailed route and hold repair on the routed layout (commit ``e100ec0``)
     - +64.8
     - 0
     - +5.5 at FF
     - 
     - 6 router markers
     - 77,778 with tiles and macros
   * - ``vfe_top_signoff_first``
     - ``vfe_top``
     - sign-off of the rebuilt layout: FAIL on crossings, IR drop and DRC
     - +53.8
     - 0
     - +2.9 at FF
     - 
     - 184 (a fifth of the die)
     - 8,318 cells, 68,908 macros
   * - ``vfe_top_route_second``
     - ``vfe_top``
     - GDS with the finger grid and SRAM clock gates, route closed after the SRAM grid's M6 and M7 went to 5.4 um and the line-buffer channels' feet were held to 50% (commit ``29e0b74``)
     - +115.1
     - 0
     - +6.0 at FF
     - 
     - 0 router markers
     - 77,444 with tiles and macros
   * - ``vfe_top_signoff_second``
     - ``vfe_top``
     - sign-off: FAIL on one slew (2.6 ps over) and the drop (2.52%), the rest passed or failed only on stale pending rows
     - +116.5
     - 0
     - +5.7 at FF
     - 
     - 0 (a fifth of the die)
     - 8,237 cells, 68,908 macros
   * - ``vfe_top_signoff_third``
     - ``vfe_top``
     - sign-off with M5 at 5.4 um: SIGNOFF PASS, 29 checks (commit ``caeda75``)
     - +100.0
     - 0
     - +7.7 at FF
     - 
     - 0 (a fifth of the die)
     - 9,434 cells, 68,908 macros
   * - ``ir_top``
     - both levels
     - drop at 1.25 times peak: 2.521% VDD and 2.225% VSS against 3%
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``vfe_top_stripe_edges``
     - ``vfe_top``
     - layout and sign-off of the RTL that serves descriptors across stripe edges: route closed in one pass; sign-off passed every check but ``levels``, which read a stale copy of the tile's report (RTL of commit ``d9be376``)
     - +45.9
     - 0
     - +6.0 at FF
     - 0 (tightest gcell 126%)
     - 0 (a fifth of the die)
     - 8,708 cells, 68,908 macros
   * - ``make_signoff_first``
     - both levels
     - ``make signoff`` from a fresh clone (commit ``4ae9b40``): SIGNOFF PASS on both levels, every own check passed, 68 minutes
     - +45.9
     - 0
     - +6.0 at FF
     - 0 (tightest gcell 126%)
     - 0 (a fifth of the top's die)
     - 8,708 cells, 68,908 macros (top)
   * - ``release_1.0``
     - both levels
     - release 1.0, commit ``7407b01``, from a fresh clone: ``make signoff`` passed in 64 minutes (SIGNOFF PASS on both levels, every own check passed), ``make handoff`` passed with each mode's hand-off SDC within 0.1 ps of sign-off, and ``signoff run --release`` on each level (see its record, which also corrects the split of the top's power and gives the reference broadcast's slacks, read later from a build of the same layouts)
     - +45.9
     - 0
     - +6.0 at FF
     - 0 (tightest gcell 126%)
     - 0 (a fifth of the top's die)
     - 8,708 cells, 68,908 macros (top)
   * - ``hold_buffers_1.0``
     - both levels
     - the hold-repair cells of release 1.0 sorted by the pin they serve, with area, power on ``match_peak`` and launch-to-capture skew at FF (``make hold-classes``): scan-in links 1,435 of the tile's 2,540 and 3,750 of the top's 9,354, none of them on one clock leaf
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``tile_mutants``
     - ``vfe_tile``
     - why the tile's mutant count differs between runs of the same RTL (a clean run gives 28 of 30 and 19 of 20), what each of the three survivors shows at the tile's ports, and the unit bench and formal run that answer them
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``tile_input_arrivals``
     - both levels
     - flat timing of release 1.0 at FF: the earliest arrival at each tile input against the tile's mean clock arrival, from which the tile's minimum input delays are derived
     - 
     - 
     - +6.0 at FF
     - 
     - 
     - 
   * - ``release_1.1``
     - both levels
     - release 1.1, commit ``c9611ff``, from a fresh clone: ``make signoff`` (recording the new figures) passed in 72 minutes with SIGNOFF PASS on both levels and every own check, then ``signoff run --release`` on each level and ``make handoff``; hold-repair cells 3,118 in the block against 29,674 in release 1.0 (a first run, of ``9c34627``, failed the top's port buffer item)
     - +38.4
     - 0
     - +5.8 at FF
     - 0
     - 0 (a fifth of the top's die)
     - 8,259 cells, 68,908 macros (top)
   * - ``grade_1200_start``
     - both levels, flat
     - release 1.1's routed layouts timed at 0.833 ns with the 1,200 MHz grade's constraints, the failing paths sorted into classes: the tile reads +2.04 ps on its port budget, the top -16.64 ps on the suppression path with 167 ps of hold cells
     - -16.6
     - 
     - 
     - 
     - 
     - 
   * - ``top_clock_power``
     - ``vfe_top``
     - release 1.0's and 1.1's top clock trees traced cell by cell: the clock gates stand two to three levels deeper in 1.1, so 0.93 mW more is drawn on the full-rate trunk
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``port_register_skew``
     - ``vfe_top``
     - every port register's clock arrival against the mean at FF and SS in release 1.1, and what the 14.5 ps port skew and the 40 ps hold window each measure; sign-off meets the result stream's hold without its 152 hold cells
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``grade_1200_budgets``
     - both levels, flat
     - what the grade's first routed top uses of the tile's port budgets (the reference data arrives 608.9 ps after the tile's mean at SS), and a split by input group with 450 ps on the outputs that left the top's route with 703 M7 shorts
     - +41.4 (flat)
     - 
     - +2.5 at FF (flat)
     - 
     - 703 (the split, stopped)
     - 
   * - ``release_1.2``
     - both levels, both grades
     - release 1.2, commit ``bb04171``, from a fresh clone: ``make signoff`` and ``make GRADE=1200 signoff`` side by side (recording the figures) passed in 45 and 56 minutes with SIGNOFF PASS on all four levels and every own check, ``signoff run --release`` passed on all four, and ``make handoff`` of each grade passed with every slack within 0.01 ps of sign-off once OpenROAD wrote a hand-off SDC for each corner (earlier hand-off runs failed by 1.17 and 0.48 ps at the 1,200 MHz top)
     - +88.8 (1,125), +36.0 (1,200)
     - 0
     - +5.1 and +4.1 at FF
     - 0
     - 0 (a fifth of the top's die)
     - 8,117 and 8,962 cells, macros as before (top)
   * - ``release_1.3``
     - both levels, both grades
     - release 1.3, commit ``03f0fe2``: the feature queues emptied when a corner run ends and ``scan_en`` timed in the shift mode; the top's route parts shared M7 tracks over the tiles by routing one net of each pair again, and its routed repair splits wires into cell inputs over 95% of the slew limit; ``make signoff`` of each grade gave SIGNOFF PASS on all four levels and ``signoff run --release`` passed on all four
     - +81.8 (1,125), +21.7 (1,200)
     - 0
     - +4.2 and +5.6 at FF
     - 0
     - 0 (a fifth of the top's die)
     - 8,022 and 8,179 cells, macros as before (top)
