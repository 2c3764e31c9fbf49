# An output without diffusion area
/PIN dec_valid$/,/END dec_valid$/{/ANTENNADIFFAREA/d}
