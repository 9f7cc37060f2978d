Runs r25 and r26: the route's memory, and the release run of the pair that yields
==================================================================================

Run r25 is ``make signoff`` from a clean clone of commit ``c92474e`` (RTL ``a3934d2``, the RTL of run r24), started at 14:55 UTC on an empty build folder.
Run r26 is ``make signoff`` from a clean clone of commit ``fc8df29`` (RTL ``6dbe617``, the lead's pair that yields to a stream that is behind), started at 17:47 UTC.
Both ran on one machine of 15 cores and 47 GiB, beside each other from 17:47 UTC on.

Run r25 through the global route
--------------------------------

Each stage runs at its pinned thread count, and run r25 gave the same figures as run r24 through the global route, at shorter stage times since no other run shared the cores:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 385 s
     - 22,862 um2, as in run r24
   * - floorplan
     - 101 s
     -
   * - placement
     - 1,360 s
     -
   * - clock tree
     - 3,706 s
     - setup +13.6 ps at SS, hold +24.0 ps at SS and +6.0 ps at FF
   * - global route
     - 2,042 s
     - setup +1.0 ps at SS, hold +19.7 ps at SS and -1.0 ps at FF (before the post-route repair); 1,403,747 um of wire

The detailed route and its memory
---------------------------------

The detailed route of run r25 ran its first pass in about 26 minutes at 10 threads, with the router at 44.2 GB at 80% of the pass and a peak of 46.6 GB by its end (47,180 violations after it).
At the start of the next iteration the kernel stopped the router for lack of memory, at 47.9 GB of resident memory, with two bench builds of about 1 GB beside it.
Run r24 had read 38.3 GB at 70% of the same pass, so the router's memory grows to its peak late in the first pass.
The machine's 47 GiB do not hold that peak beside anything else, so a 32 GiB swap file was added on the machine (not part of the repository), and ``make signoff`` was started again in the same build at 17:45 UTC.
It kept the stages from synthesis to the global route, since their stamps matched, and ran the detailed route again.

In the second try the first pass ended with 47,180 violations, and the optimization iterations brought them to 7,251 and then to 9, which stayed through the 20th iteration, with the router at about 46 GB and up to 14 GiB of the swap file in use while run r26 and a CI run shared the machine.
The stage took 7,252 s (1 h 57 min) with a peak of 47.8 GB; the 9 markers are left to the post-route stage's route.
On the routed database with extracted parasitics setup is +21.4 ps at SS, hold +14.9 ps at SS and +0.2 ps at FF, and the ``clk`` skew 143.7 ps at SS (91.3 ps at FF) before the post-route trim, with one tree pin over 60 ps; 1,145,280 um of wire and 1,713,911 vias.
Run r25 was then stopped before its post-route stage, so that the detailed route of run r26 would not share the machine's memory with another router.

Run r26: the pair that yields
-----------------------------

Commit ``6dbe617`` changes only the token selector: the lead's pair goes only where it fits and no head of another stream that is behind would wait for it, and otherwise the lead's head goes without its second entry beside the other heads (Specification, Credits and FIFO depth).
On the synthesized netlist, read with OpenSTA at SS without wires (flow variant ``rtl45``), the selector's worst endpoint is ``u_selector.group_sum[30]`` at +188.5 ps (run r24's netlist: +212.6 ps), the packer's +222.5 ps and the predictors' +50.2 ps, and synthesis gives 146,766 cells and 23,102 um2 (run r24: 144,831 and 22,862).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 473 s
     - 146,766 cells, 23,102 um2
   * - floorplan
     - 105 s
     -
   * - placement
     - 1,547 s
     - 149,950 cells, 19,946 um2; setup +14.5 ps at SS on ``u_selector.group_sum[30]``, then the predictors' ``result_stride`` and ``s3_delta`` and the packer's placed batch; hold -7.1 ps
   * - clock tree
     - 3,603 s
     - setup -24.7 ps at SS on ``g_stream[0].u_predictor.s3_delta[39]`` from its SRAM, -1.7 ps on ``u_selector.group_sum[30]``, the rest met; hold +19.8 ps at SS and +7.4 ps at FF; ``clk`` skew 167.4 ps at SS, 2 tree pins over 60 ps (worst 73.8 ps); 2,051 hold buffers
   * - global route
     - 2,093 s
     - setup -26.2 ps at SS on ``g_stream[0].u_predictor.s3_delta[39]``, -14.8, -9.3 and -5.0 ps on ``u_selector.group_sum[30]``, ``[28]`` and ``[29]``, -2.5 ps on ``s3_delta[36]``, TNS -57.8 ps; hold +13.8 ps at SS and +1.5 ps at FF; ``clk`` skew 173.6 ps at SS, one tree pin over 60 ps (62.8 ps); 1,413,116 um of wire, no overflow; setup repair 1,145 s, ending at -25.8 ps
   * - detailed route
     - started at 20:02 UTC, alone on the machine, and not ended when this record was written
     - no violation at 20% of the first pass; the stamps of synthesis to the global route are kept, so ``make signoff`` from the same flow inputs resumes at the detailed route

The worst path at the global route starts at the clock pin of stream 0's low predictor SRAM, whose clock arrives 442 ps after the source, and runs through 240 ps of read and the 40-bit subtraction into ``s3_delta``; the setup repair of the global route stage ended at -25.8 ps on it.
The selector's group sums, at +188.5 ps on the synthesized netlist, lose 203 ps to placement, the tree and the wires.
The placed database of run r26, drawn by ``flow/layout_image.py`` (units in colour as in run r24's picture):

.. image:: r26_placed.png

After placement the selector takes 12,375 cells and 1,590 um2 (run r24: 9,935 and 1,322), the packer 38,356 and 3,954, the FIFOs 35,254 and 5,153, and the predictors 30,341 and 4,032.
The post-route repair is the next to act on the predictor read and the group sums; the 880 MHz round and both sign-offs are still to come.
