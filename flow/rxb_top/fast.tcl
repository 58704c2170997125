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

# Clock nets route on M6 and M7 only. From M4 up, the router put up to
# 142 um of the trunk to the partitions' xclk pins on M4, which has 1.7
# times the resistance of M6, and the tree builder balanced every register
# to the later partition: the reset bound from xrst_n, which follows the
# register mean, then missed at global route (runs r22, r23).
set ::env(MIN_CLOCK_ROUTING_LAYER) M6
# A BUFx2 at a tap drives its SRAM over about 0.9 ps/um of M6 wire with
# its via stacks, at both corners (run r23). The early tree nets then lie
# over 80 um from some SRAMs of bank group 1, so the hang reaches 120 um.
set ::env(CTS_SRAM_WIRE_DELAY) {FF 0.9 SS 0.9}
set ::env(CTS_SRAM_TAP_REACH) 120

# The root buffer drives the six long trunk wires to the gaps and the
# partitions, and as a BUFx12 took 61 ps at SS. A BUFx16f there took 11 ps
# off every sink, so the register mean, which the exchange reset's bound
# follows, fell from 367.9 to 356.7 ps with the skew unchanged (run r26).
set ::env(CTS_ROOT_BUFFER) BUFx16f_ASAP7_75t_L
# The two levels below the root carry the trunk to the gaps and partitions.
# On the netlist of release 2.4 the builder put BUFx4 to BUFx12 there, the
# partitions' pins came at 171 to 174 ps at SS and the register mean, which
# the builder balances to the partitions' own registers, at 363.1 ps, 4 ps
# past the bound after routing. Sized to BUFx16f they took the mean to
# 344.3 ps and the pins to 147 to 161 ps, with the register skew from 13 to
# 22 ps (run r27).
set ::env(CTS_TRUNK_LEVELS) 2
set ::env(CTS_TRUNK_BUFFER) BUFx16f_ASAP7_75t_L
