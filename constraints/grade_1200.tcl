# Speed grade of 1,200 MHz: the figures that the constraints of both levels take from here, so
# that each appears once. The constraints source this file when VFE_GRADE is 1200.

# Core clock period, ps. The bounds on the clock crossings and the core reset follow it.
set grade_period 833

# Tile port budgets of the functional mode (specification, Tile port budgets): the maximum input
# and output delays from the tile's mean clock arrival, ps. The top's reference data reaches the
# tiles 609 ps after it at SS. A split by input group with 450 ps on the outputs left the top's
# detailed route with 703 shorts on M7 along the south tiles' edge, where its repair had buffered
# 39 nets across them, so both directions keep 650.
set tile_input_max {
    *                                      650
}
set tile_output_max 650

# Minimum input delays of the tile, ps: the earlier of the two grades' routed tops at FF, less
# 10 ps. The first entry covers every input; later ones override it.
set tile_input_min {
    *                                               65
    {ref_data[*] ref_valid corner_threshold[*]}     55
    {match_clear ref_index[*]}                      30
    {apron_pixels[*]}                               10
    {col_pixels[*] col_row_start desc_start query_load} 5
    {col_valid rst_n scan_en test_mode scan_in[*]}  0
}
