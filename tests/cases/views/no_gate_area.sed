# An input without gate area and without a diode
/PIN sym_valid$/,/END sym_valid$/{/ANTENNAGATEAREA/d}
