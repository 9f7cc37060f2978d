Interface
=========

The trace compressor has four passive AXI4 monitor taps, a 128-bit ATB master and a 32-bit AHB-Lite slave.
Everything on the taps and the ATB port is sampled on the rising edge of ``clk``.
Everything on the AHB-Lite port is sampled on the rising edge of ``hclk``.
This page gives what you see at the ports and registers, with the outcome wherever two requests meet on one address or resource.

Ports
-----

Stream ``s`` is tap ``t`` read (``s = 2t``) or tap ``t`` write (``s = 2t + 1``).

.. list-table:: Tap ``t``, read channel (``t`` = 0 to 3); the write channel has the same fields with ``aw``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``tapT_arvalid``
     - in
     - 1
     - AR valid seen on the interconnect
   * - ``tapT_arready``
     - in
     - 1
     - AR ready seen on the interconnect
   * - ``tapT_arid``
     - in
     - 12
     - transaction ID
   * - ``tapT_araddr``
     - in
     - 40
     - byte address
   * - ``tapT_arlen``
     - in
     - 8
     - burst length
   * - ``tapT_arsize``
     - in
     - 3
     - beat size
   * - ``tapT_arburst``
     - in
     - 2
     - burst type
   * - ``tapT_arcache``
     - in
     - 4
     - cache attributes
   * - ``tapT_arprot``
     - in
     - 3
     - protection
   * - ``tapT_arqos``
     - in
     - 4
     - quality of service

.. list-table:: ATB master, AHB-Lite slave, clocks, resets and scan
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``atb_valid``
     - out
     - 1
     - ``clk``
     - trace word valid
   * - ``atb_ready``
     - in
     - 1
     - ``clk``
     - trace word accepted
   * - ``atb_data``
     - out
     - 128
     - ``clk``
     - trace word
   * - ``atb_bytes``
     - out
     - 4
     - ``clk``
     - valid bytes of the word, minus one; always 15
   * - ``atb_id``
     - out
     - 7
     - ``clk``
     - trace source ID, from ``TRACE_ID``
   * - ``atb_afvalid``
     - in
     - 1
     - ``clk``
     - flush request
   * - ``atb_afready``
     - out
     - 1
     - ``clk``
     - flush done
   * - ``atb_syncreq``
     - in
     - 1
     - ``clk``
     - synchronization request
   * - ``ahb_sel`` ``ahb_addr[11:0]`` ``ahb_trans[1:0]`` ``ahb_write`` ``ahb_size[2:0]`` ``ahb_burst[2:0]`` ``ahb_prot[3:0]`` ``ahb_wdata[31:0]`` ``ahb_ready``
     - in
     - 59
     - ``hclk``
     - AHB-Lite slave inputs (HSEL, HADDR, HTRANS, HWRITE, HSIZE, HBURST, HPROT, HWDATA, HREADY)
   * - ``ahb_readyout`` ``ahb_rdata[31:0]`` ``ahb_resp``
     - out
     - 34
     - ``hclk``
     - HREADYOUT, HRDATA, HRESP
   * - ``clk``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, synchronous
   * - ``hclk``
     - in
     - 1
     -
     - debug fabric clock, 250 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - debug fabric reset, active low, synchronous
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs

``ahb_burst`` and ``ahb_prot`` are accepted and ignored: every beat is handled as a single transfer.

Taps
----

A header is captured on every rising edge of ``clk`` at which a tap's valid and ready are both 1 and the stream is enabled.
The block never drives the interconnect, so it can't stall it.
A captured header passes the stream's filter when both of these hold:

* No window is enabled, or the address lies in an enabled window (``BASE <= addr <= LIMIT``, 40 bits, unsigned).
* ``(id & ID_MASK) == (ID_VALUE & ID_MASK)``.

A header that fails the filter leaves no trace and no count.
A header that passes is traced, unless the stream has no free token credit, in which case it is dropped and counted (see Overflow).
Headers of one stream appear in the trace in the order in which they were captured.
The order between streams is free.

Trace format
------------

Tokens
~~~~~~

Tokens are whole nibbles and are written into the trace words from bit 0 upward, nibble after nibble.
A token may start in one word and end in the next.
The first nibble of every token gives its kind in bits [1:0].

