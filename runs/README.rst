Runs
====

Each run that decided something has a record beside this table. Timing is at the slow corner in func mode with the
flow's constraints; a dash marks a figure the stage does not give. Run 07's routed row comes from the sign-off
command (func mode, SS, extracted), and its DRC column is the router's count after its first round; run 08's likewise.
Run 11's routed row comes from the sign-off command (func, SS, extracted) and its DRC column is the router's
final count, as do run 14's. Run 14e's WNS is the ECO's own figure after repair, with the changed nets on pin loads
alone, and its DRC column the count after the stopped first round of its incremental route. The second 14e row comes from the
sign-off command on the database after the ECO's route from the kept guides (func, SS, extracted; hold at FF, the
worst corner), with the router's final count. Run 17e's row is read likewise from the sign-off command's func
reports (its TNS was not read), and its area is the final report's instance area less fill and macros. Run 08's tree stage is not timed apart: the stage reports are skipped, and its figures come at global route. The
trial row is the clock-gate sizing from run 07's placement (its tree database read with placement parasitics).

=====  ========================  ==============  =========  ===========  =========  ========  ======  ============
Run    Stage reached             Commit          WNS (ps)   TNS (ps)     Hold (ps)  Overflow  DRC     Cell area
=====  ========================  ==============  =========  ===========  =========  ========  ======  ============
01     synthesis, NUM_CONN 128   before dd6e225  -          -            -          -         -       16,405 um2
01     synthesis, NUM_CONN 96    d23599b         -          -            -          -         -       11,982 um2
02     detailed placement        d23599b         -334       -12,558      -8.5       -         -       13,939 um2
03     detailed placement        branch 070e3b6  -99.9      -6,440       -          -         -       -
04     global placement failed   1c475ff         -          -            -          -         -       -
05     detailed placement        78deffa         -100.7     -621         -          -         -       12,251 um2
05     clock tree and repair     78deffa         -331       see record   see 05     -         -       -
06     clock tree and repair     78deffa         -84.1      -136.3       -153.2     -         -       -
06     global routing            78deffa         -324.0     -101,712     -192.4     3,132     -       -
07     clock tree and repair     698f835         -18.9      -43.5        -206.7     -         -       -
07     global routing, repaired  06a5ef4         -98.1      -17,901      -197.4     993       -       -
07     detailed routing, GDS     a0449af         -203.6     -42,660      -153.0     -         81,387  15,375 um2
08     tree, gates sized, trial  ab71836         -7.4       -15.9        -129.0     -         -       -
08     global routing, repaired  d6e3e89         -101.5     -8,929       -220.2     582       -       -
08     make signoff              d6e3e89         -221.4     -24,230      -134.6     -         61,108  15,249 um2
09     global routing, repaired  ab71836         -110.4     -4,019       -178.3     619       -       -
10     trial, placed, no tree    b4d2f37         -189.4     -7,240       -          11        -       -
10     global routing, repaired  b4d2f37         -23.2      -61          -109.7     315       -       -
11     global routing, repaired  77a4848         -105.9     -1,471       -96.2      310       -       -
11     detailed routing, GDS     77a4848         -129.5     -8,362       -21.4      -         0       -
12     global routing            2da7b38         -          -            -          315       -       -
13     clock tree and repair     1bf6917         -6.9       -6.9         +10.0      -         -       -
13     global routing, repaired  1bf6917         -85.3      -458         -31.0      489       -       -
13     detailed routing, 27 rds  1bf6917         -          -            -          -         1,403   -
14     global routing, repaired  c1f002f         -40.2      -265         -43.7      463       -       -
14     detailed routing, GDS     c1f002f         -117.0     -8,057       -29.7      -         1       -
14e    ECO, route stopped        c1f002f + eco   -30.0 est  -          -          -         8.4 M   -
14e    ECO routed from guides    2858dcc         -59.7      -913         +0.2       -         0       15,780 um2
15     global routing, repaired  2d095d5         -132.8     -1,011       -31.4      1,010     -       -
17     global routing, repaired  e9970f9         -25.1      -171         -76.9      402       -       -
17     detailed routing          e9970f9         -          -            -          -         0       -
17e    ECO routed from guides    e7281e7         -43.3      -            -40.3      -         0       15,997 um2
19     global routing, repaired  e9970f9         -25.1      -171         -76.9      402       -       -
19     detailed routing          e9970f9         -          -            -          -         0       -
19e    ECO on estimates, routed  beadc94         not read   -            -30.8      -         0       -
20     global routing, repaired  e1dfa37         -83.2      -789         -83.8      365       -       -
20     detailed routing          e1dfa37         -          -            -          -         0       -
21     global routing, repaired  b397e58         -9.8       -13          -          426       -       -
21     ECO routed from guides    b397e58         -167.2     -3,035       -16.6      -         0       -
22     global routing, repaired  2d16320         -8.2       -8           -          99        -       -
22     ECO routed from guides    2d16320         -351.5     -22,320      -263.4     -         0       -
=====  ========================  ==============  =========  ===========  =========  ========  ======  ============

