# Routing tracks

# Put the upper layers on their own pitch, offset by a quarter of it
foreach {layer pitch offset} {
  M3 0.036 0.009
  M4 0.048 0.012
  M5 0.048 0.012
  M6 0.064 0.016
  M7 0.064 0.016
  M8 0.080 0.116
  M9 0.080 0.116
} {
  make_tracks $layer -x_pitch $pitch -x_offset $offset -y_pitch $pitch -y_offset $offset
}
make_tracks M1 -x_pitch 0.036 -x_offset 0.009 -y_pitch 0.036 -y_offset 0.009

# Lay M2 tracks in step with the cell rows: five inner tracks 36 nm apart, 45 nm from each rail
set row_pitch 0.270
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_pitch 0.036 -x_offset 0.009 -y_pitch $row_pitch -y_offset $offset
}
