# Speed grade of 1,125 MHz: the figures that the constraints of both levels take from here, so
# that each appears once. The constraints source this file when VFE_GRADE is 1125.

# Core clock period, ps. The bounds on the clock crossings and the core reset follow it.
set grade_period 888

# Tile port budgets of the functional mode (specification, Tile port budgets): the maximum input
# and output delays from the tile's mean clock arrival, ps. The first entry covers every input.
set tile_input_max {
    *                                      650
}
set tile_output_max 650

# Minimum input delays of the tile, ps: the earliest arrival that the routed top delivers at each
# port group at FF, less 10 ps. The first entry covers every input; later ones override it.
set tile_input_min {
    *                                      65
    {ref_data[*] ref_valid}                55
    {match_clear query_load}               40
    {ref_index[*]}                         35
    {col_pixels[*] apron_pixels[*]}        10
    {col_row_start desc_start}             5
    {col_valid rst_n scan_en test_mode scan_in[*]} 0
}
