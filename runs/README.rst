Runs
====

One row for each run that was kept, newest last. Slack figures are in ps at
the SS corner (0.63 V, 100 C) unless marked, and rest on the kit's
typical-only SRAM timing, so they are estimates where an SRAM path binds.
Placement figures use estimated parasitics and ideal clocks. A record
(``rNN_*.rst``) stands beside every run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS setup
     - TNS setup
     - WNS hold
     - overflow
     - DRC
     - area
     - record
   * - r01
     - rxb_port, FIFO depth 10
     - synthesis
     - -16 (cclk, estimate)
     - n/a
     - not timed
     - n/a
     - n/a
     - 8,438 cells, 1,974 um2 with scan flops
     - r01_first_synthesis.rst
   * - r02
     - rxb_port, FIFO depth 10
     - detailed placement
     - -2.06 (xclk)
     - -2.06
     - not timed
     - n/a
     - n/a
     - 62.5% of 23.7 x 144.2 um
     - r02_first_partition_placement.rst
   * - r03
     - rxb_top, turned SRAM pairs
     - floorplan, pin access
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,662 pins without access
     - 452 x 152 um (planned)
     - r03_turned_srams.rst
   * - r04
     - rxb_port, FIFO depth 12
     - detailed placement
     - +28.1 (cclk), +51.6 (xclk)
     - 0
     - not timed
     - n/a
     - n/a
     - 9,290 cells, 62.4% of 21.8 x 175.8 um
     - r04_upright_floorplan.rst
   * - r05
     - rxb_top
     - detailed placement
     - +67.3 (xclk), +73.1 (cclk), +339.6 (fclk)
     - 0
     - not timed
     - 0 (estimate)
     - n/a
     - 11,427 cells, 548.7 x 182.9 um
     - r04_upright_floorplan.rst
   * - r06
     - rxb_port
     - sign-off
     - +23.5
     - 0
     - +1.8
     - 0
     - 0
     - 2,589 um2 of cells in a 4,049 um2 die
     - r06_partition_signoff.rst
   * - r07
     - rxb_top
     - routed, GDS
     - +39.6
     - 0
     - +6.7
     - 0
     - 0
     - 548.7 x 182.9 um
     - r07_top_route.rst
   * - r08
     - rxb_port, core reset asynchronous in shift
     - sign-off
     - +11.1
     - 0
     - +2.4
     - 0
     - 0
     - 2,585 um2 of cells in a 4,049 um2 die
     - r08_core_reset_in_shift.rst
   * - r09
     - rxb_top, denser M6 and M7 mesh
     - sign-off
     - +25.7
     - 0
     - +6.9
     - 113 at global route, 0 after
     - 0
     - 548.7 x 182.9 um, 2,582 um2 of cells
     - r09_top_grid_and_signoff.rst
   * - r10
     - both levels, changed RTL, ECO stage
     - layout checks of the sign-off
     - +11.3 partition, +27.3 top
     - 0
     - +4.3 partition, +5.4 top
     - 0
     - 0
     - 4,049 um2 partition die, 548.7 x 182.9 um top
     - r10_reset_recovery_and_closure.rst
   * - r11
     - both levels, release run from a clean checkout
     - sign-off, own checks, hand-off views
     - +13.0 partition, +33.2 top
     - 0
     - +4.3 partition, +7.5 top
     - 0
     - 0
     - 4,049.2 um2 partition die, 100,355 um2 top
     - r11_release_signoff.rst
   * - r12
     - both levels with spare cells and spare ports
     - sign-off (top: record only failed)
     - +15.5 partition, +27.4 top
     - 0
     - +4.6 partition, +7.2 top
     - 0
     - 0
     - 152 and 252 spare cells; 4,049.2 um2 partition die, 100,355 um2 top
     - r12_spare_cells.rst
   * - r13
     - both levels, release 1.1 run from a clean checkout
     - sign-off, own checks, spare listing, hand-off views
     - +15.5 partition, +27.4 top
     - 0
     - +4.6 partition, +7.2 top
     - 0
     - 0
     - 4,049.2 um2 partition die, 100,355 um2 top; 152 and 252 spare cells
     - r13_release_1_1_signoff.rst
   * - r14
     - rxb_top, releases 1.0 and 1.1 compared
     - analysis of the routed databases, no new layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - hold buffers 6.24% and 7.91% of the top's cell area
     - r14_hold_buffers.rst
   * - r15
     - rxb_top, SNAP bit [2] in metal only (trials)
     - metal-only change, sign-off without the function checks
     - +27.5
     - 0
     - +7.2
     - 0
     - 0 (router's checker)
     - 0 cells added, removed, moved or resized; 22 nets rerouted
     - r15_snap_errors_change.rst
   * - r16
     - both levels and the changed top, release 1.2 run from a clean checkout
     - sign-off of three configurations, own checks, spare listings, hand-off views
     - +15.5 partition, +27.5 changed top
     - 0
     - +4.6 partition, +7.2 changed top
     - 0
     - 0
     - 0 cells added, removed, moved or resized; 23 nets rerouted
     - r16_release_1_2_signoff.rst
   * - r17
     - rxb_top, SNAP bit [2] folded into the sources, read data mux outside the fabric fence
     - global route, failed
     - not reached
     - not reached
     - not reached
     - 3,430 tracks
     - not reached
     - 11,776 cells synthesized
     - r17_folded_top.rst
   * - r17
     - rxb_top, folded, read data mux fenced
     - GDS, sign-off without the function checks and decks
     - +32.8 (flow's final report)
     - 0
     - +7.3 (FF)
     - 98 tracks, within free tracks
     - 0 (router's checker)
     - hold buffers 8.32%
     - r17_folded_top.rst
   * - r18
     - both levels, release 1.3 run from a clean checkout
     - sign-off of both levels, own checks, spare listings, hand-off views
     - +15.5 partition, +32.7 top
     - 0
     - +4.6 partition, +7.2 top
     - 98 tracks at the top's global route, within free tracks
     - 0
     - top 20,694 placed cells, 2,772.8 um2; hold buffers 8.32%; 1 h 17 min
     - r18_release_1_3_signoff.rst
   * - r19
     - rxb_top, base grade, r16 and r18 layouts read again
     - analysis of the routed databases, nothing rebuilt
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - hold buffers by endpoint group; SRAM clock offset for the fast grade
     - r19_base_hold_and_drop.rst
   * - r20
     - rxb_port_fast, base grade's settings
     - global route
     - -71.8 (cclk outputs and write inputs)
     - -15,360
     - +6.0 (FF)
     - 0
     - n/a
     - hold buffers 4.42%
     - r20_fast_trial_placement.rst
   * - r20
     - rxb_port_fast, fast settings
     - post-route ECO and final, 8 threads
     - +1.4
     - 0
     - +6.2 (FF)
     - 0
     - 0 router violations
     - 63.0% after placement; hold buffers 4.12%
     - r20_fast_trial_placement.rst
   * - r20
     - rxb_top_fast on the routed fast partition
     - post-route ECO and final, 8 threads
     - +11.1
     - 0
     - +7.9 (FF)
     - 0
     - 0 router violations
     - hold buffers 4.05%
     - r20_fast_trial_placement.rst
   * - r21
     - all four levels, release 2.0 run from a clean checkout
     - sign-off of every level, own checks of both grades, spare listings, hand-off views, base grade's digests
     - +15.5 / +32.7 base, +14.4 / +5.8 fast (partition / top)
     - 0
     - +4.6 / +7.2 base, +6.0 / +8.0 fast
     - 98 tracks base, 13 fast, at each top's global route
     - 0
     - fast top 19,135 placed cells, hold buffers 4.05%; fast partition SLVT 8.44%
     - r21_release_2_0_signoff.rst
   * - r22
     - rxb_port_fast, hold cells on setup paths under 40 ps swapped for faster ones at the ECO stage, 10 ps of hold kept
     - GDS (flow's figures, no sign-off)
     - +1.5 (flow's ECO report); +27.5 from ``wr_*``
     - n/a
     - +6.2 (FF)
     - as r21 (same global route)
     - 0 (router's checker)
     - 207 cells resized; hold buffers 4.11%
     - r22_fast_hold_padding_and_top_spread.rst
   * - r22
     - rxb_top_fast on that partition
     - GDS (flow's figures, no sign-off)
     - +0.4 (flow's ECO report)
     - n/a
     - +7.3 (FF)
     - 24 tracks at global route
     - 0 (router's checker)
     - hold buffers 8.02%
     - r22_fast_hold_padding_and_top_spread.rst
   * - r22
     - rxb_top_fast on the partition with 15 ps of hold kept
     - global route, stopped at the route gate
     - -39.0 (``xrst_n`` bound)
     - -39.0
     - +7.9 (FF)
     - 10 tracks
     - not reached
     - hold buffers 6.65%
     - r22_fast_hold_padding_and_top_spread.rst
   * - r22
     - rxb_top_fast, the same with a tree of BUFx8 to BUFx24
     - global route, stopped at the route gate
     - -50.8 (``xrst_n`` bound)
     - -50.8
     - +7.7 (FF)
     - 5 tracks
     - not reached
     - hold buffers 9.17%
     - r22_fast_hold_padding_and_top_spread.rst
   * - r22
     - all four levels, whole sign-off of main on the layouts of release 2.0
     - sign-off of every level, own checks of both grades, spare listings, hand-off views, base grade's digests
     - +15.5 / +32.7 base, +14.4 / +5.8 fast (partition / top), as r21
     - 0
     - +4.6 / +7.2 base, +6.0 / +8.0 fast, as r21
     - as r21
     - 0
     - the four final DEFs equal r21's
     - r22_fast_hold_padding_and_top_spread.rst
   * - r23
     - rxb_top and rxb_top_fast, probes on the databases of r21 and r22, and the tree step replayed on r21's placed tops
     - tree step and global route, timed again; no new layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fast top's ``xclk`` register mean at global route 354.0 (r21) and 374.5 ps (r22 rebuild) on the same partition views
     - r23_fast_top_xclk_spread.rst
   * - r23
     - rxb_top_fast trial, clock nets on M6 and M7, on r21's placed top
     - global route
     - -5.9 (``xrst_n`` bound)
     - -5.9
     - +8.1 (FF)
     - 27 tracks, within free tracks
     - not reached
     - hold buffers 6.20%; ``xclk`` register mean 340.6 ps against 353.1
     - r23_fast_top_xclk_spread.rst
   * - r23
     - rxb_top_fast trial, as above with the SRAM hang's wire delay at 0.9 ps/um
     - global route
     - -8.4 (``xrst_n`` bound)
     - -8.4
     - +7.5 (FF)
     - 21 tracks, within free tracks
     - not reached
     - hold buffers 6.06%; ``xclk`` register mean 342.7 ps
     - r23_fast_top_xclk_spread.rst
   * - r23
     - rxb_top_fast trial, as above with the SRAM hang's reach at 120 um
     - global route
     - -9.9 (``xrst_n`` bound)
     - -9.9
     - +7.2 (FF)
     - 28 tracks, within free tracks
     - not reached
     - hold buffers 4.87%; ``xclk`` register mean 345.3 ps, ``fclk`` 187.8 ps
     - r23_fast_top_xclk_spread.rst
   * - r24
     - rxb_port_fast, hold cells on setup paths under 40 ps swapped for faster ones at the ECO stage, 15 ps of hold kept
     - sign-off
     - +22.3 (output), +30.7 (write input)
     - 0
     - +6.1 (FF)
     - 1 track, within free tracks
     - 0
     - 12,906 placed cells, 2,543.5 um2, hold buffers 4.11%
     - r24_release_2_1_fast_margins.rst
   * - r24
     - rxb_top_fast on that partition, clock nets on M6 and M7, SRAM hang priced for them
     - sign-off
     - +9.5 (``xrst_n`` bound)
     - 0
     - +7.2 (FF)
     - 16 tracks, within free tracks
     - 0
     - 20,001 placed cells, hold buffers 6.76%
     - r24_release_2_1_fast_margins.rst
   * - r24
     - all four levels, release 2.1 run from a clean checkout
     - sign-off of every level, own checks of both grades, spare listings, hand-off views, base grade's digests
     - +15.5 / +32.7 base, +22.3 / +9.5 fast (partition / top); flat +5.8 base, +9.1 fast
     - 0
     - +4.6 / +7.2 base, +6.1 / +7.2 fast; flat +4.7 base, +6.2 fast
     - as the rows above and r21
     - 0
     - base grade's final DEFs equal release 1.3's
     - r24_release_2_1_fast_margins.rst
   * - r25
     - rxb_port and rxb_top, base grade, repaired RTL (release 2.2)
     - sign-off
     - +15.5 / +30.4 (partition / top)
     - 0
     - +1.9 / +7.5 (FF)
     - 2 / 7 tracks, within free tracks
     - 0
     - 12,699 / 20,971 placed cells, hold buffers 3.70% / 8.36%
     - r25_release_2_2_repairs.rst
   * - r25
     - rxb_port_fast and rxb_top_fast, repaired RTL (release 2.2)
     - sign-off
     - +15.9 / +3.7 (``xrst_n`` bound)
     - 0
     - +4.7 / +7.2 (FF)
     - 1 / 44 tracks, within free tracks
     - 0
     - 12,976 / 20,541 placed cells, hold buffers 4.02% / 6.49%
     - r25_release_2_2_repairs.rst
   * - r25
     - all four levels, release 2.2 run from a clean checkout
     - sign-off of every level, own checks of both grades, spare listings, hand-off views, base grade's digests
     - +15.5 / +30.4 base, +15.9 / +3.7 fast (partition / top); flat +5.9 base, +4.2 fast
     - 0
     - +1.9 / +7.5 base, +4.7 / +7.2 fast; flat +6.2 base, +5.1 fast
     - as the rows above
     - 0
     - base grade's final DEFs equal the trial layout's, whose digests ``make base-digests`` checks
     - r25_release_2_2_repairs.rst
   * - r26
     - rxb_top_fast, repaired RTL (release 2.3), first layout at 4 and at 8 threads
     - global route (detailed routing refused)
     - -54.0 (``xrst_n`` bound, first stage 98 µm from its pin)
     - -54.0
     - +7.9 (FF)
     - within free tracks
     - n/a
     - hold buffers 3.57%
     - r26_release_2_3_apply_reset.rst
   * - r26
     - rxb_top_fast, first stage moved to its pin
     - global route (detailed routing refused)
     - -43.0 (``xrst_n`` bound, register mean 376.6 ps)
     - -43.0
     - n/a
     - within free tracks
     - n/a
     - n/a
     - r26_release_2_3_apply_reset.rst
   * - r26
     - rxb_top_fast, first stage at its pin and ``xclk`` root buffer sized up
     - GDS
     - +8.1 (flow's final report; ``xrst_n`` bound)
     - 0
     - +7.7 (FF)
     - 5 tracks, within free tracks
     - 0
     - hold buffers 6.31%; final DEF equal to the release run's
     - r26_release_2_3_apply_reset.rst
   * - r26
     - rxb_top, base grade, repaired RTL (release 2.3)
     - sign-off
     - +30.4
     - 0
     - +7.5 (FF)
     - 16 tracks, within free tracks
     - 0
     - 20,577 placed cells, hold buffers 7.51%
     - r26_release_2_3_apply_reset.rst
   * - r26
     - rxb_top_fast, repaired RTL (release 2.3)
     - sign-off
     - +3.2 (``xrst_n`` bound)
     - 0
     - +7.4 (FF)
     - 5 tracks, within free tracks
     - 0
     - 20,170 placed cells, hold buffers 6.31%
     - r26_release_2_3_apply_reset.rst
   * - r26
     - all four levels, release 2.3 run from a clean checkout
     - sign-off of every level, own checks of both grades, spare listings, hand-off views, base grade's digests
     - +15.5 / +30.4 base, +15.9 / +3.2 fast (partition / top); flat +5.9 base, +7.1 fast
     - 0
     - +1.9 / +7.5 base, +4.7 / +7.4 fast; flat +6.2 base, +5.1 fast
     - as the rows above; partitions as r25
     - 0
     - base grade's final DEFs equal the trial layout's, whose digests ``make base-digests`` checks
     - r26_release_2_3_apply_reset.rst
   * - r27
     - rxb_top, repaired RTL (release 2.4), release 2.3's flow
     - GDS
     - +30.2 (flow's final report)
     - 0
     - +7.8 (FF)
     - not kept
     - 0
     - hold buffers 10.40%, partition 2's ``xclk`` pin 27 ps early
     - r27_release_2_4_apply_in_reset.rst
   * - r27
     - rxb_top_fast, repaired RTL (release 2.4), release 2.3's flow
     - GDS
     - -4.1 (flow's final report; ``xrst_n`` bound, register mean 363.1 ps at the tree)
     - -4.1
     - +8.3 (FF)
     - not kept
     - 0
     - hold buffers 6.08%
     - r27_release_2_4_apply_in_reset.rst
   * - r27
     - rxb_top_fast, trunk sized, partitions balanced to the latest pin
     - sign-off of the top alone
     - +9.2 (read data); ``xrst_n`` bound +10.5, flat +4.5 (own check)
     - 0
     - +8.6 (FF)
     - not kept
     - 0
     - hold buffers 4.23%
     - r27_release_2_4_apply_in_reset.rst
   * - r27
     - rxb_top, base grade, partition 2 balanced (release 2.4)
     - sign-off
     - +30.4
     - 0
     - +8.0 (FF)
     - 9 tracks, within free tracks
     - 0
     - 20,959 placed cells, hold buffers 8.84%
     - r27_release_2_4_apply_in_reset.rst
   * - r27
     - rxb_top_fast, trunk sized, balanced to the median (release 2.4)
     - sign-off
     - +9.8 (read data); ``xrst_n`` bound +12.2
     - 0
     - +8.4 (FF)
     - 17 tracks, within free tracks
     - 0
     - 20,320 placed cells, hold buffers 6.37%
     - r27_release_2_4_apply_in_reset.rst
   * - r27
     - all four levels, release 2.4 run from a clean checkout
     - sign-off of every level, own checks of both grades, spare listings, hand-off views, base grade's digests
     - +15.5 / +30.4 base, +15.9 / +9.8 fast (partition / top); flat +6.1 base, +16.5 fast
     - 0
     - +1.9 / +8.0 base, +4.7 / +8.4 fast; flat +6.2 base, +5.1 fast
     - as the rows above; partitions as r26
     - 0
     - base grade's final DEFs equal the trial layout's, whose digests ``make base-digests`` checks
     - r27_release_2_4_apply_in_reset.rst