.. list-table::
   :header-rows: 1

   * - Token
     - Nibbles
     - Bits (from bit 0 of the token)
   * - pad
     - 1
     - ``0000``
   * - hit
     - 3
     - [1:0] = 01, [4:2] stream, [11:5] context index
   * - residual
     - 7 to 23
     - [1:0] = 10, [4:2] stream, [8:5] delta length ``D`` in nibbles (0 to 10), [14:9] attribute change mask ``M``, [26:15] ID, [27] = 0, then ``D`` nibbles of address delta, then the changed attribute fields, then zero bits up to a whole nibble
   * - sync
     - 8
     - [3:0] = 0011, [6:4] stream, [7] = 0, [31:8] = 0xA5A5A5
   * - overflow
     - 6
     - [3:0] = 0111, [6:4] stream, [7] = 0, [23:8] dropped header count, 1 to 65535

The attribute mask bits are, from bit 0: length (8 bits), size (3), burst (2), cache (4), protection (3) and QoS (4).
The changed fields follow the delta in that order, each at its own width, with no gaps.
A residual token is therefore ``7 + D + ceil(W / 4)`` nibbles long, where ``W`` is the sum of the changed fields' widths, and 23 nibbles at most.

The delta is the 40-bit difference ``addr - base`` (modulo 2\ :sup:`40`), sign-compressed.
``D`` is the smallest count of nibbles whose sign extension to 40 bits gives the delta back.
``D`` is 0 only when the delta is 0.

Contexts
~~~~~~~~

Each stream keeps 128 contexts.
A header's context index is ``id[6:0] ^ {2'b00, id[11:7]}``.
A context holds a valid bit, the last address (40 bits), the stride (40 bits), the attributes (24 bits), an ID tag (12 bits) and a confidence count (0 to 3).
All contexts of a stream are invalid after ``rst_n`` and after each restart of the stream.

For each traced header, with ``C`` the context at its index:

#. The context matches when ``C`` is valid and its tag equals the header's ID.
#. The base is ``C``'s last address, stride, attributes and confidence when it matches, and all zero otherwise.
#. ``delta = addr - base.address``.
#. The header hits when the context matches, ``delta == base.stride`` and the attributes equal ``base.attributes``.
#. A hit gives a hit token.
   A miss gives a residual token with ``delta`` and the attribute fields that differ from ``base.attributes``.
#. The context is written back valid, with the header's address, attributes and ID.
   On a hit, the stride is kept and the confidence rises by 1, up to 3.
   On a miss of a matching context with confidence above 0, the stride is kept and the confidence falls by 1.
   On any other miss, the stride becomes ``delta`` and the confidence 0, except that a context that did not match gets stride 0.

A header always sees the effect of every earlier header of its stream, including one captured in the cycle before it.
A decoder that applies the same rules to the tokens of a stream, in order, gets back every header of that stream.

Restarts and sync tokens
~~~~~~~~~~~~~~~~~~~~~~~~

A restart of stream ``s`` makes all 128 of its contexts invalid.
It is reported by a sync token of stream ``s``.
Every token of stream ``s`` ahead of the sync token was made before the restart, and every token after it was made after the restart.
A sync token always starts a trace word.
Any nibbles left in the word before it are pad nibbles.
Pad nibbles appear only there and at the end of a word that a flush or a full stop sends early.
A decoder can therefore start at any word that begins with a sync token and decode each stream from that stream's next sync token onward.
The sync pattern can also appear by chance at the start of a word inside a residual token that crosses a word boundary, so a decoder that hunts for a sync by its pattern must confirm it by decoding on from there.

A stream restarts:

* when its enable bit is seen to rise, ahead of its first header (this includes the first enable after ``rst_n``),
* when the periodic sync counter selects it (``SYNC_INTERVAL``), and
* when ``atb_syncreq`` is sampled high, for every enabled stream.

The periodic counter counts trace words.
Each time it reaches ``SYNC_INTERVAL``, it restarts the next enabled stream in the order 0 to 7, and starts counting again.
The order goes on from the stream after the last one restarted, also into a new enable period, and ``rst_n`` starts it at stream 0.
It also starts again from 0 while every stream is disabled, so that each enable period counts from its own first word.
A value of 0 turns periodic syncs off.

A restart is carried by the stream's next header and costs no header.
When the stream has no header in the cycle, the restart travels alone and takes one token credit.
A restart that is still waiting when another one arrives for the same stream merges with it.

Overflow
~~~~~~~~

