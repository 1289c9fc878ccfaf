# --------------------------------------------------------------
# top_rows.tcl    Rows cut around the macros of vesoul_eq
# --------------------------------------------------------------

# Rows stop a halo short of every SRAM and partition, so that no rail
# runs in the gaps between them and the grid needs no extra straps.
cut_rows -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)
