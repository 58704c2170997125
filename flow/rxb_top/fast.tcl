# Exchange top settings, fast grade

# routing
# Detailed routing starts only within 5% of the fast xclk period at SS.
set ::env(ROUTE_SETUP_LIMIT) 38

# clock tree
# The SRAM clock pins hang 40 ps ahead of the register mean at FF and 70 ps
# at SS, against 30 and 55 ps at the base grade. Hold into the SRAMs does
# not shrink with the period, and in run r18 the seven SRAMs hung only 6 to
# 25 ps ahead at FF carried 874 of the 922 hold buffers on SRAM inputs, a
# chain of up to 160 buffers whose setup at SS would miss the fast period by
# about 15 ps (run r19). The worst setup into an SRAM input keeps about
# 41 ps at the fast period with 15 ps more offset at SS.
set ::env(CTS_SRAM_OFFSET) {FF 40 SS 70}
