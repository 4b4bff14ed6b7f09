# Damage for the LEF abstract check: an M4 obstruction inside the keep-out,
# key_valid moved to M6, and result_valid moved to the die's origin
/^    LAYER M4 ;$/a\     RECT  140.000 180.000 150.000 190.000 ;
/^  PIN key_valid$/,/^  END key_valid$/s/LAYER M4 ;/LAYER M6 ;/
/^  PIN result_valid$/,/^  END result_valid$/s/RECT  [0-9.]* [0-9.]* /RECT  0 0 /
