Run r11: a designed clock tree and scan chains ordered by clock leaf
===================================================================

Run r11 rebuilds the clock tree stage of release 1.0 (commit ``4892762``, run r10) from its own placement and changes what follows the tree builder.
The placement is release 1.0's, rebuilt from the same commit's scripts and identical to it, so every figure below compares trees on one placement.
All trials ran at the clock tree stage with placement wires.

Measuring the tree
------------------

``scripts/clock_tree_report.tcl`` reads one corner and one mode in a session of its own and writes the latency of every ``clk`` and ``hclk`` sink, the skew of each gated branch, each clock gate's lead ahead of its registers, each SRAM clock pin's offset from the registers that feed it, and the slew at every pin of both trees.
The latency of a pin is the mean of its early and late arrival, so that the 5% derates cancel.
``scripts/check_clock_tree.py`` reads all six sessions and fails where the register skew of ``clk`` at SS is over 50 ps or any tree pin is over 60 ps.

The 105.5 ps that the flow report gave for release 1.0 is the latest late arrival less the earliest early arrival, which counts the derates twice.
On release 1.0's tree the new report reads::

    check_clock_tree: corner   mode   registers  clk skew branch means with derate with gates  clk slew hclk skew hclk slew
    check_clock_tree: slow     func       13983      58.0         17.4       105.6      246.7     108.9      50.0      96.8

Of that, 58.0 ps is the register skew, 17.4 ps lies between the branch means, and 76 tree pins are over 60 ps.
The clock gates' own clock pins lead their registers by 200 to 216 ps, the delay of each branch below its gate, so a skew over registers and gates together (246.7 ps) cannot come near 50 ps while one gate clocks 1,500 registers spread over the core.
The check judges the registers and reports the gates' leads beside the SRAM offsets.

Cause
-----

The tree builder already places each clock gate at the centre of its branch, beside the branch's first buffer, so moving the gates before the tree changed nothing.
The slow pins are the inputs of leaf buffers and the clock root.
The root buffer's input hangs on a 64 um wire from the ``clk`` port (108.9 ps), and some branch buffers sit 40 to 90 um from the leaves that they drive (``clknet_4_10__leaf_g_stream[4]``: 9 loads, 96.2 ps).
The latest registers sit behind those nets, and the earliest on short ungated branches.

Fix
---

``flow/clock_repair.tcl`` runs after the SRAMs are hung on the tree and repairs every clock net with a pin over 45 ps at SS:

* The clock ports get a buffer beside the pin.
* A tree buffer far from its loads moves most of the way to them and is sized up, once, which keeps the number of stages.
* A single far load gets a repeater halfway, and any other net has its driver sized up.
* A far buffer of a wide net is hung on a nearer net of the same branch that arrives within 10 ps, or moves halfway to its driver. Only a net that would still fail 60 ps is split, since a split adds a stage.

``flow/scan_reorder.tcl`` then orders each chain by clock leaf, visiting the leaves by distance and preferring a leaf clocked no later than the one before.

Trials
------

Each trial ran the repair on release 1.0's tree in a session with the slow corner alone, then the report at SS in ``func``.
The last row added a balance of the leaves: registers outside 20 ps of the median moved to a leaf within 25 um, late leaves moved to earlier nets, and leaf drivers were sized.

.. list-table::
   :header-rows: 1

   * - Trial
     - Register skew
     - Worst tree slew
     - Result
   * - release 1.0's tree
     - 58.0 ps
     - 108.9 ps
     - 76 pins over 60 ps
   * - repeaters halfway, splits and sizing
     - 113.3 ps
     - 51.5 ps
     - the added stages made their leaves late
   * - the same, and every leaf hung by arrival
     - 150.0 ps
     - 81.4 ps
     - leaves moved back and forth between passes
   * - tree buffers moved instead of repeated
     - 169.1 ps
     - 51.5 ps
     - one net split four times over, 14 registers 150 ps late
   * - no split
     - 39.2 ps
     - 94.4 ps
     - 3 pins over 60 ps on two nets that span 146 and 155 um
   * - split only over 60 ps, registers moved within 25 um
     - 54.3 ps
     - 67.0 ps
     - the split made the reset synchronizer's leaf late
   * - far buffers hung or moved halfway, and the balance
     - 49.7 ps
     - 52.0 ps
     - the reset synchronizer's two flops are the latest, 10 ps after all others

