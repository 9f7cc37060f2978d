Integration notes
=================

The trace compressor is one flat ASAP7 block that turns the address headers of four AXI4 monitor taps into a compressed trace on a 128-bit ATB master, programmed over a 32-bit AHB-Lite slave.
It contains 18 SRAM macros (``fakeregfile_128x64``, 8.36 x 33.6 um), 16 in the context block in the north-west and 2 for the trace buffer on the east edge.
It has two clock inputs, the core clock ``clk`` and the debug fabric clock ``hclk``, which are asynchronous to each other.
The SoC carries two copies, and each copy has its own pins, its own scan chains and its own ATB ID (the ``TRACE_ID`` register).

.. list-table:: Size
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - Die
     - 280.80 x 140.40 um
     - r10, both databases
   * - Core
     - 272.16 x 136.08 um
     - r10
   * - Cells
     - 105,929 (15,083 um2)
     - r10, both databases

Run r10 is the ``make signoff`` of release 1.0, which built both databases that you receive.

Ports and pins
--------------

Every signal pin is a 0.024 x 0.24 um shape at the die edge.
The function of each port is given in the interface description (Interface, Ports).

.. list-table:: Ports by interface
   :header-rows: 1

   * - Interface
     - Port
     - Dir
     - Width
     - Side and layer
   * - Tap ``t`` (0 to 3), read and write
     - ``tapT_arvalid``, ``tapT_arready``, ``tapT_awvalid``, ``tapT_awready``
     - in
     - 1 each
     - south, M5
   * -
     - ``tapT_arid``, ``tapT_awid``
     - in
     - 12
     - south, M5
   * -
     - ``tapT_araddr``, ``tapT_awaddr``
     - in
     - 40
     - south, M5
   * -
     - ``tapT_arlen``, ``tapT_awlen``
     - in
     - 8
     - south, M5
   * -
     - ``tapT_arsize``, ``tapT_awsize``
     - in
     - 3
     - south, M5
   * -
     - ``tapT_arburst``, ``tapT_awburst``
     - in
     - 2
     - south, M5
   * -
     - ``tapT_arcache``, ``tapT_awcache``
     - in
     - 4
     - south, M5
   * -
     - ``tapT_arprot``, ``tapT_awprot``
     - in
     - 3
     - south, M5
   * -
     - ``tapT_arqos``, ``tapT_awqos``
     - in
     - 4
     - south, M5
   * - ATB master
     - ``atb_valid``, ``atb_afready``
     - out
     - 1 each
     - east, M4
   * -
     - ``atb_data``
     - out
     - 128
     - east, M4
   * -
     - ``atb_bytes``
     - out
     - 4
     - east, M4
   * -
     - ``atb_id``
     - out
     - 7
     - east, M4
   * -
     - ``atb_ready``, ``atb_afvalid``, ``atb_syncreq``
     - in
     - 1 each
     - east, M4
   * - AHB-Lite slave
     - ``ahb_sel``, ``ahb_write``, ``ahb_ready``
     - in
     - 1 each
     - north, M5
   * -
     - ``ahb_addr``
     - in
     - 12
     - north, M5
   * -
     - ``ahb_trans``
     - in
     - 2
     - north, M5
   * -
     - ``ahb_size``, ``ahb_burst``
     - in
     - 3 each
     - north, M5
   * -
     - ``ahb_prot``
     - in
     - 4
     - north, M5
   * -
     - ``ahb_wdata``
     - in
     - 32
     - north, M5
   * -
     - ``ahb_readyout``, ``ahb_resp``
     - out
     - 1 each
     - north, M5
   * -
     - ``ahb_rdata``
     - out
     - 32
     - north, M5
   * - Clocks and resets
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``
     - in
     - 1 each
     - north, M5
   * - Scan
     - ``scan_en``
     - in
     - 1
     - north, M5
   * -
     - ``scan_in``
     - in
     - 16
     - north, M5
   * -
     - ``scan_out``
     - out
     - 16
     - north, M5
   * - Supplies
     - ``VDD``, ``VSS``
     - inout
     -
     - straps over the core, M9 (see Supplies and layers)

