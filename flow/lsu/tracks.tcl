# Metal1 to Metal5 on the cells' own grid: 0.48 um across, the site width,
# and 0.42 um up, a ninth of the 3.78 um row. The platform's tracks miss it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set x_pitch [expr {round(0.48 * $dbu)}]
set y_pitch [expr {round(0.42 * $dbu)}]
set x_offset [expr {double([$core xMin] % $x_pitch) / $dbu}]
set y_offset [expr {double([$core yMin] % $y_pitch) / $dbu}]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
