# vfe_tile layout settings

# clock tree
# Bound the skew, so that every port register stays well within 30 ps of the mean arrival that
# the port budgets count from. Unbounded, the builder spends skew on data paths, and its leaves
# reached 74 ps of slew at SS against 45 ps here.
set clock_root BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew 20

# repair
# Hold is repaired at SS and FF with 6 ps in hand, as timing across the top's flat netlist reads
# hold inside a block 4 to 6 ps worse than the block alone.
set hold_margin 6

# routing
set bottom_layer M2
set top_layer M6
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
