# vfe_tile layout settings

# clock tree
# Bound the skew, so that every port register stays well within 30 ps of the mean arrival that
# the port budgets count from. Unbounded, the builder spends skew on data paths, and its leaves
# reached 74 ps of slew at SS against 45 ps here.
set clock_root BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew 20

# repair
# Hold is repaired at SS and FF with 1 ps in hand. The routed tile's own extraction agrees with
# sign-off's, and timing across the top's flat netlist reads hold inside a tile as the tile alone
# does, so the 8 ps of hold uncertainty in the constraints is the whole allowance. Hold repair
# delays a net only where every path through it keeps 60 ps of setup, the bound below which an
# end counts as setup-critical; other ends get their delay at their own pin.
set hold_margin 1
set hold_setup_margin 60

# The repair on extracted wires keeps more hold at every end. The session times every corner
# against one reference register for the port budgets, and sign-off, one corner at a time, takes
# the register nearest each corner's mean: a 1,200 MHz tile that the session read at +1.1 ps
# missed hold by 3.8 ps at SS and 3.4 ps at FF on input paths, and one read at +4.0 ps missed
# by 1.5 ps at FF on 33 pixel inputs, whose minimum delays are 5 ps lower in that grade.
set routed_hold_margin [dict get {1125 5 1200 9} $::env(VFE_GRADE)]

# routing
set bottom_layer M2
set top_layer M6
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
