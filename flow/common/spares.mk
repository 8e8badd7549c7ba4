# Clusters go where every register has one within the level's reach, which
# leaves room for legalization inside the specification's 35 um. At the top
# the clock tree's legalization moved a write-bus register 9.8 um, so its
# reach leaves 10 um. The cluster counts give the specification's share of
# each level's cell area.
TILE_SPARE_REACH_UM = 31
TOP_SPARE_REACH_UM  = 25
TILE_SPARE_CLUSTERS = 10
TOP_SPARE_CLUSTERS  = 25
