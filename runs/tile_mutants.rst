Tile mutants
============

Sign-off's ``mutants`` check draws 30 mutants over the tile's RTL and 20 more
in its control logic, and runs the testbench on each. A clean run of the 1.0
RTL and testbench leaves three of them alive: 28 of 30 and 19 of 20 caught.
This record explains why the release run counted more, says what the three
survivors do at the tile's ports, and lists the unit bench and the formal run
that now answer them.

Counts of the same RTL
----------------------

Four sign-off reports of the tile were read, and one more run was made with
``signoff run signoff/vfe_tile.toml --only mutants -j 4`` on a clean export of
commit ``eb52a9c`` (5 min 29 s):

.. list-table::
   :header-rows: 1

   * - Run
     - All
     - Control
     - Survivors
     - Mutants folder
   * - Release ``make signoff`` of ``7407b01``
     - 29 of 30
     - 20 of 20
     - 0
     - not kept, only ``report.json``
   * - Rehearsal build of ``7c10b45``
     - 28 of 30
     - 19 of 20
     - 0, 17, 109
     - kept
   * - ``--only mutants`` on ``eb52a9c``
     - 28 of 30
     - 19 of 20
     - 0, 17, 109
     - kept

The tile report in the build folder that the work tree links to is byte-equal
to the rehearsal's, with the same ``mutants.csv``, so it is the same run and is
not counted twice.

What the kept files show:

- Sign-off hashes 40 inputs of the tile. Between the release run and the
  rehearsal only the GDS differs, and the mutants check reads the sources
  alone. The RTL, the testbench and ``designs/vfe_tile.json`` are byte-equal.
- The draw is the same. The two kept ``mutants.csv`` files agree in every
  mutant's number, place, change and verdict. They differ only in which run
  caught 12 of the mutants (``reg_reset`` in one, ``stripe_edges`` in the
  other), because the two runs tried the testbench runs in another order.
- Every testbench run is seeded (``+verilator+seed+1 +verilator+rand+reset+1``
  in each ``.cmd`` file), and every caught mutant in both kept runs stopped
  on ``BENCH FAIL`` or on an RTL assertion. None was caught by running out of
  time.
- The proofs of the three survivors ended in 0.04 to 0.21 s with ``Networks
  are not equivalent`` (frame 0 for 0 and 109, frame 3 for 17), so none was
  left undecided.
- Each testbench run has a CPU limit (``ulimit -S -t``, 14 to 48 s). A run
  that stops at it counts as caught. Survivor 17's last run took 12.9 s in
  the rehearsal and 19.0 s in the new run, against 47 s and 48 s.

So a clean run gives 28 of 30 and 19 of 20. The release run's report counts
17 and 109 as caught, with nothing proved equivalent, and since its mutants
folder was not kept, the run that caught them there cannot be read. No kept
log shows a time-out or a changed draw. The figure of 29 of 30 at each level
given for Release 1.0 holds for the top, not for the tile.

The survivors
-------------

.. list-table::
   :header-rows: 1

   * - Number
     - Sign-off's description
   * - 0
     - ``rtl/vfe_hamming.sv:62: '!rst_n' stuck at 0 in 'stage_valid[3] ||
       clear || !rst_n', in the logic of
       g_unit[2].g_present.u_hamming.best_enable``
   * - 17
     - ``rtl/vfe_hamming.sv:82: g_unit[0].g_present.u_hamming.stage_valid[3]
       stuck at 1 in 'stage_valid[3] && beats_second', in the logic of
       g_unit[2].g_present.u_hamming.second_index``
   * - 109
     - ``rtl/vfe_tile.sv:110: u_pixel_gate.enable stuck at 1``

Mutant 0 keeps unit 2's best two through a reset that comes with no
reference at the end of the unit's pipeline. The tile's unit bench already
reads every unit after a reset, but it resets right after a burst of
references, and the last of them opens the gate, so it passes on this mutant
as well. The top clears the units at each batch's first beat and reads them
only at the batch's end, so its testbench cannot see it.

Mutant 17 is hidden by the best-result clock gate: the gate opens only for a
valid reference, a clear or a reset, and the last two take the reset branch.
With ``test_mode`` high every gate is open and the change reaches
``result_data``. Sign-off's proof, with every input free, found a difference
at frame 3. Sign-off sets aside a mutant that shows only when a gate's test
pin rises where ``[[inserted]]`` holds that input at 0, but the tile's
``[[inserted]]`` holds ``scan_en``, and its gates' test pins are driven by
``test_mode``.