Records:

* ``01_first_synthesis.rst``: cell count at the planned size and the choice of NUM_CONN
* ``02_first_placement.rst``: placed timing on the scripted floorplan, the limiting paths and their fix
* ``03_read_port_pipelining.rst``: the read-port pipelining trial on a branch, not merged, and what remains
* ``04_occ_regions.rst``: global placement that diverged with exclusive OCC regions, and the move after placement
* ``05_first_full_pass.rst``: the frozen RTL through placement and the clock tree, the constraint faults found, and
  the tx port latency that the tree leaves
* ``06_routed_pass.rst``: the tx port and OCC placement, the clock-tree hooks, global routing with overflow, and a
  first detailed route that did not end inside the session
* ``07_routed.rst``: a clean build to a routed database and GDS: the slot-table macros back to back, repair at global
  route, one round of detailed routing, and the first sign-off run on a routed layout
* ``08_make_signoff.rst``: ``make signoff`` once from a clean checkout: global-routing layer adjustments, clock port
  buffers and the tx chain order, one round of detailed routing, the sign-off command in every mode and the own checks;
  the clock-gate sizing measured on run 07's placement
* ``10_slot_rams_east.rst``: the cause of the overflow (run 09's maps), the slot-table macros moved to the east end of
  the centre band, placement density trials, and run 10 through global routing
* ``11_designed_trees.rst``: the clock-tree plan built by the project's scripts, the registered reads and the clk_tx
  region; detailed routing converged to zero violations; the sign-off command on the routed database (run 12 repeats
  its tree step with the FIFO words dropped in shift)
* ``13_upper_clock_layers.rst``: balanced clk_core taps and double-width upper clock nets (map: congestion_14.png); detailed routing that did
  not converge on the rectangles-only rule, and run 14 with double spacing only through global routing
* ``14_routed.rst``: run 14 rebuilt and routed to one router violation; its clock trees extracted, the sign-off
  groups on its final database, and the ECO stage's second attempt (variant r14e)
* ``14e_eco_route.rst``: the ECO stage in two sessions, its route of every signal net from the kept guides converged
  to zero violations on run 14's database; hold met, setup -59.7 ps; the first RTL-to-netlist result (run 14's netlist)
  and the synthesis naming fault it showed
  (run 15, the synthesis trial with memory -nowiden, is recorded there too: its row is the flow's own report after
  repair at global route)
* ``17_clean_rebuild.rst``: the flow rebuilt on an empty build folder with stage keys (run 17); the RTL-to-netlist
  check on its synthesized netlist (93.5 min) and the loss FIFO's narrowed storage names that it found, renamed in the
  ECO stage; global routing, detailed routing and the ECO stage with its clock-leaf and slow-net splits
* ``17e_eco_signoff.rst``: the keyed ECO stage on run 17 (its route from guides converged in 2 h 19 min at 12
  threads), the final database's views, the RTL-to-netlist check passing on it, and func timing, slew and the clock
  trees from the sign-off command's reports
* ``19_rebuild_eco_estimates.rst``: the flow rebuilt on a replaced build machine with run 17's route key and
  figures; the ECO's repairs with changed nets estimated from their Steiner trees (hold -40.3 to -30.8 ps at FF),
  and the slew and clock-tree figures of its final database
* ``20_drain_queue_trial.rst``: the drain-queue and reset RTL laid out on the flow that still left every scan_clk
  path untimed; global and detailed routing, the clock trees per mode at the tree, and the ECO
* ``ir_grid.rst``: static IR drop on run 08's database with the locked macro powers, where it builds up, and the M8 and
  M9 straps at 10.8 um
* ``21_held_entry_acks.rst``: the held-entry acknowledgment RTL and the scan_clk fixes from synthesis to GDS, and the
  sign-off command's timing groups in every mode and corner on its final database
* ``22_held_entry_rto.rst``: the held-entry rto RTL from synthesis to GDS with the ECO that makes its changed nets
  anew, and the sign-off command's slack and electrical groups on its final database, worse than run 21's
