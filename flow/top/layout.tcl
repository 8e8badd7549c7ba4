uplevel #0 [list source $::env(COMMON_FLOW_DIR)/geometry.tcl]

# DIE
# Whole 50 um bump pitches.
set ::die_width  400.0
set ::die_height 350.0

# TILE GRID
# Tile origins sit on a 0.432 um grid, the least common multiple of the site
# and the M3 and M5 pitches, so tile pins land on the top's tracks. A pitch of
# 223 grid steps leaves 9.774 um channels, and the 375.570 um row stands
# 12.960 um from the west edge and 11.470 um from the east edge. With 222
# steps the notch walls of tiles 1 and 5 fell exactly on an edge of the
# global router's 0.57 um cells, the read pins' cells were wholly covered by
# the tile and the SRAM keep-out, and global routing overflowed there. At 223
# steps every notch wall stands about three quarters into a cell. The south
# row is mirrored, and its origin is 0.006 um off the 0.048 um M4 grid so that
# the flipped SRAM pins are on M4 tracks too. The north row's origin is on
# the 2.16 um grid of the rows and the M4 tracks, and leaves a 90.312 um spine.
set ::tile_x0      12.96
set ::tile_pitch_x 96.336
set ::south_row_y  4.998
set ::north_row_y  220.32
set ::spine_y      [expr {($::south_row_y + $::tile_height + $::north_row_y) / 2.0}]
