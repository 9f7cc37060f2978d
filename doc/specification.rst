Trace compressor specification
==============================

The trace compressor watches the read and write address channels of four AXI4 monitor taps and turns every accepted header into a short token.
Eight streams (tap 0 to 3, AR and AW) are filtered, predicted from a per-ID context and encoded.
Up to ``LANES`` FIFO entries a cycle (one token, or a stream's tokens joined up to 12 nibbles), and one more for a stream that is behind, are packed into 128-bit trace words, buffered, and sent on a 128-bit ATB master.
You program and read it over a 32-bit AHB-Lite slave on the debug fabric clock.
The block is one flat level in ASAP7, signed off at 850 MHz and then moved to 880 MHz by timing ECO on the routed database.
The SoC carries two copies, one on each half of its coherent interconnect.

What you see at the ports and registers, the token formats and the context rule are given in the interface description (Interface).
This page gives the structure behind them, the clocking, the budgets and the floorplan.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1176.47 ps (850 MHz), 1136.36 ps after the ECO (880 MHz)
     - every unit but the register file
   * - ``hclk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - ``ahb_regs`` and the ``hclk`` ends of the crossings
   * - both ports in ``shift``
     - 10 ns (100 MHz)
     - scan shift, ``scan_en`` held at 1 and both resets held inactive

In the functional mode ``func``, ``scan_en`` is held at 0.
Setup is timed at SS (0.63 V, 100 C) with 5% on-chip variation, hold at SS and FF.
Setup uncertainty is 3% of the period and hold uncertainty 8 ps.

Pipeline
--------

Each stream has its own capture stage, predictor, encoder and token FIFO, clocked through the stream's clock gate.
The selector, packer, trace buffer and ATB stage are shared.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - 1
     - ``tap_capture``
     - Port register. Nothing else sits between the pins and these flops.
   * - 2
     - ``tap_capture``
     - Address windows and ID filter, the 7-bit context index, the credit decision, the SRAM read address.
   * - 3
     - ``context_predictor``
     - Context read, forward, compare and update.
   * - 4
     - ``token_encoder``
     - Sign-compression length of the delta, choice of the changed attribute fields.
   * - 5
     - ``token_encoder``
     - Token assembly and write into ``token_fifo`` (8 entries), or into its tail entry (Credits and FIFO depth).
   * - 6
     - ``token_selector``
     - Round-robin choice of up to ``LANES`` FIFO heads and the entry behind the first head, the sync and overflow tokens, nibble offsets.
   * - 7
     - ``token_packer``
     - Each chosen token shifted to its nibble offset in a 256-bit batch.
   * - 8
     - ``token_packer``
     - The batch shifted past the residue in a 256-bit window, and emission of the low word once 128 bits are held.
   * - 9
     - ``trace_buffer``, ``atb_master``
     - Word into the buffer, or past it into the ATB output register when the buffer is empty.

A header captured at edge ``E`` is in the ATB output register after edge ``E + 8``, and its transfer completes at ``E + 9`` with the ATB ready.
At full rate six hit tokens add 72 bits a cycle, so the tail of a token can wait up to two cycles in the residue before its word is full, which gives 11 cycles (cycle model in ``model/cycle_model.py``).
The specification allows 12 at full rate, and the spare cycle is kept for timing fixes.
At lower rates a token waits in the residue until later tokens fill its word, a flush or a full stop, so the bound holds only at full rate.

Context loop
~~~~~~~~~~~~

A context is 128 bits in the predictor's two SRAMs (``u_sram_lo`` holds bits 63 to 0).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39:0
     - last address
   * - 79:40
     - stride
   * - 103:80
     - attributes (length, size, burst, cache, protection, QoS, from bit 80 up)
   * - 115:104
     - ID tag
   * - 117:116
     - confidence
   * - 127:118
     - zero

The SRAM read address is formed in stage 2, so the read happens at the edge that starts stage 3.
The result register ``R`` of stage 3 drives the SRAM write port one cycle later, so the SRAM inputs come from flops through one gate of the wrapper's input hold (Clock gating and scan).
A header one cycle behind a same-index header takes ``R`` in place of the SRAM data.
A header two cycles behind takes the write copy ``W``, because the macro's read and write of one address at one edge are not ordered.
Each of the three sources (``R``, ``W`` and the SRAM data) gets its own 40-bit subtract, tag match, hit compare, stride and confidence, starting straight from flops or from the SRAM output.
The forward choice only selects among the finished results, so the loop that must close in one cycle is ``R``, one subtract, the final select and ``R`` again.
The SRAM read path (218 ps, plus the 10% derate of its typical-only view) runs beside it.
The hit compare is carry-free: ``addr - last == stride`` is tested on a carry-save row without a full subtract.

The 128 valid bits of each predictor are flops, since SRAM contents are unknown after reset.
A restart clears them.
A header that carries a restart, and every later header, never forwards from ``R`` or ``W`` entries older than the restart.
The clear wins over any valid bit that an older header sets at the same edge.

Credits and FIFO depth
~~~~~~~~~~~~~~~~~~~~~~

Stage 2 traces a header only when the stream holds a free credit.
A credit is spent at the edge that loads the stage 2 register (``E``).
The token is written into the FIFO at ``E + 3`` and popped by the selector at ``E + 4`` at the earliest.
The pop returns through a register at ``E + 5``, and stage 2 can spend the credit again at ``E + 6``.
A credit is therefore held for six cycles, and six credits, each backed by one FIFO entry, would let one stream take a header every cycle with no slack.
With four entries a stream keeps four headers in six cycles, which is 4,000 headers per thousand cycles for six streams (cycle model).

The selector takes one entry of a stream a cycle, or two where the stream leads the order (see below).
A head waits when the batch can't hold it: beside a sync, whose batch holds one word, after a restart of a busy stream, whose next headers are residual tokens, beside an overflow token that has waited long enough to go first, and in the pad cycle of a flush, in which no token is chosen.
A head that waits one cycle at full rate returns its credit one cycle late and leaves its stream one entry behind until the stream catches up.
Each stream therefore has eight credits and eight FIFO entries, two more than the loop needs, so that a wait costs no header.

A stream catches up by joining tokens or by a pair.
A token written while two of its stream's entries are still unchosen joins the tail entry, if the two together take at most 12 nibbles and neither carries a restart.
The tail is never the head that the selector may choose in that cycle, since the pop lags the choice by one cycle.
The joined entry is one lane of the batch and goes as a whole, so the next choice takes both tokens, and the joined token's credit returns one cycle after the join.
No token joins an entry while a flush drains, because the flush counts the entries that it waits for.
A stream of hits catches up in a cycle that leaves three nibbles of room.
A residual token longer than 9 nibbles joins nothing, and its stream catches up by a pair.
When the stream that leads the round-robin order holds a second entry behind its head, and neither carries a restart, the selector takes both.
The pair goes in lane 0, its second token is placed behind the head by one more shifter, and the pop of two returns two credits.
The FIFO shifts by one entry a cycle, so an entry that a pair leaves in it stays, counted as sent, until a shift without a pop removes it, and a stream whose FIFO would then hold more than two sent entries takes no new pair. A stream falls at most two entries behind without a drop, so two pairs make it up.
The selector forms the pair a cycle ahead from its copy of the FIFO, and the FIFO of the stream that leads the order joins no token into the entry behind its head, since the entry may leave in the pair.
The selector makes the same join decision from its copy, which already lacks the entries that the FIFO pops in that cycle, so the late pops stay off its sums; an assertion compares the two decisions.
The pair goes only where it fits the batch and no head of another stream that is behind, one whose head holds joined tokens or has an entry behind it, would wait for it.
Otherwise the lead's head goes without its second entry and the other heads are chosen as in a cycle without a pair, so the first head always fits.
At exactly one word of tokens a cycle the backlog can't drain, so a pair that made such a head wait would only move the backlog onto a stream that already has one, whose tokens would then take longer than 12 cycles.
The selector compares the sums, which count the pair, with every budget raised by the pair's second entry, so both outcomes are known at once and the pair only selects between them.
Every stream leads once in eight cycles, so a stream that is behind makes up one entry in eight cycles wherever the batch has room for the pair beside the other streams that are behind, whatever the length of its tokens.
The overflow token must leave that room (Selection and packing).
What a start, a restart and a flush cost at full rate is given, with the run that measured it, in the interface description (Interface, Overflow).

A restart is carried as a flag on the stream's next traced header.
Only in a cycle with no header does a restart enter alone and take a credit.

Selection and packing
~~~~~~~~~~~~~~~~~~~~~

Each cycle the selector looks at the eight FIFO heads in round-robin order from a rotating pointer.
It takes up to ``LANES`` heads, one per stream, and the pair of the first stream where it has one (Credits and FIFO depth), while the residue and the batch together stay within two words, 256 bits.
The batch may also hold one overflow token and one sync token, for a head that carries a restart.
A batch with a sync token stays within one word, 128 bits, because the sync starts a word.
The overflow token goes in a cycle in which every head is taken and also fits beside it, so the budget that decides the fit leaves it out, and a head that waits keeps the room to catch up.
Only after 16 cycles of waiting is it counted first, so that it can't starve while the heads keep every word full, and it then still waits while the first head is a sync too long to share the word with it.
While any hit is among the heads, it also waits until the last head in the order is a hit, so the head that it pushes out is one that catches up by joining (Credits and FIFO depth).
It falls due only where some head waits in each of 16 cycles, as at a full word of tokens a cycle or in an overload.
The sync token goes first in the batch and starts a new word, and the nibbles left in the word before it are padding.
The packer keeps a residue of 0 to 128 bits, places the batch after it in a 256-bit window, and emits the low word once 128 bits are held.
Since the batch ends within the window and a word leaves in every cycle that holds one, the residue never exceeds 128 bits.
The selector keeps the residue's length (a 6-bit nibble count) and passes the batch's start and the emit decision to the packer with the batch.
Where the other streams fill most of each word, the room beyond one word lets the head or the pair of a stream that is behind go beside them, which a batch of one word would not.

Six hit tokens are 72 bits, so six streams of hits take six heads every cycle and the words leave at 72 bits a cycle.
A selector that only fills the free part of the current word would take six hits and then four, which is five headers a cycle.

The shift amounts are prefix sums of the chosen lengths.
They are registered at stage 6 and copied for each quarter of the batch before they fan out.
The residue length loop closes in the selector beside the choice, whose fit selects among the batch ends formed at every position, so the packer has no loop.

Trace buffer and ATB stage
~~~~~~~~~~~~~~~~~~~~~~~~~~

The trace buffer holds 128 words in two SRAMs and takes one write and one read a cycle.
When it is empty, a word passes it into the ATB stage.
The ATB stage has an output register and a prefetch register at the east edge, and ``atb_valid`` and ``atb_data`` come straight from flops.
``atb_ready`` only enables the loads of those two registers, through a buffer tree of at most four levels, because the 65% output budget leaves about 412 ps for the ready decision and the output drive.
The selector stops taking heads when the words in flight could overflow the buffer.

Configuration, status and crossings
-----------------------------------

The register file runs on ``hclk``.
Each ``ENABLE`` bit crosses through a ``sync_cell`` pair.
Each capture stage keeps its own copy of its stream's filter, loaded at the end of the first cycle in which the synchronized enable is 1, and filters from that copy.
The filter can't change while the stream runs (Interface, AHB-Lite slave), and it has been stable since before the enable crossed its synchronizer, so the copy is held data qualified by the synchronized enable.
The crossing paths are then direct register-to-register transfers, well inside the 1.0 ns bound, and the window compares are timed within the core clock.
``TRACE_ID`` and ``SYNC_INTERVAL`` are copied into the core while all eight synchronized enables are 0.
Status counters cross from ``clk`` to ``hclk`` by a four-phase request and acknowledge handshake with held data, requested by the ``hclk`` side.
Each side resets its own half, and the level-based protocol finds its way back after either reset alone.

.. list-table:: Crossings
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``CTRL.ENABLE``
     - core
     - two-flop synchronizer per bit
   * - filters
     - core
     - held data, loaded into the capture stage's copy when the synchronized enable rises
   * - ``TRACE_ID``, ``SYNC_INTERVAL``
     - core
     - held data, loaded while all synchronized enables are 0
   * - status request
     - core
     - two-flop synchronizer
   * - status acknowledge
     - ``hclk``
     - two-flop synchronizer
   * - status data
     - ``hclk``
     - held data, qualified by the synchronized acknowledge
   * - ``rst_n``, ``hresetn``
     - their own domains
     - two-flop reset synchronizer

Every crossing path is bounded by ``set_max_delay`` of 1.0 ns with ``-ignore_clock_latency`` and has no hold check.

Clock gating and scan
---------------------

Each stream has one ``clock_gate`` (an ASAP7 ICG, test enable on ``scan_en``) over its capture stage, predictor, encoder and FIFO.
Its enable is the synchronized stream enable, or the core reset, or any work that the stream still holds (a valid stage, a FIFO entry, a restart or a credit return in flight).
The gate is therefore open while the reset acts, and a stream that is disabled in mid-traffic stops taking headers at stage 1 and drains before its clock stops.

Each SRAM pair (the two macros of a predictor, and the trace buffer's two) has a read gate and a write gate of its own (``u_read_gate`` and ``u_write_gate``).
The read gate feeds ``rclk`` of both macros and is enabled by the pair's read enable, and the write gate feeds ``wclk`` and is enabled by its write enable, so a macro takes a clock edge only in a cycle in which that port is used.
The macro's Liberty charges 1.345 pJ on every edge of each clock pin, whatever the enables are, which made the 18 macros about 62 of the 92 mW on the sign-off workload before these gates.
The predictor's gates sit behind the stream's gate.
The trace buffer's pair is neither written nor read while the bypass serves every word, which it does with the ATB ready.
The enables are ``read_enable`` and ``s3_valid`` in the predictor, and ``read_enable`` and ``write_enable`` in the trace buffer, and each must reach its gate's latch before the rising edge at the gate, which comes earlier than the macros' edge by the gate and buffer delay.

The macro also charges every transition of an address or write-data pin, enabled or not.
The SRAM wrapper therefore holds an idle port's address and write data at zero with one AND gate a pin, so that the pins move only in cycles with an access and once as the port goes idle.

In scan shift the SRAM gates follow their enables, which the shifting flops set, so a macro may be read or written during shift.
Their test enables are tied low, since no flop sits behind them and an open gate would only add shift power.
Nothing depends on the SRAM contents after a test, because reset clears each predictor's valid bits and the buffer's count.

An ``ICGx1`` can't drive two macro clock pins within the 60 ps clock slew limit, so the tree stage puts a clock buffer beside each pair behind each of its gates.
It places the pair's two gates side by side at its clock pins and feeds both from one driver on the register tree, chosen so that the macro pins are clocked ahead of the mean clock of the registers that feed the pair (``SRAM_CLOCK_LEAD_PS`` in ``flow/backend.mk``).

The tree stage balances the branches of ``clk`` on placement estimates, which the global and detailed routes then move by up to 25 ps a branch.
The post-route repair therefore trims the ``clk`` tree on the extracted wires, ahead of its setup and hold repair (``flow/clock_trim.tcl``).
The trim only delays, and its window ends at the latest register of ``clk`` before the trim, which no cell may move later.
Each branch, the registers behind one stream gate or the ungated registers, whose earliest register lies more than ``CLOCK_TRIM_WINDOW_PS`` ahead of that end is moved just far enough to bring it 3 ps inside the window, by delay cells at the top of its tree below the stream gate, or ahead of the ungated registers' balance buffer.
The SRAM pairs' drivers hang on the stream gates' outputs, above the branch delay cells, and a driver whose macro pins then lie more than the tolerance ahead of ``SRAM_CLOCK_LEAD_PS`` before the registers that feed the pair gets a delay cell.
A pair that lies behind that lead stays, since its driver cannot hang any earlier inside its stream's gated clock.
Last, a leaf buffer whose earliest register still lies outside the window gets the delay cell at its input that brings that register 3 ps inside it.
A branch or leaf cell adds at most the worst setup slack of the paths that its registers launch, less ``REPAIR_SETUP_MARGIN``, and an SRAM driver's cell may not take the macros' read paths below the worst setup slack before the trim, since delaying a launch clock costs those paths exactly the delay.
Each cell is sized by the delay that it adds at the output of the buffer that it delays, read on the extracted wires, and the final stage's extraction measures the result.
The hold repair after the trim keeps the same setup margin.

Every flop is a scan flop.
There are 16 chains, each within one clock domain, balanced, stitched in placement order, and none ends on a synchronizer's first stage.
ASAP7's scan flop has only an inverted output, so a chain may invert, and the scan test takes that into account.

Resets
------

Each reset port enters a two-stage ``reset_sync`` of its own clock, and every register uses the synchronized reset as a synchronous reset.
The minimum lengths (Interface, Resets) cover the synchronizer, the clock gate's latch and one clearing edge, with margin.
No port accepts a transfer while the logic behind it is in reset.

Timing budgets
--------------

Port delays count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Item
     - 850 MHz
     - 880 MHz
   * - Period
     - 1176.47 ps
     - 1136.36 ps
   * - Setup uncertainty (3%)
     - 35.3 ps
     - 34.1 ps
   * - Hold uncertainty
     - 8 ps
     - 8 ps
   * - Tap input delay (45%)
     - 529.4 ps, leaving 647 ps
     - 511.4 ps, leaving 625 ps
   * - ATB input and output delay (65%)
     - 764.7 ps, leaving 412 ps
     - 738.6 ps, leaving 398 ps
   * - AHB input and output delay
     - 2.0 ns of 4.0 ns
     - same
   * - Scan shift port delays
     - 4 ns of 10 ns (40%)
     - same

Placement and repair at 850 MHz run with a 40 ps setup margin, because the ECO to 880 MHz loses about 39 ps inside the core, 21 ps on the taps and 13 ps on the ATB port.
SLVT is kept under 15% of cells at 850 MHz, which leaves room for Vt swaps under the specification's 25% cap.

Floorplan
---------

The outline is a 2:1 rectangle at 52% starting utilization, sized by the floorplan script from the first synthesis.
As a first estimate, 50,000 cells (about 11,000 scan flops at 0.36 um2 and 39,000 other cells at 0.075 um2) give 6,900 um2, and the 18 SRAMs 5,060 um2, so a core of about 23,000 um2 or 215 x 107 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - Context macros
     - north-west, 4 columns by 2 rows of facing SRAM pairs, about 125 x 67 um
     - Column ``t`` serves tap ``t``, the AR pair above and the AW pair below. Each pair faces a channel of at least 14 um that holds its predictor.
   * - Packer region
     - north-east, between the context macros and the trace buffer
     - ``token_selector``, ``token_packer``
   * - Trace buffer
     - east edge, north part
     - both SRAMs stacked, pins facing west, ``trace_buffer`` beside them
   * - ATB stage
     - south-east, by the ATB pins
     - ``atb_master``
   * - South band
     - full width, about 40 um high
     - capture stages over their tap pins, encoders, token FIFOs, ``ahb_regs``

Tap pins sit on the south edge, tap ``t`` under column ``t``.
The ATB pins sit on the east edge, and the AHB-Lite, clock, reset and scan pins on the north edge over the packer region and the channels, so that their wires come down without crossing a macro.
Token buses run east from the FIFOs to the packer on M4 and M6.

Spare-cell groups are placed after global placement (``flow/spare_cells.tcl``), so that a functional fix after tape-out can be made in metal only.
Each group holds an inverter, a buffer, a two-input NAND and NOR, an AOI21, an OAI21, an XOR2 and a scan flop of the registers' kind, side by side in one row, with every input on the group's own tie-low cell and every output open.
The groups stand on every other point of a 14 um grid over the core, each moved off the macros to the nearest free row space, and are fixed in place, so that every standard cell lies within 20 um (Manhattan) of a complete group.
The gates and tie cells are ``dont_touch``, and the flops are left free, since the tree builder stops on a ``dont_touch`` flop.
Spares are on no scan chain and no clock tree, and the flow lists them by name in ``spares.txt`` beside the scan chain file.
The nets above the clock gates, from each clock port to the stream gates' clock pins, and the SRAM gates' clock wires get twice the default spacing (the rule ``clock_gate_spacing``), because coupling on them moves every gated branch against the ungated registers.

Signal routing uses M1 to M7.
The power grid uses only M8 and M9 above the cell rails.
Straps of 0.8 um run north-south on M9 at a 5.4 um pitch for each net (``PDN_STRAP_PITCH``), and via stacks join them to the M1 rails (with an M2 copy) and to every M4 supply stripe of each SRAM, so every macro has at least one VDD and one VSS strap over it.
M8 carries only the stacks' landing pads, because horizontal M8 straps run parallel to the rails and can't feed them.
Each stack is two cuts wide, since wider stacks leave M7 pads over the 0.64 um width limit of M7 and M5 pads at even multiples of the M5 minimum width.
The drop is set by the rail length between stacks, so the strap pitch was chosen from sign-off ``ir`` on a routed database with its grid rebuilt at three pitches: 0.50% at 2.7 um, 0.75% at 4.05 um and 1.03% at 5.4 um (run r08, estimates on the typical-only SRAM view); 5.4 um keeps half the 2% limit free and leaves more M3 tracks.
The macro's Liberty gives about 4.7 mW at 850 MHz (1.345 pJ per edge on each clock pin), more than the 1.5 mW that the specification assumes, and the grid is sized for the Liberty figure.
Static IR drop must stay within 2% per rail.

Size and lanes
--------------

.. list-table::
   :header-rows: 1

   * - Part
     - Estimate at ``LANES`` = 6
   * - Eight slices of capture (600), predictor (1,700), encoder (1,300) and FIFO (700)
     - 34,400
   * - Selector and packer, about 2,000 a lane
     - 12,000
   * - Register file, crossings, trace buffer, ATB stage
     - 5,000
   * - Clock tree, hold buffers (1,440 SRAM inputs need 50 ps of hold), repair
     - 4,000
   * - Total
     - 55,400

These are estimates.
``LANES`` is set in 4 to 8 so that the projected placed count (the first synthesis plus the growth to the placed and clock-tree database) comes nearest 50,000.
The throughput goal of 6,000 headers per thousand cycles assumes ``LANES`` = 6 and is derived again if it moves.
The count, the projection and the choice are recorded in the runs.

Verification
------------

The Python reference model, decoder and cycle model in ``model/`` come first.
The self-checking SystemVerilog testbench in ``tb/`` is written from this specification and the interface description, not from the RTL.
Its workload run (six predictable streams, ATB always ready) prints ``FIGURE headers_per_kcycle`` and ``FIGURE latency_cycles`` and gives the activity for power.
The other runs cover the cases in the design review table (Design review).

RTL freeze
----------

The RTL in ``rtl/`` is frozen at commit ``6dbe617``.
After the freeze an RTL change needs a reason from a report, a review or a failing test, and its commit message must give that reason.

The first freeze, at ``c5aa8fd``, held releases 1.0 and 1.1.