There are 898 signal pins.
The floorplan script places them by interface, each group next to the logic that it serves.

.. list-table:: Pin groups
   :header-rows: 1

   * - Group
     - Pins
     - Pitch
     - Place in run r10 (pin centres in die coordinates)
   * - Tap ``t``, AR then AW fields
     - 156 per tap
     - 0.192 um
     - south edge, under context column ``t``, from x = 5.916 um (tap 0) to x = 134.508 um (tap 3)
   * - ATB master
     - 144
     - 0.432 um
     - east edge (x = 280.68 um), below the trace buffer, from y = 4.764 um to y = 66.540 um, with ``atb_data[63:0]`` at the south end, the control pins in the middle and ``atb_data[127:64]`` at the north end
   * - ``scan_in`` and ``scan_out`` of chains ``4t`` to ``4t + 3``
     - 8 per channel
     - 1.728 um
     - north edge, over the channel of context column ``t``
   * - ``clk``, ``rst_n``, ``scan_en``, ``hclk``, ``hresetn``, then the AHB-Lite pins
     - 98
     - 1.344 um
     - north edge, over the packer region, from x = 136.956 um to x = 267.324 um

The 880 MHz database has the same pins, and its abstract gives the exact positions.

Clocks and port budgets
-----------------------

The functional constraints derive the core clock's uncertainty and port budgets from the core period.
You set it with ``CORE_PERIOD_PS`` (or the Tcl variable ``core_period_ps``) before ``func.sdc`` is read, and without it the period is 1176.47 ps.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``, 850 MHz database
     - 1176.47 ps
     - 35.3 ps (3%)
     - 8 ps
   * - ``clk``, 880 MHz database
     - 1136.36 ps
     - 35.3 ps, the specification's minimum (3% would be 34.1 ps)
     - 8 ps
   * - ``hclk`` (250 MHz)
     - 4000 ps
     - 120 ps (3%)
     - 8 ps
   * - ``clk`` and ``hclk`` in ``shift`` (100 MHz)
     - 10000 ps
     - 300 ps (3%)
     - 8 ps

.. list-table:: Port budgets (time outside the block)
   :header-rows: 1

   * - Ports
     - Budget
     - At 850 MHz
     - At 880 MHz
   * - Tap inputs
     - 45% of the ``clk`` period
     - 529.4 ps, 647 ps left inside
     - 511.4 ps, 625 ps left inside
   * - ATB inputs and outputs
     - 65% of the ``clk`` period
     - 764.7 ps, 412 ps left inside
     - 738.6 ps, 398 ps left inside
   * - AHB-Lite inputs and outputs
     - 2.0 ns of the 4.0 ns ``hclk`` period
     - 2000 ps
     - 2000 ps
   * - Every port in ``shift``
     - 40% of 10 ns
     - 4000 ps
     - 4000 ps

Every minimum delay is 0.
The top must therefore hold each input until the reference edge has passed, and its own hold on the block's outputs can count only on the block's clock-to-output from the timing model.
The AHB-Lite budget does not move with the core clock.
Inputs are timed as driven by ``BUFx4_ASAP7_75t_R`` and outputs into 5 fF.
Both modes limit the slew on the clock paths of ``clk`` and ``hclk`` to 60 ps, at every pin of the trees and at every corner, and ``make final-checks`` measures it on the final database.
Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% early and late derates on cells and wires and 10% on the SRAM arcs.

Clock latency
~~~~~~~~~~~~~

Every port delay counts from the mean arrival of its clock at the block's port registers, not from the clock pin.
At SS in run r10 that mean was 317.4 ps after the ``clk`` pin, and 219.7 ps after the ``hclk`` pin.
The top must clock the registers on the far side of each interface at that same time.
Build the top-level tree with the block's clock pins as sinks that carry these insertion delays, so that the interconnect's tap flops, the repeater flops of the ATB path and the debug fabric's AHB flops are balanced against the block's port registers.
Any difference between the two arrivals is gained in one direction and lost in the other.
A top register clocked early leaves less setup time on the block's outputs and less hold margin on its inputs.
One clocked late leaves less setup time on the inputs and less hold margin on the outputs.

