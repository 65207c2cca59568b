# ROWS AND TAPS
# Rows are cut back round each macro by its halo. Taps stand 25 um apart, inside the kit's 30 um rule, and cap
# every row end, also the short rows beside macros.
set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
