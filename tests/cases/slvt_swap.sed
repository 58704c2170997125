# Swap every RVT cell for its SLVT twin
s/^\( *[A-Za-z0-9]*_ASAP7_75t\)_R /\1_SL /
