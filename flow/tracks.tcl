# Routing tracks of nemours_rbn

# Put every signal layer on the cell grid
# Vertical tracks follow the 0.48 um sites and horizontal ones divide the
# 3.78 um rows into nine, so pins line up with tracks. The platform's own
# grid misses the cells and slows the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Keep the platform's tracks on the top metals
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
