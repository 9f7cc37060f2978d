Run r12: the ungated branch balanced, delay cells for hold, and clock slew repaired on global routes
=====================================================================================================

Run r12 builds the clock tree stage and the global route of commit ``015e97f`` from release 1.0's placement, the same placement as run r11.
It stops at global route, and the release run (r13) takes it from there.

Ungated branch
--------------

On run r11's final database the ungated registers of ``clk`` sat at 298.9 to 316.9 ps at SS, and the eight stream branches at 317.9 to 360.2 ps.
Their means were 15.5 ps apart at the tree stage and 26.4 ps apart routed, so routing takes about 11 ps more from the ungated branch than the placement estimate shows.
The ungated registers span under 20 ps, so a delay of 20 to 40 ps ahead of the whole ungated branch puts them inside the gated range.

``flow/clock_balance.tcl`` puts one buffer ahead of each of the highest tree buffers whose registers can take the delay without passing the latest gated register.
The reset synchronizer's lone leaf is already as late as that, so it stays as it is, and the delay goes on 15 tree buffers below the ungated root.
Each buffer is sized until its subtree gains the wanted delay within 2.5 ps.

.. list-table::
   :header-rows: 1

   * - Trial at the tree stage
     - Register skew at SS
     - Ungated registers
     - Result
   * - run r11, no balance
     - 50.6 ps
     - 15.5 ps before the gated mean
     -
   * - one or two ``BUFx4`` ahead of each subtree
     - 51.0 ps
     - 342.4 to 380.6 ps
     - one stage gave 25 to 31 ps and two over 50 ps, so the subtrees differed by 25 ps
   * - one buffer, ``BUFx2`` to ``BUFx8``
     - 33.8 ps
     - 341.3 to 356.4 ps
     - ahead of a leaf buffer a ``BUFx2`` gave only 20 ps
   * - one buffer, ``HB2xp67`` to ``BUFx8``
     - 33.9 ps
     - 342.4 to 363.6 ps
     - ten leaves took 38 ps and five higher buffers 26 to 31 ps

The last row is run r12.
The gated registers lie at 329.6 to 363.4 ps and the reset synchronizer at 360.9 ps.

Hold buffers
------------

Of run r11's 3,094 hold buffers, 1,593 sat on chains from input ports (most of them the tap address inputs, about three a bit), 1,190 ended at register data and scan inputs, and 26 at SRAM inputs.
Every one was a ``BUFx2_ASAP7_75t_R``, because the platform bars the HB delay cells with the other ``*xp*`` cells.
At FF an ``HB4xp67`` gives about 40 ps against the ``BUFx2``'s 14 ps, in 1.4 times the area.
The tree stage's hold repair and the post-route repair now free the four RVT delay cells for the hold repair alone, and the tree stage inserted 1,609 ``HB4xp67`` where run r11 inserted 3,004 ``BUFx2``.

Scan hops
---------

With the balance, the tree stage's setup slack fell to +17.6 ps on a path from ``g_stream[6].u_encoder.fifo_nibbles[1]``.
The scan order had made that flop's output drive the scan input of a flop 86 um away, 23.7 fF at 298 ps of slew, where run r11's order had a hop of a few um.
Both orders have about 24 hops over 50 um, which the ordering leaves at the end of a chain's walk.
A hop over 30 um now starts with a buffer beside the flop that drives it (59 buffers), and the slack came back to +28.4 ps.

Clock slew on global routes
---------------------------

Run r11's global routes read the clock slews within 3 ps of the routed database, while the placement estimate read up to 31 ps short.
``flow/grt_clock_repair.tcl`` runs after the global route's repair and sizes each driver of a clock net over 52 ps, or at the largest size shares its farther loads with a second driver, then routes the changes incrementally::

    [INFO FLW-1170] grt_clock_repair: pass 1, 12 clock nets over 52.0 ps
    [INFO FLW-1172] grt_clock_repair: clknet_leaf_71_g_stream\[0\].stream_clk at 112.1 ps, clkbuf_leaf_71_g_stream\[0\].stream_clk sized to BUFx16f_ASAP7_75t_L
    [INFO FLW-1170] grt_clock_repair: pass 3, 0 clock nets over 52.0 ps
    [INFO FLW-1175] grt_clock_repair: 8 drivers sized up and 7 shared

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r11
     - Run r12
   * - register skew at SS, tree stage (placement wires)
     - 50.6 ps
     - 33.9 ps
   * - worst tree pin at SS, tree stage
     - 63.7 ps
     - 52.8 ps
   * - hold buffers, tree stage and global route
     - 3,004 and 3,094
     - 1,609 and 1,682
   * - cells at global route
     - 103,974
     - 102,621
   * - register skew at SS, global route (global-route wires)
     - 51.4 ps
     - 37.8 ps
   * - worst tree pin at SS, global route
     - 74.7 ps (22 pins over 60 ps)
     - 51.8 ps
   * - setup at SS, tree stage and global route (flow report)
     - +34.8 ps and +20.8 ps
     - +28.4 ps and +13.2 ps
   * - hold at SS and FF, global route
     - +21.2 ps and +10.0 ps
     - +19.0 ps and +2.2 ps

Global route had no overflow.
Setup is 6 to 8 ps below run r11's at both stages.
The worst paths come from ``atb_ready`` into ``u_atb``, whose data path is 20 ps longer than on run r11 (a ``BUFx2`` port buffer where run r11's repair had sized it to ``BUFx3``), while their capture clock is 14 ps later against the reference.
The repair after the tree reports 5,016 endpoints inside its 40 ps margin, most of them scan enable pins that it cannot improve, and stops with RSZ-0062.