Each stream has eight token credits.
A traced header spends one credit when it leaves the filter, and the credit returns after its token has left the stream's FIFO.
A header that passes the filter when no credit is free is dropped.
At full rate one header per cycle per stream is sustained while the tokens of each cycle fit one word.
A cycle's tokens may fill up to two words less the bits still waiting in the packer, or one word where a sync token starts it.
A head waits when they do not fit: beside a sync, after a restart of a busy stream, whose next headers are residual tokens, and in the pad cycle of every flush (see Flush).
The stream then falls one entry behind, which two spare credits absorb, and catches up.
A stream of hits catches up by joining its next tokens into one FIFO entry of at most 12 nibbles, which goes as one lane.
Any stream catches up when it leads the round-robin order, which it does once in eight cycles: its head and the entry behind it then go together where the batch has room for both and no other stream that is behind would wait for them.
A drop happens only when a stream falls more than two entries behind.
The stream counts its drops, and an overflow token carries the count (saturating at 65535).
The overflow token goes in the first cycle in which every head is taken and still fits beside it, so it never makes a head wait or takes the room in which a stream catches up.
Only when it has waited 16 cycles is it placed ahead of the heads.
It then still waits while the first head is a sync with a token too long to share the word with it, and, while any hit is among the heads, until the last head in the order is a hit.
The count then restarts from the drops seen after it was taken.

What a start, a restart and a flush cost at full rate was measured by the bench (run ``six_hits``, bench ``fc8df29`` on RTL ``6dbe617``, the default seed and seeds 1 to 35), with six streams at full rate, each with one ID on a stride of 0x100008:

* the start of the six streams by one ``CTRL`` write drops 2 to 7 headers in all,
* a sync request drops 2 to 7,
* a flush drops none,
* the periodic restarts at a ``SYNC_INTERVAL`` of 512 drop 0 or 1 header in 8,000 cycles, which hold 8 restarts,
* and after each of them no header drops while the tokens of each cycle fit one word.

The same run enables mixes of hit streams and streams of residual tokens at full rate, requests a sync 4,500 cycles after the enable and a flush 1,000 cycles later, and judges the kilocycles from 3,000 and from 7,000 cycles after the enable.
No header drops in them, and up to 32 nibbles a cycle no token takes more than 12 cycles (see Words).
The mixes are:

* five hit streams beside one of 11, 13 or 17 nibbles, and four beside two of 8 and 9 or of 8 and 8 nibbles, on streams 0 to 5,
* two hit streams beside two of 11 nibbles, on streams 0 to 3,
* one hit stream beside two of 12 and 13, 10 and 15, 12 and 14, or 13 and 16 nibbles, on streams 7, 5 and 6 and on streams 3, 1 and 2,
* three hit streams, 0, 7 and 6, beside one of 14 nibbles on stream 5 and one of 9 nibbles on stream 2, 32 nibbles a cycle, with the ``CTRL`` write 1 to 12 cycles after the taps start, so that each stream in turn leads the round-robin order at the enable.

In these mixes the start drops 0 to 30 headers, the sync request 0 to 41 and the flush 0 to 3, and the latest token in a judged kilocycle takes 10 to 12 cycles: 11 at 26 and 29 nibbles a cycle, 10 to 12 at 28, and 11 to 12 at 32.
The cycle model (``model/cycle_model.py`` at ``0183dc3``), run on random mixes of 2 to 6 streams of hits or of residual tokens of 8 to 17 nibbles, each at two enable phases with a sync request 4,500 cycles after the enable, finds no drop in the same kilocycles and every token within 12 cycles in 1,000 mixes of exactly 32 nibbles a cycle and in 2,995 of 3,000 mixes of 26 to 30.
In the other 5, all at exactly 28 nibbles a cycle with one hit stream beside two residual streams, two streams that are behind each make the other's head wait with their pair, so both pairs yield, both streams stay behind, and a token takes 13 cycles.
The bench finds the same with one hit stream beside 12 and 13 nibbles on streams 1, 3 and 4 (``CTRL`` 0x1a) and beside 11 and 14 nibbles on streams 3, 5 and 6 (0x68): with the ``CTRL`` write 1 to 12 cycles after the taps start, a token takes 13 cycles at 5 and 7 of the 12 starts (run ``six_hits`` with these mixes added, on ``6dbe617``).
A stream alone at full rate drops no header at a periodic restart (run ``single_stream``).
Dropped headers never reach the stream's contexts, so a decoder stays in step across a drop.

Words
~~~~~

Each cycle the block packs up to ``LANES`` FIFO entries (6 in this build), and the entry behind the first of them where that stream is behind and no other stream that is behind waits for it, which fill at most two words together with the bits still waiting in the packer, and emits at most one 128-bit word.
An entry holds one token, or tokens of one stream joined up to 12 nibbles (see Overflow).
A word leaves once 128 bits are held.
Bits that do not yet fill a word wait for the next tokens.
A partly full word leaves early only when a flush or a full stop pads it out with pad nibbles (see below).
Every word is whole, so ``atb_bytes`` is always 15.

