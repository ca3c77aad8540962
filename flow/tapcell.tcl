# Row cut round the macros

# IHP rows need no taps. The halo keeps cells and fill, with their NWell and
# rails, off every SRAM edge (see MACRO_ROWS_HALO_X in config.mk).
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
