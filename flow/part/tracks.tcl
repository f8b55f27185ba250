# ----------------------------------------------------------------------------
# tracks.tcl
# Routing tracks of the partition
# ----------------------------------------------------------------------------

# ---- Lower layers ----------------------------------------------------------

make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036

# M2 follows the cell rows: seven tracks in each 0.27 um row.
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}

make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036

# ---- Pin layers ------------------------------------------------------------

# M4 to M7 start half a pitch in, not a quarter as in the kit, so that the
# pins of mirrored copies still fall on the top's tracks.
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.024 -y_pitch 0.048
make_tracks M5 -x_offset 0.024 -x_pitch 0.048 -y_offset 0.024 -y_pitch 0.048
make_tracks M6 -x_offset 0.024 -x_pitch 0.048 -y_offset 0.032 -y_pitch 0.064
make_tracks M7 -x_offset 0.032 -x_pitch 0.064 -y_offset 0.032 -y_pitch 0.064

# ---- Upper layers ----------------------------------------------------------

make_tracks M8  -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9  -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks Pad -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