At full rate, with the ATB always ready and the buffer empty, a token reaches ``atb_data`` at most 12 cycles after its header was captured.
At lower rates a token waits in the packer until later tokens fill its word, or until a flush or a full stop pads the word out.
The count runs from the rising edge that samples the tap handshake to the rising edge at which the ATB transfer that holds the token's last nibble completes.

ATB master
----------

A transfer completes on each rising edge at which ``atb_valid`` and ``atb_ready`` are both 1.
While ``atb_valid`` is 1 and ``atb_ready`` is 0, ``atb_data``, ``atb_bytes`` and ``atb_id`` hold their values.
Words leave in the order in which they were packed.
``atb_id`` is the ``TRACE_ID`` register.
The trace buffer holds 128 words.
When it fills, the packer stops taking tokens, the token FIFOs fill, and new headers are dropped and counted.

Flush
~~~~~

A flush starts on the rising edge at which ``atb_afvalid`` is sampled high.
Every header captured at least two cycles before that edge is in a word whose transfer completes at an earlier edge than the one after which ``atb_afready`` is 1.
Headers captured in the last two cycles before the edge may appear before or after the flush; that order is free.
If the last such word is only partly full, it is padded out and sent.
No token is chosen in the pad cycle, so a stream at full rate falls one entry behind and catches up (see Overflow for what a flush costs).
``atb_afready`` is then 1 for exactly one cycle, and the block waits for ``atb_afvalid`` to fall before it can start another flush.
A flush during back-pressure waits for the ATB to take every word up to and including the last flushed word.
A sync request during a flush is served as usual, and its sync tokens may appear before or after ``atb_afready``.

Full stop
~~~~~~~~~

When every enable bit is 0 and every stream has drained, a partly full word is padded out and sent in the same way, so that no token is left behind when tracing stops.

Sync request
~~~~~~~~~~~~

``atb_syncreq`` sampled high restarts every enabled stream.
Requests sampled on consecutive edges, or while the restarts of an earlier request are waiting, merge.

AHB-Lite slave
--------------

The slave has no wait states except as stated below.
An address phase is taken when ``ahb_sel``, ``ahb_trans[1]`` and ``ahb_ready`` are 1.
Only 32-bit accesses (``ahb_size`` = 2) to word addresses are supported.

.. list-table:: Responses
   :header-rows: 1

   * - Access
     - Response
   * - read of any address
     - OKAY, with the register value; unmapped addresses read 0
   * - write to a read-only or unmapped address
     - OKAY, ignored
   * - access with ``ahb_size`` other than 2
     - ERROR, ignored
   * - write to a stream's configuration while the stream runs (below)
     - ERROR, ignored
   * - write to ``TRACE_ID`` or ``SYNC_INTERVAL`` while any stream runs
     - ERROR, ignored

An ERROR response takes two cycles, as AHB-Lite requires: ``ahb_resp`` = 1 with ``ahb_readyout`` = 0, then ``ahb_resp`` = 1 with ``ahb_readyout`` = 1.

A ``CTRL`` write acts at the taps on the headers sampled from the third or fourth ``clk`` edge after the ``hclk`` edge that follows the one that completes the write, the fourth where the enable's synchronizer takes an extra cycle.
A stream runs while its ``ENABLE`` bit is 1, and after the bit falls until a status sample requested after the fall shows the stream's enable echo at 0 and the stream idle.
So a configuration write in the cycle after the enable write gets ERROR.
After ``hresetn`` every stream counts as running until the first status sample shows it stopped, because the core may still be draining it.
Right after ``hresetn`` rises, ``STATUS`` reads the cleared copy, 0, while every stream still counts as running, so a configuration write then gets ERROR.
Software that has just reset the register file first waits 24 ``hclk`` cycles after ``hresetn`` rises, so that a status sample has arrived, and then polls ``STATUS`` (``ENABLE_SEEN`` and ``BUSY`` both 0) before it writes a configuration.
While ``rst_n`` is high, a status sample reaches the registers within 24 ``hclk`` cycles at the plan's clock rates.

An address phase taken while the register file is still in reset, in the few cycles after ``hresetn`` rises, is held.
``ahb_readyout`` is then 0 in its data phase until the register file can carry it out, and the access completes as it would later.
While the register file is in reset, ``ahb_readyout`` is 1 and ``ahb_resp`` is 0 after the second rising edge of ``hclk`` with ``hresetn`` low (after the third at power-up, see Resets), and no write is taken from that second edge until the synchronizer releases.
A write acts at the ``hclk`` edge after the one that completes it, and only if the register file is not in reset then, so a write that completes at the second edge of ``hresetn`` changes no register.
A read in the data phase that follows a write returns the written value.

