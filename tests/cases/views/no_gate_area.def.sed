# The layout without its input diodes
s/ sg13g2_antennanp / sg13g2_fill_1 /