In the flow's own tree stage both corners are loaded, and there the balance made the tree worse.
The mean of a pin's early and late arrival had mixed the fast corner's early arrival with the slow corner's late one (300.0 ps for a pin whose slow-corner mean is 367.5 ps).
With the late arrival read instead, the spread of late arrivals went from 54.5 ps after the slew repair to 68.6 ps after three balance passes (815 registers moved, 23 leaf drivers sized down), and to 133 ps when late leaves were hung as well.
The balance was therefore dropped (commit ``85efc55``), and the run below has the slew repair alone.

Run r11
-------

Run r11 is commit ``85efc55`` from release 1.0's placement through the final stage.
At the tree stage the report reads::

    check_clock_tree: corner   mode   registers  clk skew branch means with derate with gates  clk slew hclk skew hclk slew
    check_clock_tree: slow     func       13983      50.6         22.2       100.0      238.9      63.7      49.1      45.2
    check_clock_tree: typical  func       13983      43.1         16.0        79.9      184.2      51.1      41.2      39.3
    check_clock_tree: fast     func       13983      38.3         13.0        68.5      152.4      49.6      37.2      38.6

The seven pins over 60 ps are the outputs of SRAM clock buffers, at 63.1 to 63.7 ps, while the SRAM clock pins behind them read 47.7 ps.
The repair looked only at the loads of each net.
Commit ``91b46f4`` counts the driver's pin too, and the repair run again on run r11's tree stage then sized 29 drivers up, for 52.8 ps worst slew and 48.2 ps register skew.
Run r11 itself was routed without that change.

A third tree stage with the driver's pin counted and a slew target of 35 ps in place of 45 ps gave 52.6 ps of register skew and 52.8 ps worst slew, with 23 buffers added and 215 drivers sized up, and 3,221 hold buffers.
The reset synchronizer's two flops, on a leaf of their own at the north edge beside ``rst_n``, are the latest registers on each of these trees.

At global route, with the router's wires, run r11's clock nets read about 20 ps more than the placement estimate that the repair works on::

    5_1_grt slow clk_slew_max_ps 65.7
    5_1_grt slow clk_slew_pin g_stream_7__u_predictor_u_sram_hi_u_macro_clock_buffer/Y
    5_1_grt slow hclk_slew_max_ps 74.7
    5_1_grt slow hclk_slew_pin clkbuf_leaf_133_hclk/A

The ``hclk`` pin read 45.2 ps at the tree stage.
Global route had no overflow, setup +20.8 ps at SS (release 1.0: +17.5 ps), hold +21.2 ps at SS and +10.0 ps at FF, 103,974 cells and 3,094 hold buffers (release 1.0: 105,922 and 5,109).
The detailed router's first pass left 21,862 markers (release 1.0: 33,276).

Detailed route
--------------

The route took 68 minutes at 36 GB, and its first pass left 21,862 markers (release 1.0: 33,276).
The flow's report on the routed database, before the post-route repair::

    5_route slow setup_wns_ps 34.6
    5_route slow hold_wns_ps 12.3
    5_route fast hold_wns_ps 1.7
    5_route slow clk_slew_max_ps 65.5
    5_route slow clk_slew_over_60ps 11
    5_route slow hclk_slew_max_ps 74.0
    5_route slow hclk_slew_over_60ps 9
    5_route slow hold_buffers 3094

