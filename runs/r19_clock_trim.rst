Run r19: clock tree trim on the extracted wires
==============================================

Run r19 ran the post-route repair, the post-route route and the final stage again on run r18's routed 850 MHz database (``5_3_fillcell.odb`` of run r18, RTL ``90efeb1``, tree and global route of the flow of ``262bbee``), each time in a variant of its own, to try the clock tree trim of ``flow/clock_trim.tcl`` (Specification, Clock gating and scan).
It is not a ``make signoff`` from a clean checkout, and no sign-off run, 880 MHz round or power run was made on it.
.. image:: r19_units.png
   :alt: Variant r19t's routed 850 MHz database by unit, drawn by flow/unit_image.py in its final stage

Its tree still carries the shared buffer behind the trace buffer's read gate that run r18's global route made (94.5 ps at ``clock_share_1_1/A``), which the flow no longer makes (``3eda04a``), so the clock tree check fails on slew in both variants.

Why a trim after routing
------------------------

On run r18 the tree stage balanced the stream branch means to 11.8 ps on placement estimates, and the final database read them 36.2 ps apart, with 64.6 ps of ``clk`` register skew at SS.
The final database shows two causes:

* Stream 1's tree below its gate has one buffer level more than the others (six against five; the tree builder's choice), and its registers lie about 20 ps after the others at every stage from the global route on.
* Inside each branch the registers spread 24 to 45 ps; stream 2's extremes lie behind the global route's shared slew-repair buffers (``clock_share_*``, up to 382.5 ps) and on its earliest leaves (337.3 ps), and 6 registers of stream 6 behind a repeater (376.2 ps).

The trim reads the extracted wires in the post-route repair, ahead of its setup and hold repair, so the only wires that move afterwards are those of the nets it changes.

Variant r19p: first version
---------------------------

The first version sized each delay cell by its own delay, from its input to its output, and put the SRAM step after the leaves (window 38 ps)::

    [INFO FLW-1181] clock_trim: 13983 registers of clk in 9 branches, 360.2 to 428.7 ps (68.5 ps)
    [INFO FLW-1184] clock_trim: 115 leaf buffers delayed, 0 left ahead of the window of 38.0 ps; clk expected from 397.5 to 435.4 ps (38.0 ps)
    [INFO FLW-1187] clock_trim: 4 SRAM pair drivers delayed

The repair then read setup +43.9 ps at SS (+33.0 ps before the trim) and inserted 391 hold buffers (run r18: 262).
On the final database (post-route route 80 min, 38.2 GB)::

    check_clock_tree: slow     func       13983      49.4         26.3       104.9      266.1      94.5      74.4      51.9
    check_clock_tree: typical  func       13983      42.9         21.2        83.0      202.2      61.7      60.4      48.3
    check_clock_tree: fast     func       13983      39.0         18.0        71.0      165.6      52.9      53.5      47.9

The ``clk`` register skew at SS fell from 64.6 to 49.4 ps, inside the 50 ps target by 0.6 ps, with the branch means 26.3 ps apart (stream 6 at 358.9 ps, the ungated registers at 385.2 ps).
The flow report of the final database reads setup +42.4 ps and hold +20.6 ps at SS, and hold +5.3 ps at FF; ``scripts/count_cells.py`` counts 2,314 hold buffers (limit 2,550) and 2,060 tree cells.
The SRAM pins lie from 45.0 ps ahead to 25.7 ps behind their registers (run r18: 45.0 ahead to 42.6 behind), and the pairs that got a delay cell (streams 3, 5, 6 and 7) came out 25 to 37 ps later than intended.

Both misses had one cause.
A delay cell also changes the edge at the input of the buffer that it delays.
In a session on run r18's database, a BUFx4 put ahead of stream 7's top tree buffer took 32.0 ps from its input to its output, but moved the top buffer's output by only 17.4 ps, since the top buffer no longer took the slow edge (41.9 ps) of the stream gate's ``ICGx1``; the same BUFx4 as the top buffer's own size moved the gate's other load, the SRAM driver, 4.4 ps earlier.
Ahead of an SRAM driver it is the other way round: a slow delay cell's edge slows the driver.
The same session showed that a net whose pins change loses its extracted wire (``report_net``: 0.187 fF of wire before, none after), so an arrival read behind such a net after a change is early by its wire.