Mutant 109 clocks the pixel bus registers in every cycle. The RTL takes the
buses only after a cycle with ``mode_corner`` or ``mode_descriptor`` high, so
the mutant differs only for a step in a run's first cycle or outside corner
and descriptor runs. The top sets the mode several cycles before a run's first
step, and a column stepped outside a run reaches no score or descriptor there.

The interface now states the tile's results after a reset and what the ports
show under each survivor (Agena-VFE interface, sections Results after a reset
and Mutants that the testbench leaves).

Checks added
------------

A new unit bench, ``tests/unit/tile/vfe_tile_gates_tb.sv``, steps the tile
through six rounds of a corner run, steps with no run and in a matching run,
and a corner run whose first step comes with its mode. It checks every score
against a model of the window that takes the bus only after a pixel mode. It
then ranks a batch, resets the tile with nothing in flight, checks that
``result_data`` held, and reads every unit before and after a batch with no
``match_clear``. ``tests/unit/run_units.py`` runs it on the RTL, with
``+break``, and on two copies of the RTL that carry mutant 0 (unit 2 alone,
through a unit number given to each Hamming unit) and mutant 109. Each
mutant's run must fail on its own check::

   unit: tile clock gates: pass
   unit: tile clock gates, wrong expected score: fails as it must
   unit: tile clock gates, unit 2's best-result gate without its reset term: fails as it must
     ERROR: .../vfe_tile_gates_tb.sv:307: cycle 519: unit 2 result 1182712010 after the reset, expected ffffffffff
   unit: tile clock gates, pixel gate always open: fails as it must
     ERROR: .../vfe_tile_gates_tb.sv:185: cycle 135: score 964, expected 0
   unit: 12 of 12 cases as expected

On the RTL the bench printed ``192 scores checked, 13 nonzero, 36 steps
outside a pixel mode, 7 scores on them that the bus values would change``, and
with mutant 109 it failed on exactly those 7 scores. Seeds 2 to 9 gave 3 to 13
such scores each, and both mutants failed on every one.

Mutant 17 cannot be caught by a run with ``test_mode`` low, so
``make formal-mutants`` has three new jobs. Their tile holds both versions of
unit 2's second index and two copies of ``result_data``, and shares every
other register, which is exact because that register feeds only the unit's
result. The clock gates latch their enables, and the runs step both clock
edges. The proof compares the results in every cycle with ``test_mode`` low;
two variants that must fail leave ``test_mode`` free, or take the mutant's
register out from behind the gate, and both fail at ``result_data``::

   formal: tile_second_index, expecting PASS
     ... summary: successful proof by k-induction.
     ... DONE (PASS, rc=0)
   formal: tile_second_index_test_mode, expecting FAIL
     ... summary:   failed assertion ... tile_second_index.sv:72.5-72.48 step 3
     ... DONE (FAIL, rc=2)
   formal: tile_second_index_ungated, expecting FAIL
     ... summary:   failed assertion ... tile_second_index.sv:72.5-72.48 step 3
     ... DONE (FAIL, rc=2)
   formal: 0 unexpected results

``make unit-benches`` took 41 to 49 s in all, and ``make formal-mutants`` 14 to 21 s, over two runs each.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Testbench
     - Unit bench
     - Formal run
     - Now
   * - 0
     - passes
     - fails as it must
     - none
     - caught by the unit bench
   * - 17
     - passes
     - passes
     - equivalent with ``test_mode`` low
     - proved for functional operation
   * - 109
     - passes
     - fails as it must
     - none
     - caught by the unit bench

What stays open
---------------

- Sign-off counts the testbench alone, which is locked, so a clean run still
  gives 28 of 30 and 19 of 20. Neither the unit bench nor the formal run
  changes that count.
- Mutant 17 is proved only with ``test_mode`` low. With it high the mutant
  changes ``result_data``, and no scan pattern is simulated on the RTL.
- The formal run shares the tile's other registers between the two versions.
  That rests on the second index feeding only the result, which was read from
  the RTL and is not checked by the run.
- The bench checks the hold of ``col_pixels``. That of ``apron_pixels``,
  which only the side window's loads near a row's end would show, is not
  exercised.
- That the top never shows mutants 0 and 109 rests on its RTL and its
  testbench. No formal run covers the top for them.
- Why the release run counted 29 of 30 and 20 of 20 is not known, because its
  mutants folder was not kept.