A ``SYNC_INTERVAL`` write applies from the next enable.
A ``TRACE_ID`` write applies once every stream is stopped and the trace buffer and ATB stage are empty, so that every word leaves with the ID it was packed under.
If you enable a stream again while a stalled ATB still holds words, the new ID waits for the next time that the block is stopped and empty.

Registers
---------

Addresses are byte offsets.
Reset values apply at ``hresetn``; "none" means the register keeps its value and is unknown after power-up, so software writes it before any stream is enabled.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [7:0] ``ENABLE``, one bit per stream
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [7:0] ``ENABLE_SEEN``, the enable echo of the latest status sample; [15:8] ``BUSY``, stream enabled (one ``clk`` cycle after ``ENABLE_SEEN``), or still holding a header, a restart or a drop count that no overflow token has taken yet, in that sample
   * - 0x008
     - ``TRACE_ID``
     - RW
     - none
     - [6:0] ATB ID
   * - 0x00C
     - ``SYNC_INTERVAL``
     - RW
     - none
     - [15:0] trace words between periodic syncs, 0 for none
   * - 0x100 + 0x40 s
     - ``WIN0_BASE_LO``
     - RW
     - none
     - [31:0] window 0 base, address bits [31:0]
   * - 0x104 + 0x40 s
     - ``WIN0_BASE_HI``
     - RW
     - none
     - [7:0] window 0 base, address bits [39:32]
   * - 0x108 + 0x40 s
     - ``WIN0_LIMIT_LO``
     - RW
     - none
     - [31:0] window 0 limit, bits [31:0]
   * - 0x10C + 0x40 s
     - ``WIN0_LIMIT_HI``
     - RW
     - none
     - [7:0] window 0 limit, bits [39:32]
   * - 0x110 to 0x11C + 0x40 s
     - ``WIN1_*``
     - RW
     - none
     - window 1, as window 0
   * - 0x120 + 0x40 s
     - ``ID_FILTER``
     - RW
     - none
     - [11:0] ``ID_VALUE``, [27:16] ``ID_MASK``
   * - 0x124 + 0x40 s
     - ``FILTER_CTRL``
     - RW
     - none
     - [0] ``WIN0_EN``, [1] ``WIN1_EN``
   * - 0x128 + 0x40 s
     - ``HEADERS``
     - RO
     - 0
     - [31:0] headers traced by stream ``s``, wrapping
   * - 0x12C + 0x40 s
     - ``DROPS``
     - RO
     - 0
     - [15:0] headers dropped by stream ``s``, saturating

Unused bits read 0 and are ignored on writes.
``HEADERS`` and ``DROPS`` are counted in the core and cleared by ``rst_n``.
The core counts a header, traced or dropped, at the second ``clk`` edge after the edge that captures it.
The values that you read are those of the latest status sample, so they lag the core by up to 24 ``hclk`` cycles.
``hresetn`` clears the register file's copy to 0 until the next sample arrives.

Resets
------

Both resets are synchronous and active low.
Each enters a two-stage synchronizer of its own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Ports during the reset, counted in rising edges of the reset's clock with the reset low, until the synchronizer releases
   * - ``rst_n``
     - 8 ``clk`` cycles
     - every core register: pipelines, FIFOs, context valid bits, credits, packer, buffer pointers, ATB stage, counters, synchronized enables, the core side of the status handshake
     - no header sampled from the second edge on is traced; ``atb_valid`` and ``atb_afready`` are 0 after the third edge, and a word stalled on the ATB can still be transferred at the third edge
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - ``CTRL``, the status copy, the AHB state and the ``hclk`` side of the status handshake; never the filters, ``TRACE_ID`` or ``SYNC_INTERVAL``
     - no write taken from the second edge on; ``ahb_resp`` 0 and ``ahb_readyout`` 1 after the second edge in operation; at power-up from an unknown state ``ahb_readyout`` may be 0 after the second edge and is 1 after the third

``rst_n`` alone, in traffic, drops every header and token in the core, including a word that is waiting in the ATB stage, unless it is transferred at the third edge.
The first token after it is a sync token of each enabled stream, since the synchronized enables are cleared and then seen to rise again.
The register file keeps running, and its status copy shows the cleared counters at the next sample.

``hresetn`` alone, in traffic, clears ``CTRL``.
The streams then stop taking headers and drain, and every header that was captured is traced.
The filters of a stream that was running keep their values.
The status handshake continues with the next sample.

Both resets together, or in any order, leave the block as after power-up, except for the registers with no reset.