The clock trees are over the 60 ps limit at SS on 20 pins, the SRAM clock buffer outputs and the leaf-buffer inputs of the widest ``hclk`` nets among them.
An ``hclk`` branch buffer (``BUFx16f``) that drives 19 leaf buffers within a 22 x 20 um box read 45 ps at the tree stage and 74.0 ps routed, so the placement estimate that the repair works on is about 30 ps short on such nets.

The post-route repair did what it had done on release 1.0's database (4 LVT swaps, 7 buffers on 4 nets).
Its route then stopped with ``[ERROR DRT-1231] Pin g_stream\[4\].u_capture.window0_limit\[20\]$_DFFE_PP_/SE does not have access point``, on a scan enable net that the repair had not touched.
``make postroute-route`` now removes the wires of such a pin's net and routes again (commit ``bbc1f44``).

Final database
--------------

The second attempt of the post-route route finished with no marker, and the final stage wrote ``6_final``.
The flow's report on it read setup +31.3 ps at SS and hold +15.2 ps at SS and +1.8 ps at FF (release 1.0: +27.2 ps, +18.9 ps and +1.4 ps).
``make final-checks``' clock tree and hold buffer checks on it, the first run of both on a routed database::

    check_clock_tree: corner   mode   registers  clk skew branch means with derate with gates  clk slew hclk skew hclk slew
    check_clock_tree: slow     func       13983      61.4         33.5       109.7      230.8      65.5      42.4      74.0
    check_clock_tree: typical  func       13983      51.9         24.9        87.6      178.0      61.7      35.8      69.0
    check_clock_tree: fast     func       13983      46.5         19.5        74.9      147.5      62.6      32.8      69.3
    check_clock_tree: FAIL skew clk at slow func: 61.4 ps over 50.0 ps, from u_selector.pad$_SDFF_PP0_/CLK to g_stream[2].u_capture.window0_base[35]$_DFFE_PP_/CLK
    check_clock_tree: FAIL slew at slow func: 20 tree pins over 60.0 ps, worst 74.0 ps
    count_cells: cells 103981
    count_cells: hold_buffers 3094
    count_cells: tree_cells 1920
    count_cells: tree_dummy_loads 1396
    count_cells: FAIL hold buffers 3094 over 2550

``shift`` reads the same as ``func`` at each corner.
Inside each gated branch the registers now spread over 20 to 35 ps at SS, and over 47 ps in the ungated one.
The skew is set between the branches: the ungated registers' mean is 308.3 ps, and the eight stream branches' means are 326.5 to 341.7 ps.
At the tree stage the branch means lay within 22.2 ps, so routing slowed the stream branches against the ungated one by about 11 ps.
Delaying the ungated branch as a whole by about 25 ps would put every register within about 36 ps; that is the next change.
The SRAM clock pins lie 2.5 to 37.1 ps ahead of the registers that feed them, against the intended 20 ps.

Against release 1.0, the final database has 1,948 fewer cells (103,981 against 105,929) and 2,015 fewer hold buffers (3,094 against 5,109), and meets neither the hold buffer target of 2,550 nor the clock skew and slew targets.
Sign-off's ``power`` check alone (``signoff run --only power``) read 92.49 mW at TT on the sign-off workload, 12.45 mW of it in the clock network, against release 1.0's 92.37 mW, whose clock share was not recorded.
Both rest on the typical-only SRAM view and are estimates.
No whole sign-off run was made, so its sign-off setup and hold are not known.

Scan chains
-----------

On release 1.0's tree the chain order of the placement had 9,064 of 15,923 hops between leaves and 1,702 to a later clock by over 2 ps.
Ordered by leaf, 2,173 hops are between leaves and 283 go to a later clock::

    [INFO FLW-1134] scan_reorder: 15923 hops, 2173 between leaves (before 9064), 283 to a later clock by over 2 ps (before 1702), 0 buffers removed

The tree stage's hold repair then inserted 2,801 hold buffers instead of 4,877.
Of those, 2,145 serve data inputs, 507 scan inputs and 147 SRAM inputs.
