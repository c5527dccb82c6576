# Routing tracks on the cell grid

# Metal1 to Metal5 follow the 0.48 um site and the 3.78 um row (nine 0.42 um steps), so that
# every cell pin lies on a track. The platform's pitches miss that grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
# TopMetal1 at the technology LEF's pitch, its width plus spacing (1.64 + 1.64 um). On the
# platform's 2.28 um pitch no two neighbouring tracks can both carry a wire, so the router
# counted half again the tracks that fit.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