Variant r19t: cells sized by what they add
------------------------------------------

The trim now sizes each cell by what it adds at the delayed buffer's output, measured from the first cell's input edge, so that the lost wire of the driver's net doesn't count, and sets that net's extracted wire capacitance on it again as a lumped load.
The SRAM step runs before the leaves, and the window is 36 ps (commit ``9ce186a``)::

    [INFO FLW-1183] clock_trim: branch g_stream\[4\].u_gate.u_cell from 375.9 to 404.0 ps, 22.1 ps wanted, 16.8 ps added, midpoint 406.8 ps
    [INFO FLW-1183] clock_trim: branch g_stream\[7\].u_gate.u_cell from 360.2 to 386.3 ps, 38.8 ps wanted, 37.7 ps added, midpoint 411.0 ps
    [INFO FLW-1184] clock_trim: 355 leaf buffers delayed, 0 left ahead of the window of 36.0 ps, 6 SRAM pair drivers delayed; clk expected from 399.5 to 435.5 ps (36.0 ps)

The branch midpoints were expected within 5.6 ps (406.8 to 412.4 ps of late arrival).
The repair read setup +35.1 ps and hold -12.0 ps at SS after the trim, and its hold repair inserted 440 buffers, which left setup at +12.5 ps on the repair's estimate.

The post-route route took 69.7 min (38.3 GB, no violation left) and the final stage 8.4 min.
On the final database::

    check_clock_tree: slow     func       13983      49.2         16.8       108.1      268.5      94.5      74.3      51.8
    check_clock_tree: typical  func       13983      43.6         14.4        86.3      205.3      61.7      60.3      48.2
    check_clock_tree: fast     func       13983      39.8         12.9        73.8      169.1      53.0      53.4      47.9

The branch means now lie 16.8 ps apart (r19p: 26.3 ps), and the skew at SS is 49.2 ps, 0.8 ps inside the target.
The stream branches' means lie from 368.3 to 380.1 ps, but the ungated registers' at 385.0 ps, up to 399.0 ps: the ungated step added about 10 ps more than it read, so the ungated registers now set the latest end.
The SRAM pins lie from 28.0 ps ahead to 13.7 ps behind their registers (intended 30 ps ahead; run r18: 45.0 ahead to 42.6 behind); stream 0's pair, whose driver already hangs on its gate's output, is the latest.
``scripts/count_cells.py`` counts 2,363 hold buffers (limit 2,550) and 2,302 tree cells (run r18: 2,185 and 1,932 under the older count, which left out delay cells on clock nets).

Setup at SS on the final database is +4.7 ps (flow report; r19p: +42.4 ps, run r18: +32.6 ps at sign-off), on the path from the ``atb_ready`` port to ``u_atb.atb_data[66]``::

                      764.7 1160.3 ^ input external delay
     17   16.5   34.6   43.4 1268.4 v place14649/Y (BUFx6f_ASAP7_75t_L)
      2    2.1   57.1  130.3 1398.7 v hold18611/Y (HB4xp67_ASAP7_75t_R)

The hold repair after the trim put a 130 ps delay cell on the ready path, whose budget (Specification, Pipeline: about 412 ps for the ready decision and the output drive) leaves no room for one.
The ungated registers that take ``atb_ready`` were moved later than the others, which lengthens the hold requirement of their port inputs, whose delays follow the tree's mean.
Hold at FF is +9.2 ps and at SS +25.8 ps.

What is open
------------

* The ungated step reads less delay than it adds (about 10 ps on r19t), and the trim moves the port registers against their port budgets, so the hold repair may put a delay cell on a port path; the ``atb_ready`` path lost 37.7 ps of setup that way.
* Neither variant is signed off, and neither has run the 880 MHz round; the shared buffer from run r18's global route still fails the slew target (94.5 ps at SS).
* The trim adds 355 leaf delay cells and 440 hold buffers on r19t (r19p: 115 and 391), whose power has not been read.