.. list-table:: Clock arrival at the port registers
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - ``clk``, mean arrival from the pin
     - 317.4 ps
     - 232.7 ps
     - 185.8 ps
     - r10, sign-off ``clocks``
   * - ``clk``, worst register from the mean (limit 58.8 ps, 56.8 ps at 880 MHz)
     - 25.4 ps
     - 19.2 ps
     - 16.5 ps
     - r10
   * - ``hclk``, mean arrival from the pin
     - 219.7 ps
     - 163.8 ps
     - 133.1 ps
     - r10
   * - ``hclk``, worst register from the mean (limit 200 ps)
     - 23.6 ps
     - 21.2 ps
     - 19.8 ps
     - r10

The 880 MHz database has the same tree and the same arrivals, which its own sign-off read in run r10.
The ``shift`` mode has the same arrivals, since it uses the same tree.
The project's constraints find that reference pin through a helper of the sign-off command. The hand-off constraints are written back from the routed database with the pin resolved (``-reference_pin``), so they need no helper.

Resets
------

Both resets are active low and synchronous.
Each enters a two-stage ``reset_sync`` on its clock (``u_reset_core`` on ``clk``, ``u_reset_ahb`` on ``hclk``), and you can assert and release either one at any time relative to that clock.
The path from each reset pin to its synchronizer is bounded to 1.0 ns and has no hold check.
The clock of a reset must run for the whole reset.

.. list-table:: Minimum reset lengths (Interface, Resets)
   :header-rows: 1

   * - Reset
     - Minimum length
     - Synchronizer
   * - ``rst_n``
     - 8 ``clk`` cycles
     - ``u_reset_core``
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - ``u_reset_ahb``

Either reset may be applied alone.
What each clears and what the ports show meanwhile is given in the interface description (Interface, Resets).
In ``shift`` both resets must be held inactive (high).

Scan
----

The scan flops are stitched into 16 chains.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]`` and stays within one clock domain.
You shift with both ``clk`` and ``hclk`` at 100 MHz, ``scan_en`` held at 1, and ``rst_n`` and ``hresetn`` held at 1.
The test enable of each stream clock gate is ``scan_en``, which opens the gate for the shift.
The ``shift`` constraints hold ``scan_en``'s 1 on the scan flops' SE pins and not on the port, so that the timing passes the shift clock through the stream gates: every scan flop is clocked, and the setup and hold of every scan path, the scan ports of every chain among them, are timed at each corner.
``make shift-clocks`` checks this on a database (``scripts/shift_clocks.tcl``).
In functional operation ``scan_en`` must be held at 0, and ``scan_out`` carries no functional data.

ASAP7's scan flop (``SDFH``) has only an inverted output, and a chain with an odd number of flops inverts.
The flow records the chains in ``build/flow/scan/VARIANT/chains.txt`` when it places the design, with a ``chain INDEX CLOCK LENGTH INVERTING`` line for each chain followed by its flops in order from ``scan_in``.
The clock tree stage keeps each chain's flops, length and ports and orders them again by clock leaf, and writes the order of the final database to ``chains_cts.txt`` beside it.
Release 1.0 (run r10) was built before that step, and its order is the placement's ``chains.txt``.
``make handoff`` does not copy those files, and each run rewrites them.
Take it from the run that built the database you receive.

.. list-table:: Chains of run r10 (15,939 flops, both databases)
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Inverts
   * - 0 to 10
     - ``clk``
     - 999
     - yes
   * - 11 to 13
     - ``clk``
     - 998
     - no
   * - 14 and 15
     - ``hclk``
     - 978
     - no

The scan shift check passed through all 16 chains of both final databases in run r10.

Supplies and layers
-------------------

The block has one supply pair, ``VDD`` and ``VSS``, and its pins are the M9 straps of its grid.
The straps are 0.8 um wide, 0.55 um apart and run north to south over the full core height (y = 2.151 um to 138.249 um in run r10, which has 50 ``VDD`` and 51 ``VSS`` straps).
Their pitch for each net is 5.4 um (``PDN_STRAP_PITCH`` in ``flow/config.mk``).
The drop figures assume that each strap is held at its supply, and your grid must connect to all of them.

