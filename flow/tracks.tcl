# tracks on the cells' grid: 0.48 um across, 0.42 um up, on Metal1 to Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# TopMetal1 wires need 1.64 um of width and 1.64 um of space, more than the LEF's pitch of 2.28 um,
# so its tracks are 3.28 um apart. On 2.28 um tracks detailed routing left 3,342 TopMetal1
# spacing violations over the macros (run r2).
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
