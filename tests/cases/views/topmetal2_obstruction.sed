# An obstruction on the top's own layer
/^    LAYER TopMetal1 ;$/i\    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;
