# Routing tracks

# Metal1 to Metal5 on the cells' own grid, 0.48 across and 0.42 up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
# TopMetal1 at its width plus its spacing (1.64 + 1.64 um). The technology
# LEF's pitch of 2.28 um leaves 0.64 um between wires on next tracks, so the
# router's capacity was counted 44% too high and wires on next tracks broke
# the spacing rule wherever TopMetal1 was full.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
