Run 19: the flow rebuilt on a new build machine, and the ECO's repairs on estimated wires
=========================================================================================

Run 19 is ``make route`` and then ``make gds`` on the main checkout of a replaced build machine, whose build folder
was empty. The route inputs are those of run 17 and gave its route key again, so synthesis to detailed routing
repeated run 17. The ECO stage ran with one change in flow/scripts/eco.tcl (commit of this record): the nets that the
repairs change are estimated from their Steiner trees instead of being timed on their pin loads. Every stage ran at
its pinned thread count (8; the ECO route 12). This is not ``make signoff``, and none of its figures is a sign-off
figure.

::

    route: stage key 121a238d62d97edc40a966e5e028b0dcbe79b7bb5c4a09efe82620a32bfff5dd, running the stage
    eco: stage key 885f5c0723c4f7b08e6fc62818a41a51270057914015bc85b24f0c215125f0c9, running the stage

Synthesis to detailed routing
-----------------------------

The tree step printed run 17's counts (2,241 clock gates, 157 taps, 2,542 leaf drivers), and global routing ended
with run 17's 402 tracks of overflow (M6 218, M4 118, M2 59) after the same seven GRT-0273 rounds. Repair on the
global-routing parasitics ended at -25.07 ps, as in run 17. Detailed routing converged to zero violations in the
router's own iteration count, in 1 h 18 min at 8 threads with a peak of 22.0 GB (run 17: 2 h 9 min, 22.2 GB on the
earlier machine)::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:08:25, elapsed time = 01:17:39, memory = 18199.21 (MB), peak = 22007.82 (MB)

The ECO's repairs on estimated wires
------------------------------------

Run 17e's hold misses (-40.3 ps at FF) and its enable-pin slews came from changed nets that the ECO timed on their
pin loads alone. After read_spef the repairs had no parasitics source, so each net that a split or a repair changed
lost its wire (EST-0027): the split clock leaves arrived earlier in the hold repair than once routed, and the copied
clock gates' enable nets looked fast. A probe on the kit's gcd design showed the way out. With
``est::set_parasitics_src placement`` after read_spef, a net that an odb edit changes is estimated from its Steiner
tree when the next repair runs (wire capacitance 0.35 fF on the probe's split net), while an unchanged net keeps its
extracted wires (0.27 fF before and after, slew equal to six digits). ``placement`` is the only source that served:
``global_routing`` stopped repair_design with RSZ-0074 on a net whose guides did not reach its pins, and the per-net
estimate command crashed.

The repair session took 9 minutes. From the same routed figures as run 17, it resized fewer cells and ended with
setup positive on the estimates::

    ECO figures before the ECO (ps)
      slow         -132.1     -15594.0        -32.6       -253.1
      fast          122.6          0.0        -51.8      -4998.7
    [INFO FLW-0389] 151 clock nets with a sink slew over 62.0 ps split, 152 driver copies added
    [INFO FLW-0396] 49 nets with a load slew over 300.0 ps split, 173 buffers (BUFx6f_ASAP7_75t_L) added
    [INFO RSZ-0051] Resized 825 instances: 72 up, 0 up match, 0 down, 753 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 461 hold buffers.
    [INFO FLW-0391] 1024 cells and 1896 nets changed
    ECO figures after the repairs, changed nets on placement estimates (ps)
      slow            2.5          0.0          1.8          0.0
      fast          131.7          0.0          0.0          0.0

The ECO route from the kept guides converged to zero violations in 1 h 9 min at 12 threads, peak 23.2 GB::

    [INFO DRT-0199]   Number of violations = 72960.     (round 0, 16 min)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 10:51:54, elapsed time = 01:08:37, memory = 18060.52 (MB), peak = 23168.70 (MB)

.. image:: routed_19e.png

Checks on the final database
----------------------------

On the final database (run 19e), check-clock-tree and the sign-off command's slack, clocks and electrical groups
(``signoff run ... --only slack,clocks,electrical -j 6``) ran beside the views. The table gives what had been read
when this record was written.

==================================  ========================================================  ========================
Figure                              Run 19e                                                   Run 17e
==================================  ========================================================  ========================
Setup, func, FF                     +574.3 ps                                                 +118.3 ps
Hold and setup, func, TT            -21.4 ps; +448.1 ps                                       -30.2 ps; +71.0 ps
Hold, func, FF                      -30.8 ps, u_conn_table.acked[67][1] into acked[61][5],    -40.3 ps
                                    8 report lines violated
Slew over 320 ps, func, FF          147 pins, 137 of them clock gates' SE and ENA pins, 20    158 pins
                                    on ECO copies; worst _155259__part4/SE 572.9 ps
Clock tree, SS, extracted           clk_core 453.0 / 120.4 ps, clk_tx 196.3 / 28.0,           448.9 / 116.6, 195.8 /
(insertion / skew)                  clk_ring 290.1 / 10.4, scan_clk 97.2 / 34.7               28.1, 290.1 / 10.4,
                                                                                              97.6 / 35.3
==================================  ========================================================  ========================

Setup and hold at SS, and the shift and capture modes, had not been reported when this record was written, so
run 19e's setup at SS is not known here.

Diagnosis
---------

Hold. The estimates took about a quarter off the hold misses (-40.3 to -30.8 ps at FF, -30.2 to -21.4 ps at
TT). The misses stay in the connection table's acked rows, where clk_core's skew (120.4 ps) is largest, so the rest is skew, which the ECO does not change.

Slew. Only 20 of the 147 pins at FF are on the ECO's gate copies, so run 17e's diagnosis named the smaller part. Most
are scan-enable pins of the clock gates that the tree plan clones by region (``_partN``), 570 ps at the worst, on nets
that the slow-net split judges at 300 ps on the extracted wires. Why those nets are not split, or come out slower
after the route than the split saw, was not traced in this run.

Clock tree. clk_core reads 453.0 / 120.4 ps against run 17e's 448.9 / 116.6 on the same placement, so the ECO's leaf
splits on estimated wires did not move the tree.

Not run
-------

The views' read-back, the RTL-to-netlist check, gate-level simulation, DRC, LVS, the own checks and the OCC pulse
simulation did not run on run 19e. The views (``make views``, at the func FF model) and the timing run (func at SS
and the shift and capture modes still going) were ended unfinished, so the views key is not recorded.