Signals inside the block use M1 to M7.
M8 holds only the landing pads of the via stacks, and M9 the straps.
The abstract obstructs M1 to M9 over the whole block, and top-level wires go around it.

Hand-off views
--------------

``make handoff`` writes the views of the 850 MHz database into ``build/handoff/base`` and those of the 880 MHz database into ``build/handoff/eco880``.
``make handoff-database FLOW_VARIANT=NAME`` writes those of one variant.
In run r10 each set took about 6 minutes.

.. list-table:: Views of the 850 MHz database
   :header-rows: 1

   * - View
     - File
     - Corners
   * - Layout
     - ``trace_compressor.gds``
     -
   * - Netlist
     - ``trace_compressor.v``
     -
   * - Extracted parasitics
     - ``trace_compressor_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - the same extraction under each corner's name, because ASAP7 has one set of extraction rules
   * - Constraints
     - ``func.sdc`` and ``shift.sdc``, written back from the routed database at SS with every reference resolved; the reasons of their exceptions are in the project's constraints
     - one file per mode
   * - Abstract
     - ``trace_compressor.lef``
     - written at SS, the same at every corner
   * - Timing model
     - ``trace_compressor_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)

The timing models are written in ``func`` mode only, with propagated clocks on the extracted wires, and without the driving cell on the clock pins.

880 MHz database
~~~~~~~~~~~~~~~~

The 880 MHz database is made by timing ECO rounds on a copy of the routed 850 MHz database.
In run r10 the only round touched no instance, since the 850 MHz database already met 880 MHz (setup +16.9 ps at SS), so its layout and netlist are those of the 850 MHz database.
Its views in ``build/handoff/eco880/`` have the same files and corners, and its ``func.sdc`` and timing models come from the 880 MHz functional constraints (1136.36 ps, setup uncertainty 35.3 ps).
The change list of each round is in ``eco/roundN_changes.txt`` with its instance counts.
Netlist function, clock tree, macro placement and pins are frozen for the ECO, and the pin tables above hold for it.

Estimates
---------

The SRAM has one typical Liberty view, which the sign-off uses at every corner with a 10% derate in place of 5%.
Every figure that rests on it is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Setup and hold into and out of the SRAMs
     - within the worst slack of the whole design (setup +33.9 ps at SS at 850 MHz and +16.9 ps at 880 MHz, hold +18.9 ps at SS and +1.4 ps at FF)
     - r10
   * - Power, ``func`` at TT during the sustained workload
     - 92.4 mW at 850 MHz, of which 61.7 mW in the 18 SRAMs; 95.2 mW at 880 MHz, of which 63.6 mW in the SRAMs
     - r10
   * - Static IR drop with ideal supplies on the M9 pins
     - 0.93% on ``VDD`` and 0.91% on ``VSS`` at 850 MHz; 0.96% and 0.94% at 880 MHz
     - r10

The SRAM power is the Liberty's (about 4.7 mW a macro at full rate and 850 MHz), not the 1.5 mW that the specification assumes, and the grid is sized for it.

What the top level provides
---------------------------

* Repeaters on the ATB path to the trace funnel at the debug hub, within the 764.7 ps (850 MHz) or 738.6 ps (880 MHz) that the block leaves outside in each direction. The outputs are timed into 5 fF, and the first repeater must sit by the pin.
* AHB-Lite paths that take at most 2.0 ns outside the block in each direction, counted from the ``hclk`` edge at the port registers.
* Tap inputs from the interconnect within 45% of the ``clk`` period (529.4 ps or 511.4 ps).
* A clock tree that matches the mean clock arrival at the block's port registers (Clock latency), for both ``clk`` and ``hclk``.
* ``rst_n`` low for at least 8 ``clk`` cycles and ``hresetn`` low for at least 4 ``hclk`` cycles, with the clocks running.
* ``scan_en`` held at 0 in functional operation, and both resets held high during the shift.
* A supply connection to every M9 strap. The top's drop to those pins adds to the block's, and the two together must stay within the specification's 2% per rail, which leaves 1.04% on ``VDD`` and 1.06% on ``VSS`` for the top at 880 MHz on the estimates of run r10.
