Run r23: the lead pair, release run stopped in the clock tree stage
===================================================================

Run r23 is ``make signoff`` from a clean clone of commit ``3b2f542``, the RTL with the lead pair and the overflow token's room.
It passed synthesis, floorplan and placement and was stopped in the clock tree stage's setup repair, which had not moved from -217 ps for many iterations.
No global route, detailed route, sign-off, 880 MHz round or power run was made on it.
Two earlier starts of the same run, on ``85c075a`` and ``80b127f``, were stopped in synthesis and placement when their RTL was replaced.

Cause and repair
----------------

A stream of residual tokens longer than 9 nibbles joins no other token, so a stream of them that waited once stayed one or two entries behind for good, and each of its tokens left one or two cycles late.
At exactly 32 nibbles a cycle the overflow token went beside the heads that fitted while another head waited, took the room in which that stream could have caught up, and the drops that followed called for further overflow tokens.
Commit ``85c075a`` lets the stream that leads the round-robin order take the entry behind its head with it, and lets the overflow token go beside the heads only when every head is taken.
Its pop of two made every FIFO slot choose among three sources, and synthesis gave 150,015 cells, over the 150,000 that the size check allows (1.5 times the planned 100,000).
Commit ``80b127f`` keeps the FIFO to a shift of one entry and counts the entry that a pair leaves as sent, and ``3b2f542`` lets a FIFO hold two sent entries, so that a stream two entries behind makes up both.

.. list-table::
   :header-rows: 1

   * - Bench, run ``six_hits``, default seed and seeds 1 to 5
     - RTL ``bdcf454``, bench ``a4d4b6e``
     - RTL ``3b2f542``, bench ``a4d4b6e``
   * - five hits beside 11 nibbles, 26 a cycle, latest token in the kilocycles from 3,000 and 7,000 cycles
     - 13 cycles at every seed
     - 11 cycles
   * - three hits beside 17 nibbles, ``LANES`` = 4
     - 13 cycles in both kilocycles at every seed
     - 11 cycles
   * - one hit beside 13 and 16 nibbles, 32 a cycle, streams 7, 5, 6 and 3, 1, 2
     - 732 to 1,000 of 3,000 dropped a kilocycle in 9 of 12 runs a build
     - none dropped, latest token 12 cycles
   * - start of six streams, sync request, flush, periodic restarts
     - 2 to 8, 2 to 8, 0, 0 or 1 headers (bench ``e7e6ebf``)
     - 2 to 7, 2 to 7, 0, 0 or 1 headers

On ``bdcf454`` run ``six_hits`` fails with 10 to 12 errors at ``LANES`` = 6 and 12 to 21 at ``LANES`` = 4, at each of seeds 0 to 5.
On ``3b2f542`` it passes seeds 0 to 35 on both builds, every other run passes at its default seed on both builds with assertions on, and run ``restart`` passes seeds 0 to 15.
``make function`` on ``3b2f542`` passed lock, design 14 of 14, bench 16 of 16, coverage and mutants, with 29 of 30 and 19 of 20 mutants caught (survivors 28 and 104, the two listed before).
The cycle model's self-test follows the new rules and passes 23 of 23.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 846 s
     - 143,769 cells, 22,750 um2 (run r22: 130,082 and 21,382)
   * - floorplan
     - 181 s
     -
   * - placement
     - 3,399 s
     - 148,876 cells; setup -209.1 ps at SS, TNS -8,477 ns; hold -6.0 ps
   * - clock tree
     - stopped
     - setup repair at -217.2 ps after 890 iterations, 1,609 endpoints failing

After placement the packer counts 38,334 cells (run r22: 23,739), since the FIFOs' head and second outputs, which now select among the front entries, feed its registers, and the FIFOs 35,291 (34,556).

.. image:: r23_placed.png

The placement's ten worst paths all end at ``u_selector.group_sum``, and the worst starts at ``lead_paired``:

.. code-block:: text

   u_selector.group_sum[30]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1117.5 1326.5 -209.1 (VIOLATED)
   u_selector.group_sum[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1116.9 1319.5 -202.5 (VIOLATED)
   Startpoint: u_selector.lead_paired$_SDFF_PP0_

On the synthesized netlist without wires the selector's worst path reaches ``group_sum[31]`` in 1,087.5 ps (+45.1 ps), against 905.2 ps (+227.4 ps) in run r22, so the pair adds about 180 ps of logic to the choice loop.

What failed or was not checked
------------------------------

* The clock tree stage, global route, detailed route, the post-route repair, the final database, the sign-off of both databases, the 880 MHz round, the ``shift`` timing on the SE-pin constraints and the power were not run for this RTL.
* The synthesized netlists were read with OpenSTA, without wires.
  The 180 ps lie on the join decision of each FIFO: the guard of the entry behind the lead head and the sent count now choose the occupancy bit that decides a join, and the join feeds the written length, the selector's copy of the FIFO and the group sums.
  With the guard taken from a copy of the turn instead of the pair flag (not committed) the selector's worst path at synthesis is 1,045.9 ps (+86.4 ps), 41.6 ps shorter; the next step registers the three candidate occupancy bits in each FIFO, so that the pops only pick one of them, and was not synthesized.
  The synthesis of ``3b2f542`` with ``-noshare`` gave the same netlist (143,769 cells, the same path), so resource sharing is not the cause.
