r03: turned SRAM pairs at the top
=================================

The planned floorplan turns each pair of SRAMs R90 and R270 so that both
pin edges face a 12 um channel. The first top floorplan, on a stand-in top
netlist with the 18 SRAMs and four partition abstracts, answered the two
questions that the plan asks of it.

Supply: yes. Turned, the SRAMs' M4 supply stripes run north to south and
join the top's M6 straps through stacked V4 and V5 vias (327 VDD and 330 to
440 VSS stacks per SRAM); ``check_power_grid`` found both nets in one piece.

Signal pins: no. Pin access on M2 to M7 found no access point on any of the
4,662 turned SRAM pins in the router's pin access step.
A second run put every pin centre on both an M4 and an M5 track (the R90
bank moved 24 nm east, channel 12.024 um) and still found none. Turned, the
24 nm M4 pin squares sit at the edge of the macro's full M1 to M4
obstruction, so neither a wrong-way M4 stub nor a V4 enclosure fits.

The fallback was taken: the SRAMs stand upright (MY and R0) in one row per
gap, still in facing pairs around their pin channels (r04).
