=====================================
OAM telemetry stamper: specification
=====================================

The OAM telemetry stamper sits in the egress path of a service-chaining router and
inserts an in-band OAM trace record into NSH packets. One block serves four 512-bit
pipes at 1.09375 GHz (seven times the 156.25 MHz SerDes reference) on ASAP7. Each pipe
is a hardened partition, ``oam_pipe``, placed four times in one row. A spine between
the two inner partitions holds the time-of-day counter, the register port, the clocking
and a PLL. The assembled block, ``oam_stamper``, has about 115,000 placed cells, 40,000
of them unique, 24 SRAM macros and the PLL as a black box.

=========  ================  ==============================================  ===============  ==========================================
Level      Module            Instances                                       Planned cells    Macros
=========  ================  ==============================================  ===============  ==========================================
partition  ``oam_pipe``      ``u_pipe_w2``, ``u_pipe_w1`` (R0),              25,000 each      four ``fakeram_256x128``,
                             ``u_pipe_e1``, ``u_pipe_e2`` (MY)                                two ``fakeram7_256x34``
top        ``oam_stamper``   spine logic, ``u_pll`` (cell ``oam_pll``),      15,000 own       ``oam_pll``
                             four partitions
=========  ================  ==============================================  ===============  ==========================================

Pipes are numbered 0 to 3 from west to east (W2, W1, E1, E2). The sign-off levels are
named after the modules, with the limits in ``signoff/oam_pipe.limits.toml`` and
``signoff/oam_stamper.limits.toml``. The operating modes are ``func`` and ``shift``.
Every port and register is specified in the Interface specification. The cell counts
are estimates until the first synthesis.

The sizing parameter is ``PARSE_WINDOW_BYTES`` of ``oam_pipe``. It is 128 bytes, and
64 to 192 bytes are accepted. It is never overridden at an instance, and the figures in
this specification are given for 128 bytes unless stated otherwise.


Function
========

Units
-----

=====================  ==================  ==========================================================================
Unit                   Module              Function
=====================  ==================  ==========================================================================
input stage            ``pipe_input``      port registers, framing checks, the beat delay line and the taps of the
                                           header bytes, metadata and time for the later stages
parser                 ``pipe_parser``     Ethernet and NSH checks, the MD type 2 TLV walk, the first matching trace
                                           option within the window, later options, the decision and the header
                                           updates
record builder         ``record_builder``  record fields by trace type, transit delay, delay bin and the histogram
                                           update
realigner              ``realigner``       record insertion, shift of the rest of the packet across beats, header
                                           updates, spill beat and output registers
histogram              ``histogram``       table lookup, counter update with forwarding, clear sequencer, software
                                           access to the table and counters
pipe registers         ``pipe_regs``       configuration, event counters and the pipe's side of the register bus
SRAM wrappers          ``sram_256x128``,   the ``fakeram_256x128`` and ``fakeram7_256x34`` macros, each with its
                       ``sram_256x34``     own clock gate
clock gate             ``clock_gate``      the PDK's integrated clock gate cell, used in the pipe's units, the
                                           register bridge and the register fan-out
time of day            ``tod_counter``     the counter with its increment, load and adjustment (spine)
time delivery          ``time_fanout``     three register stages of seconds[31:0] and nanoseconds to each pipe (spine)
register bridge        ``reg_bridge``      register port, address decode, the register-domain and time registers,
                                           and the handshake between ``reg_clk`` and ``core_clk`` (spine)
register fan-out       ``bus_fanout``      one register stage of the core-clock bus to each pipe and of the answers
                                           back (spine)
clocking               ``clock_reset``     clock muxes, forwarded clock, reset synchronizers and reset distribution,
                                           with the wrappers ``clock_mux``, ``clock_buffer``, ``reset_sync`` and
                                           ``bit_sync`` (spine)
=====================  ==================  ==========================================================================

Packet stream
-------------

A pipe takes one beat per cycle without backpressure. A beat carries 512 data bits,
``valid``, ``sop``, ``eop`` and a 6-bit ``empty`` that counts the unused bytes at the
end of the ``eop`` beat (0 on every other beat). Byte n of a beat is
``data[511-8n -: 8]``, so the first byte of the packet is in the most significant bits.
The 64-bit metadata is sampled with every valid beat and passed through. On the ``sop``
beat its fields are the ingress time in nanoseconds of the second (``meta[63:32]``), the
queue depth (``meta[31:8]``) and the ingress port (``meta[7:0]``).

The upstream scheduler keeps ``valid`` high from ``sop`` to ``eop`` and leaves one idle
cycle after each packet that carries a trace option within the parse window, whether or
not that packet is stamped. The idle cycle gives a grown packet the slot for its extra
beat.

Packet formats handled
----------------------

The pipe handles Ethernet frames that carry NSH with MD type 2. VLAN tags are not
supported, so a tagged frame is not taken for NSH.

=============  ==============================================================================
Bytes          Content
=============  ==============================================================================
0 to 11        destination and source MAC addresses
12 to 13       EtherType, 0x894F for NSH
14 to 17       NSH base header: version (bits 15:14 of bytes 14 to 15, must be 0), O bit
               (13), U bit (12), TTL (11:6), Length (5:0) in 4-byte words for the whole NSH
               header, then 4 unused bits, MD type (must be 2) and next protocol
18 to 21       service path header: service path identifier (SPI, 24 bits in bytes 18 to
               20) and service index (byte 21)
22 onward      MD type 2 context headers up to byte 14 + 4 x Length - 1, as TLVs
=============  ==============================================================================

Each TLV is a 4-byte header (MD class 16 bits, type 8 bits, one unused bit and a 7-bit
length in bytes) followed by its value padded to a multiple of 4 bytes. The next TLV
therefore starts at start + 4 + 4 x ceil(length / 4), and every TLV start is one of
bytes 22, 26, 30 and so on.

The trace option is the first TLV whose MD class and type equal the ``MATCH`` register
and which starts below ``PARSE_WINDOW_BYTES`` (at byte 126 or earlier for 128). A TLV at
start s takes part only where its class and type bytes (s to s+2) lie inside the packet,
and a byte past the end never matches. The value of the trace option begins with the
8-byte incremental trace option header:

===============  ================================================================================
Bytes (start s)  Content
===============  ================================================================================
s+4 to s+5       Namespace-ID, passed on unchanged
s+6 to s+7       NodeLen (bits 15:11), flags (10:7, bit 10 is the overflow flag O),
                 RemainingLen (6:0) in 4-byte words
s+8 to s+10      IOAM trace type, 24 bits, bit 0 is the most significant bit of byte s+8
s+11             reserved
===============  ================================================================================

A later TLV with the same class and type that also starts within the window passes
unmodified. TLVs beyond the window are not examined.

Trace record
------------

The record holds the fields of the supported trace-type bits, in the order of the bits:

===  =====  ===================================================================================
Bit  Bytes  Content
===  =====  ===================================================================================
0    4      hop limit (``{2'b00, TTL}`` of the NSH base header) and node ID short from ``NODE_ID``
1    4      ingress interface ID (``{8'h00, meta[7:0]}``) and egress interface ID from ``IF_ID``
2    4      timestamp seconds, ``time_sec``
3    4      timestamp fraction, ``{2'b00, time_ns}`` in nanoseconds
4    4      transit delay in nanoseconds, (``time_ns`` - ``meta[63:32]``) modulo 10^9
6    4      queue depth, ``{8'h00, meta[31:8]}``
8    8      hop limit and the 56-bit node ID wide from ``NODE_ID_WIDE_HI`` and ``NODE_ID_WIDE_LO``
===  =====  ===================================================================================

The record length L is 4 bytes for each of bits 0, 1, 2, 3, 4 and 6 that is set plus 8
bytes for bit 8, so it lies between 4 and 32 bytes. The time in the record is the value
of the time-of-day counter in the cycle in which the packet's ``sop`` beat was at the
top's north pins. The time is taken at a fixed pipeline stage, so the transit delay does
not depend on the packet's contents. The delay is reduced into 0 to 10^9 - 1 by one
conditional addition of 10^9, and an ingress time of 10^9 or more is outside this
specification.

Trace option decision
---------------------

The first matching TLV at start s is judged by the rules below, in priority order.

1. Malformed: the option header (bytes s to s+11) is not inside the NSH header or not
   inside the packet, the TLV length is below 8, or the TLV runs past the end of the
   NSH header. With an NSH Length below 2 a matching TLV is always malformed. The packet
   passes unmodified and ``MALFORMED`` counts it.
2. Unsupported: a trace-type bit outside 0, 1, 2, 3, 4, 6 and 8 is set, no supported bit
   is set, or NodeLen differs from L/4. The packet passes unmodified and
   ``TRACE_UNSUPPORTED`` counts it.
3. Overflow: RemainingLen is below L/4, NSH Length + L/4 exceeds 63, or the TLV length
   + L exceeds 127. The O flag is set to 1, nothing else changes, and
   ``TRACE_OVERFLOW`` counts it.
4. Otherwise the record is inserted and ``PKT_TRACED`` counts the packet.

When ``CTRL.stamp_en`` is 0, rules 3 and 4 are not applied. Such packets pass
unmodified and are counted neither as traced nor as overflow. Rules 1 and 2 still count.

Insertion
---------

The record is inserted at byte P = s + 12, directly after the option header, and every
byte from P on moves L bytes later. The NSH Length grows by L/4, the TLV length byte
(byte s+3, low 7 bits, the unused bit is kept) grows by L, and RemainingLen shrinks by
L/4. No other header byte changes. When the last beat has fewer than L unused bytes, the
packet leaves with one extra beat, the spill beat, in the output slot of the idle cycle
that follows the packet.

``out_meta`` of the ``sop`` beat carries the ``in_meta`` of the input ``sop`` beat,
every other valid beat carries the ``in_meta`` of its own input beat, and the spill beat
carries zero. While ``out_valid`` is low, every other output of the pipe is zero.

Histogram
---------

A packet whose record was inserted updates the histogram when ``CTRL.hist_en`` is 1.
Untraced, unsupported, overflow and malformed packets are never binned, so the update
rate is at most one every two cycles under the scheduler's rule.

The lookup index is ``spi[23:16] ^ spi[15:8] ^ spi[7:0]``. The table has two ways, each
in one ``fakeram7_256x34`` (``u_table_way0`` and ``u_table_way1``). A 34-bit entry holds
the parity (bit 33), a valid bit (32), the set number (31:24) and the full SPI as its
tag (23:0). Parity is even over all 34 bits. A way hits when it is valid, its tag equals
the SPI and its parity is good, and way 0 wins when both hit. A parity error on a valid
way whose tag matches counts ``HIST_PARITY`` alone and skips the update, even when the
other way hits. ``HIST_MISS`` counts a lookup with neither a hit nor a parity error.

Bins are log2 of the transit delay in nanoseconds, scaled by ``CTRL.bin_shift``. With
``bin_shift`` = s (0 to 7), the bin b is 0 for a delay below 2^(s+1) ns and
min(15, floor(log2(delay)) - s) at or above it. At the reset value s = 0, delays of 0 and
1 ns fall into bin 0 and every delay of 32,768 ns or more into bin 15. At s = 7 bin 1
starts at 256 ns and bin 15 at 2^22 ns (4,194,304 ns). Writing ``bin_shift`` does not
clear the counters, so counts taken at two scales add up until software writes
``HIST_CLEAR``.

Each of the 256 sets has 16 saturating 32-bit counters. Bin b of a set is in SRAM
``u_count<b/4>`` (``fakeram_256x128``) at the word address of the set, in bits
``[32*(b%4)+31 : 32*(b%4)]``. A counter stops at 0xFFFFFFFF.

The data path hands each update to the histogram as a one-cycle pulse with the SPI and
the bin, at a fixed cycle after ``sop`` and at most once per packet.

Every SRAM is single-port. An update reads its word in one cycle and writes it back in
the next. The path from the SRAM read data through the bin select, the saturating
increment and the write-data merge is a one-cycle loop. Each counter SRAM has a
forwarding register that holds the last word written by an update. When the next update
to that SRAM addresses the same word, it takes the word from the forwarding register and
does not read, which frees the read slot. Every other write to the SRAM (the clear
sequencer) and every core reset invalidate the forwarding register.

An update that would reach its counter SRAM in the write cycle of the previous update
is dropped and counted in ``HIST_DROP``. Only a missing idle cycle can cause this.
Software reads and writes take free slots, and the rules for a request that finds none
are given in the Interface specification, section Requests that meet.

After every core reset a clear sequencer writes zero to all 256 words of the six SRAMs,
one word per cycle in all of them at once, so the table starts empty. The command
``HIST_CLEAR`` runs the same sequencer over the four counter SRAMs only and keeps the
table. Updates in flight when the command arrives finish first, updates that arrive
during the clear are dropped and counted in ``HIST_DROP``, and register accesses to the
table or the counters wait until the clear has ended.

The behavioural models of both SRAMs in the PDK OR the write data into the stored word.
The project simulates them with its own models of the same ports and timing, which
replace the word on a write, in RTL and netlist runs alike (``sim/fakeram_256x128.sv``
and ``sim/fakeram7_256x34.sv``). Each macro is clocked through its own gate, so an idle
macro sees no clock edge. The models therefore write a testbench preload into the array
when it is requested, not at the next edge of the macro's clock.

Time of day
-----------

The spine holds a PTP time-of-day counter with 48-bit seconds, 30-bit nanoseconds (0 to
999,999,999) and a 32-bit fraction in units of 2^-32 ns. Each core cycle adds
``{INC_NS, INC_FRAC}`` to ``{nanoseconds, fraction}`` and carries into the seconds at
10^9 ns. The reset increment is 0 ns and 0xEA0EA0EA, which is 914.2857 ps, so the
counter runs at real time from reset. Software loads a staged time or adds a signed
offset through ``TOD_CMD``. A load replaces the count exactly, and an adjustment adds
the offset on top of the increment of that cycle.

Time delivery copies seconds[31:0] and the nanoseconds to each pipe through three
register stages, the same for all four. The ``time_sec`` and ``time_ns`` ports of a pipe
therefore show in cycle n the counter value of cycle n-3, and all four pipes see the same
value in the same cycle.


Latency and throughput
======================

Every packet, traced or not, has one fixed latency from the top's north pins to its
south pins, and each output beat leaves exactly that many cycles after its input beat.
The top adds no register on the packet paths, so ``oam_pipe`` holds every register
stage. The pipe collects the first G beats of each packet before it decides, so that
they hold the last byte that the option header (12 bytes) and the largest record
(32 bytes) of an option at the last TLV start, ``START_LAST``, can reach:

    ``START_LAST`` = 22 + 4 x floor((``PARSE_WINDOW_BYTES`` - 23) / 4)

    G = max(3, floor((``START_LAST`` + 43) / 64) + 1)

The latency is G + 8 cycles. A gap or a cutting ``sop`` within the first G beats of a
packet withholds its record (section Error cases).

==============  ==============  ===================  ===  ================
Window (bytes)  ``START_LAST``  ``START_LAST`` + 43  G    Latency (cycles)
==============  ==============  ===================  ===  ================
64              62              105                  3    11
128             126             169                  3    11
150             146             189                  3    11
151             150             193                  4    12
190             186             229                  4    12
192             190             233                  4    12
==============  ==============  ===================  ===  ================

G is 3 at every window from 64 to 150 bytes and 4 from 151 to 192 bytes, so the latency
is 11 cycles up to 150 bytes and 12 cycles, the specification's limit, from 151 bytes.
From 151 bytes the largest record of an option at the last start reaches beat 3 (bytes
192 to 255), and from 183 bytes its option header does as well.

The planned pipeline at G = 3 is given below (cycle 0 is a beat at the top's north
pins). At G = 4 the beats are collected in cycles 1 to 4 and walked in cycles 1 to 5,
and every later stage comes one cycle later.

=======  ============================================================================
Cycle    Stage
=======  ============================================================================
0        top north pins to the partition's input registers
1 to 3   beats 0 to 2 collected, which hold the option header and the largest record
         of an option at the last start (bytes 126 to 169 at 128 bytes)
1 to 4   TLV walk over one beat's 16 positions in each cycle, as the beats arrive
5        option header decode, trace type and length checks
6        record fields and transit delay
7        record packing by trace type, insertion offset and shift amount registered and
         copied for each 64-bit slice, and the delay's bin at the scale of ``bin_shift``
8 to 9   realigner, word shift then byte merge
10       output registers to the top's south pins
=======  ============================================================================

The TLV walk is a reachability chain over the 4-byte positions. A position is a TLV
start when an earlier start's length lands on it. Each cycle resolves the 16 positions
of one beat and carries the next start into the following beat. Context headers can be
4 bytes long, so a 128-byte window can hold 27 TLV starts (bytes 22 to 126), and the walk
reaches an option behind 26 empty TLVs within the fixed latency. A walk that takes a
fixed number of TLVs per cycle would reach only byte 86 by cycle 5.

The realigner shifts by 0 to 32 bytes in 4-byte steps. Its selects fan out across all
512 bits between the north and south pins, so they are registered with one copy for each
64-bit slice and the realigner is placed as a band across the data path.

Throughput is one beat per cycle per pipe, 512 bits x 1.09375 GHz = 560 Gb/s, and
2.24 Tb/s for the block. A pipe stamps one traced packet every two cycles, which is one
single-beat traced packet and its idle cycle. The histogram slot schedule carries this
rate, since each counter SRAM then has one update every two cycles and the forwarding
register covers repeated words.


Error cases
===========

Every case below has one stated outcome. The counters are the pipe registers of the same
names, 32 bits wide, wrapping, and cleared by a core reset only.

==================================================  =========================================================  ========================
Case                                                Outcome                                                    Counted in
==================================================  =========================================================  ========================
not Ethernet with NSH MD type 2 (EtherType,         passes unmodified                                          ``PKT_IN`` only
version or MD type)
no matching TLV that starts within the window       passes unmodified                                          ``PKT_IN`` only
more than one matching TLV within the window        first one judged, later ones pass unmodified               ``OPT_LATER``, once per
                                                                                                               packet
malformed option                                    passes unmodified                                          ``MALFORMED``
unsupported trace type or NodeLen                   passes unmodified                                          ``TRACE_UNSUPPORTED``
record does not fit                                 O flag set, nothing else changed                           ``TRACE_OVERFLOW``
table miss, with no parity error in either way      stamped, no update                                         ``HIST_MISS``
parity error on a valid way whose tag matches       stamped, no update, even when the other way hits           ``HIST_PARITY`` only
update in the previous update's write cycle         update dropped                                             ``HIST_DROP``
update during a clear                               update dropped                                             ``HIST_DROP``
update displaced by an overdue software access      update dropped                                             ``HIST_DROP``
spill beat needed and the next input slot holds     spill beat dropped, the shortened packet ends with         ``SPILL_DROP``
a valid beat                                        ``out_eop``, ``out_err`` and ``out_empty`` = 0
idle cycle between ``sop`` and ``eop`` (a gap)      framing kept with the idle slot, ``out_err`` with          ``FRAME_ERR``, once per
                                                    ``out_eop``, no record when the gap falls within the       idle cycle
                                                    first G beats (section Latency and throughput), data
                                                    after the gap not specified
valid beat without ``sop`` outside a packet         dropped, ``out_valid`` low in its slot                     ``FRAME_ERR``, per beat
``sop`` inside an open packet                       open packet ends without ``eop``, new packet starts        ``FRAME_ERR``
beats after a core reset until the first ``sop``    dropped as beats outside a packet                          ``FRAME_ERR``, per beat
==================================================  =========================================================  ========================

``PKT_IN`` counts every ``sop`` that the input takes in. A packet with a gap in its first
G beats, the beats that the pipe collects before it decides (section Latency and
throughput), is counted in none of the decision counters (``PKT_TRACED``, ``OPT_LATER``,
``MALFORMED``, ``TRACE_UNSUPPORTED``, ``TRACE_OVERFLOW``). A packet with a later gap is
judged, stamped, counted and binned like any other, and only its data after the gap is
not specified. A packet cut by a ``sop`` within its first G beats is handled like a
packet with a gap there. A packet cut later is judged, counted and binned like any
other, and its data from the insertion point on is not specified. The new packet is
handled normally. A packet cut by a core reset never gets its ``eop`` downstream, and the
receiver must abandon it at the next ``sop``. The outcomes of register accesses to
unlisted addresses, during a reset and without PLL lock are given in the Interface
specification.


Clocks and resets
=================

=============  ==================================================================  ===========  ==========================================
Clock          Source                                                              Period       Reaches
=============  ==================================================================  ===========  ==========================================
``core_clk``   ``u_pll/clk_out`` (7 x ``ref_clk``), then clock mux                 914.2857 ps  every pipe register, spine time and
               ``u_clock_reset/u_core_clock_mux``                                               bus logic, ``core_clk_out``
``reg_clk``    port, then clock mux ``u_clock_reset/u_reg_clock_mux``              4.0 ns       reg half of the register bridge,
                                                                                                PLL configuration and status
``scan_clk``   port                                                                10 ns        every register in ``shift`` mode
``ref_clk``    port                                                                6.4 ns       PLL reference only
=============  ==================================================================  ===========  ==========================================

``scan_mode`` switches both clock muxes to ``scan_clk``, so every register shifts on
``scan_clk`` in ``shift`` mode. ``scan_mode`` is static in ``func`` mode. ``core_clk``
and ``reg_clk`` are asynchronous. The only crossings are in the register bridge, the PLL
lock status and the reset synchronizers, and every synchronizer has two flip-flop
stages. The muxed core clock also leaves the block as ``core_clk_out`` through
``u_clock_reset/u_clock_out_buffer``, from a tap of the balanced tree, so that the
scheduler and the downstream logic can time the packet ports against it.

There are two reset ports, ``core_rst_n`` and ``reg_rst_n``, each asserted
asynchronously and released through a synchronizer in its own domain. The core reset is
also held while the PLL lock is low. Its release is held for eight more core cycles
after the synchronizer, so that the partitions' data stages are flushed even when the
core clock has just returned after a stop, while an assertion passes at once. The core
reset then passes two more register stages to the spine logic and, as ``rst_n``, to each
partition, the same for all four. Each partition registers ``rst_n`` once more in a
register placed by its pin, from which its own reset fan-out is built, so the spine's
reset route ends at one register in each partition and the partition's reset timing does
not depend on the top. The partitions therefore enter and leave reset one cycle after the
spine's time-of-day logic. The bridge's core half and the bus fan-out take the same
delayed reset, so that no bus request reaches a partition in reset and no time write is
performed before the partitions leave reset. Every other register that has a reset has a synchronous one, because no
ASAP7 scan flop has an asynchronous reset. The synchronizers stay off the scan
chains, and no chain ends on a synchronizer's first stage.

``PLL_CTRL.enable`` resets to 1, so that a reset of the register port alone never stops
the core clock. The PLL is enabled at the first ``reg_clk`` edge of the register reset and
locks 16 ``ref_clk`` cycles later without any register write, and the core reset ends
after the lock. A ``reg_rst_n`` pulse resets only the register domain and leaves a
running PLL, the core clock, the core domain and the packet traffic undisturbed. If
software had turned the PLL off, the pulse turns it on again. The effect of each reset
alone and of both together, the minimum lengths and their derivation are given in the
Interface specification, section Resets.


PLL
---

The PLL cell ``oam_pll`` (instance ``u_pll``, a direct child of ``oam_stamper``) comes
from the clocking team as a black box. The project writes its LEF, its Liberty at the
three corners and a behavioural model (``views/oam_pll.lef``, ``views/oam_pll_ss.lib``,
``views/oam_pll_tt.lib``, ``views/oam_pll_ff.lib`` and ``views/oam_pll_model.sv``).

=============  ===  =====  ==================================================================
Pin            Dir  Width  Function
=============  ===  =====  ==================================================================
``ref_clk``    in   1      reference clock, 156.25 MHz
``enable``     in   1      from ``PLL_CTRL``, timed to ``reg_clk``
``cfg``        in   4      from ``PLL_CTRL``, timed to ``reg_clk``
``clk_out``    out  1      7 x ``ref_clk``, to the core clock mux in ``u_clock_reset``
``lock``       out  1      asynchronous, synchronized where it is used
``VDDPLL``     -    -      own supply, pins on M7
``VSS``        -    -      shared ground
=============  ===  =====  ==================================================================

While ``enable`` is high the model measures the ``ref_clk`` period, and after 16
``ref_clk`` cycles it raises ``lock`` and drives ``clk_out`` at seven times the reference
frequency with a 50% duty cycle. While ``enable`` is low, or when ``ref_clk`` stops,
``lock`` and ``clk_out`` are low. ``cfg`` does not change the model's behaviour. In the
Liberty views ``enable`` and ``cfg`` are plain inputs with a capacitance only, so the top
constraints bound the paths to them from the ``reg_clk`` registers with
``set_max_delay``.


Clock gating
============

Registers and SRAMs that load only in some cycles take their clock through a clock gate,
which passes no edge in the cycles in which they do not load. Each gate is the PDK's
integrated clock gate ``ICGx1_ASAP7_75t_R`` behind the wrapper ``clock_gate``:

=================  ========  ===================================================================
Wrapper port       Cell pin  Function
=================  ========  ===================================================================
``clk``            ``CLK``   the free clock of the registers behind the gate
``enable``         ``ENA``   functional enable, 1 in the cycles in which the registers load
``test_enable``    ``SE``    ``scan_en`` at all gates
``gated_clk``      ``GCLK``  clock of the registers behind the gate
=================  ========  ===================================================================

The cell latches ``ENA`` or ``SE`` while ``CLK`` is low and passes the following high
phase when either was 1, so the gated clock cannot glitch. Synthesis keeps these gates
as instantiated, infers none of its own and uses no other gate cell.

Rule
----

A register is gated only where its value in a gated cycle stays the same or is never
read. The gate takes the place of the hold multiplexer of an enabled register, so a fault
in the enable changes the function and the testbench can detect it. A group of eight
bits or more under one enable takes a gate when that enable comes from registers through
a short cone. The gate's clock pin is reached earlier than its registers by the delay of
the tree below it, which leaves the enable less than a period.

The data and metadata registers of a pipeline stage load when a beat enters the stage or
leaves it. The enable is the valid entering the stage or the valid that the stage holds.
The cycle in which the last beat leaves loads the idle value behind it, so the
realigner's stages and the packet outputs return to zero after a packet, as the
Interface specification requires. At the realigner's merge stage the entering valid
includes the spill beat. Each stage has one valid register in the RTL, and any copies
for fan-out are made by synthesis or layout.

Registers with a synchronous reset take the reset into their gate's enable, so they see
the clock while the reset is asserted and reach their reset values as an ungated register
would. These are the pipe's configuration words and event counters, the realigner's
output data, the histogram's clear address and reply word, and the bridge's time
registers and snapshot. Other gated registers have no reset. They hold their last value
through a reset and are read only behind a valid or live flag that the reset clears.

Gates by unit
-------------

Each partition has 55 gates, in the units from the SRAM wrappers to the pipe registers,
and the spine has 19, in the register bridge and the register fan-out, so the block has 239.

=======================  =====  ==============================================================  ==============================================
Unit and gates           Count  Enable                                                          Registers behind the gate
=======================  =====  ==============================================================  ==============================================
SRAM wrappers            6      the macro's chip enable                                         the macro's clock pin, beside which the gate
                                                                                                stands
input stage,             7      stage 2: a beat taken at the port registers or held in stage    beat data, metadata, ``empty`` and beat index
``g_stage_clock[2:8]``          2. Stages 3 to 8: the valid of the stage before or of the       of the delay line
                                stage itself
parser,                  1      ``port_valid``                                                  predecoded TLV links of the port beat
``u_predecode_gate``
parser,                  1      the ``sop`` beat at the port stage                              ``MATCH`` as the packet's ``sop`` beat took it,
``u_match_gate``                                                                                for its later beats
parser, line gates       3      line 1: the walk's ``sop``. Lines 2 and 3: the packet present   found, later, abort, end and ``empty`` fields
                                in the line before                                              and option positions of each walk line
parser,                  1      the packet present in the last line                             option header fields, start and SPI
``u_option_gate``
parser,                  1      the option stage holds a packet (``opt_present``)               decision fields: record length, insertion
``u_decision_gate``                                                                             offsets, word places, updated header bytes,
                                                                                                TTL, SPI, ``hist_en`` and ``bin_shift``
record builder,          3      the ``sop`` beat at stage 4, 5 or 6                             sampled time, time difference, transit delay
``g_time_clock[4:6]``                                                                           and the time fields
record builder,          1      ``dec_sop``                                                     held record fields with the node and interface
``u_record_gate``                                                                               IDs, word places, update SPI and bin
realigner,               1      ``dec_sop``                                                     insertion context, with the per-slice shift and
``u_context_gate``                                                                              keep selects
realigner,               1      a beat or the spill beat entering, or a beat held               first output stage, and the previous beat's
``u_merge_gate``                                                                                tail
realigner,               1      a beat entering or held                                         second output stage
``u_hold_gate``
realigner,               1      a beat entering or held, or the reset                           ``out_data`` and ``out_meta``
``u_out_gate``
histogram,               1      ``acc_req``                                                     fields of the software access
``u_access_gate``
histogram,               1      a reply entering or leaving, or the reset                       reply word
``u_reply_gate``
histogram, update,       3      ``upd_valid``, then the live flag of the stage before           SPI, bin, set and selects of the update stages
compare and slot gates
histogram,               4      the counter SRAM's write enable                                 forwarding word of that SRAM
``g_forward[0:3]``
histogram,               1      the clear sequencer running, or the reset                       clear address
``u_clear_gate``
pipe registers,          1      ``bus_req`` at the partition's port                             request write flag, address and data
``u_request_gate``
pipe registers,          5      a write of the word, or the reset                               ``NODE_ID``, ``NODE_ID_WIDE_HI``,
``g_word_clock[0:4]``                                                                           ``NODE_ID_WIDE_LO``, ``IF_ID``, ``MATCH``
pipe registers,          11     the counter's event, or the reset                               the event counters
``g_event_count[0:10]``
register bridge,         1      a crossing launched (``reg_clk``)                               write flag, address and data of the crossing
``u_launch_gate``
register bridge,         2      an access begun in the core half, and for the read data also    bus target, write flag, address and data, and
access and read data            a pipe's answer                                                 the core half's read data
gates
register bridge, time    8      a write to the register's offset, or for the snapshot a         ``INC_NS``, ``INC_FRAC``, ``SET_SEC_LO``,
register gates                  ``TOD_NS`` read, or the core reset                              ``SET_SEC_HI``, ``SET_NS``, ``SET_FRAC``,
                                                                                                ``ADJ_NS``, the snapshot
register fan-out,        4      a request to that pipe                                          that pipe's request copy
``g_request``
register fan-out,        4      that pipe's ``bus_ack``                                         that pipe's answer copy
``g_return``
=======================  =====  ==============================================================  ==============================================

The request gate of the pipe registers takes its enable from the ``bus_req`` port, which
the spine's bus fan-out drives straight from a register within half a period. All
other enables start at registers of their own level.

Registers on the free clock
---------------------------

==================================================  ===============================================================
Registers                                           Reason
==================================================  ===============================================================
packet port registers of data, metadata and         they sample their ports in each cycle, and their enable would
``empty``, the register port's input registers      be a port of the block (``in_valid``, ``reg_req``), whose input
in the bridge                                       delay leaves too little of the period for a gate
time samples of the input stage, time of day        the count changes in each cycle, and the counter's staged
counter, time delivery                              operands follow their inputs without an enable
``valid``, ``sop``, ``eop``, ``empty`` and ``err``  they must load in each cycle, so that an idle slot reads as
of the stages, the walk and lookup state, live      idle, and many of them drive the enables of the gates
flags, event pulses
histogram SRAM address and write data registers,    each enable is a priority chain of several conditions, too deep
forwarding addresses                                for a gate
``CTRL``, ``bus_ack``, ``bus_rdata``, the           fewer than eight bits under one enable, or loaded in each
bridge's handshake flags and register-domain        cycle
registers, the fan-out's request and
acknowledge flags
reset stages and synchronizers                      they must see every edge, so that a reset or a synchronized
                                                    signal passes in the stated number of cycles
scan lockup latches                                 inserted with the chains on the leaf clock that they join
==================================================  ===============================================================

Test enable
-----------

``scan_en`` is the test enable of all gates. In ``shift`` mode with ``scan_en`` at 1 all
gates are open, so all registers shift on ``scan_clk``. With ``scan_en`` at 0 each gate
follows its enable. Outside shift ``scan_en`` must be held low. A gate that it opens lets
its registers load in each cycle, and these registers have no hold multiplexer, so they
lose the values that the function relies on.


Floorplan
=========

Die and partitions
------------------

The top is wide and short, with the partitions in one row: W2, W1, spine, E1, E2. The
east partitions are the same layout placed MY, so their spine-facing edge is their west
edge. Packet data enters on the north edge and leaves on the south edge, at both levels.

==========================================  =================  ===============================================
Item                                        Size               Derivation
==========================================  =================  ===============================================
partition                                   114.9 x 230 um     SRAM columns of 210 um plus 10 um at each end,
                                                               width from utilization (below)
channels W2 to W1 and E1 to E2              9.9 um             capped at 12 um by the specification
spine                                       69.8 um            PLL halo of 45 um plus 12.4 um on each side
north and south bands                       15.1 um each       port buffers, clock trunk and east-west wiring
die                                         549.3 x 260.3 um   4 x 114.9 + 2 x 9.9 + 69.8 = 549.3,
                                                               230 + 2 x 15.1 = 260.3
==========================================  =================  ===============================================

With the origin at the south-west corner of the die, the partitions lie at x = 0, 124.85,
309.53 and 434.38 um and y = 15.12 um. The spine runs from x = 239.76 to 309.53 um, the
channels from 114.91 to 124.85 and from 424.44 to 434.38 um. The partitions' origins sit
on a 0.432 um grid in x and a 2.16 um grid in y, where both the top's M4 and M5 tracks and
its sites repeat, so each copy's pins land on the top's tracks and its rows on the top's
rows. A mirrored copy's origin lies 0.216 um off that grid, less its width's remainder, so
the east copies stand 0.24 um west of where the 70 um spine would put them. The floorplan
check holds every copy to this. The partition was widened from
the planned 100 um after its first placement (DR-9). The rows stop one row short of the
north and the south edge. A rail on the die edge would be half as wide as the others,
with half their via stacks to M7, under port buffers that switch in every cycle at line
rate.

Partition
---------

.. image:: images/oam_pipe_layout.png
   :width: 250
   :alt: routed partition with its SRAM columns, cells coloured by unit and its pins

The six SRAMs stand in two columns along the outer edge of the partition. Each column
holds one ``fakeram7_256x34`` (8.93 x 42.0 um) at its north end and two
``fakeram_256x128`` (16.72 x 84.0 um) below it, 42 + 84 + 84 = 210 um tall, centred in
the height from y = 10 to 220 um. The table ways sit at the north end, nearer the early
stages where the SPI becomes known. The outer column holds ``u_table_way0``,
``u_count0`` and ``u_count1`` from north to south, the inner column ``u_table_way1``,
``u_count2`` and ``u_count3``. Both macros have all their pins on one edge, on M4, so
every macro is placed MY in the west orientation to face the data path. Inside a core
margin of 1.08 um (four rows), the outer column lies at x = 1.08 to 17.80 um and the
inner column at x = 22.12 to 38.84 um, and the data path starts at x = 41.0 um.

The 4.32 um channel between the columns gives the pins of the outer column room to rise
to M5 and M6 and cross the inner column, whose obstruction stops at M4. Each
``fakeram7_256x34`` stands at the outer side of its column and leaves a 7.8 um strip in
front of its pins. Row pieces in the channel and in these strips are shorter than 10 um
and would hold no tap cell, so they are removed and the space carries wiring only. The
histogram logic lies between the inner column's pins and the data path, beside the SRAMs'
read and write pin groups. The data path fills the rest of the width, from x = 41.0 to
98.9 um, in stages from north to south, with the realigner's registers guided into a
band just above the output registers.

Utilization counts the macros, and the specification's limit is 50%:

=====================================================  ================
Quantity                                               Area
=====================================================  ================
partition, 100 x 230 um                                23,000 um2
at 50%                                                 11,500 um2
four ``fakeram_256x128``, 4 x 16.72 x 84.0 um          5,617.9 um2
two ``fakeram7_256x34``, 2 x 8.93 x 42.0 um            750.1 um2
left for standard cells                                5,132 um2
about 7,400 scan flops at 0.3645 um2 (``SDFHx1``)      2,697 um2
left for the other 17,600 cells                        2,435 um2, 0.138 um2 each
=====================================================  ================

At a width of 92 um the other cells would have had about 0.086 um2 each, and 50% was
exceeded after modest growth (about 52.8%). The first placement at 100 um filled 55.9%,
and the outline was set at RTL freeze from the routed partition's areas: 6,316.9 um2 of
standard cells and 6,368.0 um2 of SRAMs need a core of 25,370 um2 at 50%, which the
114.9 x 230 um outline (a core of 112.75 x 227.88 um) holds at 49.8%.

Spine and PLL
-------------

The PLL (25 x 25 um) is placed at the spine's centre, at (274.64, 130.22) um, with a 10 um
cell-free halo, so the keep-out is 45 x 45 um from x = 252.1 to 297.1 um and y = 107.7 to
152.7 um. Its LEF obstructs M1 to M7 over the whole macro, so no signal wiring crosses it
below M8. Its ``ref_clk`` and ``clk_out`` pins are on its north edge and its ``enable``,
``cfg`` and ``lock`` pins on its south edge, all on M5.

The PLL splits the spine, which keeps 12.4 um on each side of the halo (69.8 - 45 = 24.8 um).
The register port pins lie on the south edge, the time pins of the partitions at the
north end of their spine-facing edges and the bus pins at the south end. The plan put
the time-of-day counter north of the PLL and the register bridge south of it, which
would have needed a register stage between the bridge's time registers and the counter.
The spine is placed without regions, and the placement follows the data flow on its own
(picture below, cells coloured by unit, from ``make doc/images/oam_stamper_spine.png``):

* the register bridge (496 registers) and the bus fan-out (320) sit south of the PLL,
  between the register port pins and the bus pins,
* the time-of-day counter (302 registers) sits beside the bridge, whose time registers
  are its only writers, so the load, adjust and increment paths are short,
* the time fan-out carries the count north past the PLL in its first stage (50 of its
  62 first-stage registers north of the PLL), and its per-pipe copies stand at the
  inner partitions' time pins and in the north band for the outer partitions.

The count thus crosses the PLL once, between two registers of the fan-out, through the
strips beside the halo. Each strip has about 800 vertical tracks (M3, M5 and M7 at 36,
48 and 64 nm pitch), against the 62 bits of the count, the core reset copies,
``scan_clk`` and the scan links. No region and no extra register stage is needed.

.. image:: images/oam_stamper_spine.png
   :width: 300
   :alt: placed spine with its cells coloured by unit, the PLL and its halo

Bands, channels and pins
------------------------

The north band carries the top's packet input pins above each pipe, the port buffers,
the core clock trunk and the time signals to W2 and E2. The south band carries the
packet output pins, their buffers and the register bus to W2 and E2. A 15 um band has
about 960 horizontal tracks (M2, M4 and M6), against about 80 wires running east-west on
either side of the spine, and room for the 586 port buffers of each pipe.

Time reaches W1 and E1 directly across their spine-facing edges, and W2 and E2 through
the north band and the 10 um channels. The register bus does the same through the south
band. A channel has about 640 vertical tracks against about 160 wires (time, bus, reset
and scan for one outer partition). Its rows are too short for tap cells, so it carries
wiring only, and the repeaters stand in the bands. The route from the spine registers to
the far corner of an outer partition is about 205 ps at the slow corner against the
457 ps budget of those ports (an estimate).

==============================  ==============================================  ===================================
Partition edge (west            Ports                                           Pins
orientation)
==============================  ==============================================  ===================================
north                           ``clk`` at x = 50 um, packet inputs             585 packet pins on M5 over the data
                                                                                path, two tracks (96 nm) apart
south                           packet outputs                                  586 pins on M5, each below its input
spine-facing, north end         ``time_sec``, ``time_ns``                       62 pins on M4
spine-facing, middle            ``rst_n``, ``scan_en``, ``scan_in``,            18 pins on M4
                                ``scan_out``
spine-facing, south end         register bus                                    80 pins on M4
==============================  ==============================================  ===================================

Packet bytes run from west to east, byte 0 first, so each input bit and its output bit
share one x and the data flows straight south.

Layers
------

Partitions route on M1 to M6 and the top on M1 to M7. M7 crosses the partitions north to
south only, so every east-west connection of the top uses the bands or the spine. M8 and
M9 carry power.


Clocking
========

The core clock tree is rooted at the core clock mux just north of the PLL halo. A trunk
runs up the spine to the north band, where a balanced tree splits about 155 um to each
side to branch points above the two channels (x = 119.9 and 429.6 um) and then 62 um to a
tap above each partition's ``clk`` pin (x = 57.5, 182.3, 367.2 and 492.1 um). A branch at the same level
feeds the spine registers, and a tap at the same level drives ``core_clk_out``. Each
partition has its own tree from its ``clk`` pin. The equal-length, centre-rooted trunk
follows the H-tree topology described in Synchronization and Power Integrity Issues in
3-D ICs, section II.

Port budgets count from the mean clock arrival at the registers, so insertion delay
cancels at both levels. The top's mean counts only the spine registers, so the top tree
balances the spine registers against each partition's pin arrival plus its internal
insertion delay, within the 30 ps clock offset of the budgets. The ``core_clk_out``
branch is balanced the same way against the partitions' port registers. The skew through
the hierarchy is held to 100 ps. The register clock has a small tree in the south spine.
The top's tree builder cannot see the partitions' registers, so it aims the spine
registers 38 ps after each partition's ``clk`` pin plus the insertion delay that the
partition's timing model gives (the mean of its shortest and longest clock path). That
estimate puts the partitions' registers about 27 ps earlier than they are, so in flat
timing, which times both levels with their own parasitics and takes each level's mean
over its registers, the spine sits within a few ps of the partitions, well inside the
30 ps of the budgets. Flat timing reports this offset for each partition, mode and
corner beside its 30 ps budget and fails when it is exceeded. The measured skew, offset
and ``core_clk_out`` phase are in the README, from the run named there.

The clock gates stand inside the trees of both levels, and the trees are balanced
through them, so that gated and free registers arrive together. This matters most at the
packet outputs, whose data registers are gated while ``out_valid``, ``out_sop`` and
``out_eop`` are not, and all of them must stay near the mean arrival that the port
budgets count from. After global placement each gate is moved to the centre of its
registers. In the partition each SRAM gate stands beside its macro and drives a clock
buffer at the macro's clock pin, and the tree builder balances the gates with their
subtrees against the free flops. At the top the subtree below each spine gate is built
first, and the spine and register trees are then built to reach each gate earlier by the
delay of its subtree. The top's mean arrivals count the registers behind the gates and
leave the gates themselves out. The hierarchy skew, the 30 ps offset between the levels
and the ``core_clk_out`` phase keep their limits. A timer can lose the registers behind a
gate whose enable or test enable is held constant, so the CI placement check and flat
timing fail on any register without a timed check, in both modes.


Timing budgets
==============

The targets hold at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation on
cells and nets, and hold is also checked at the fast corner. The SRAM views are
characterized at the typical corner only, so their cells carry 10% derates in place of
5%. The core period is 6400/7 = 914.29 ps, with 27 ps of setup and 8 ps of hold
uncertainty.

==============================  =========  =====================================================================
Budget                          Value      Derivation
==============================  =========  =====================================================================
top north input delay           370 ps     specification, leaves 914 - 370 - 27 = 517 ps to the first register
top south output delay          455 ps     specification, leaves 914 - 455 - 27 = 432 ps from the last register
band crossing                   25 ps      port buffer and about 15 um of wire in the band
clock offset between levels     30 ps      spine registers against partition registers, held by the top tree
partition north input delay     425 ps     370 + 25 + 30, leaves 462 ps inside the partition
partition south output delay    510 ps     455 + 25 + 30, leaves 377 ps inside the partition
partition time and bus ports    457 ps     50% of the period each way, spine registers launch and capture
partition reset and scan ports  457 ps     50% of the period each way, registered at the spine and, for the
                                           reset, again at the partition's pin
register port                   2.0 ns     specification, of the 4.0 ns ``reg_clk`` period each way
scan ports                      5.0 ns     50% of the ``scan_clk`` period each way, ``shift`` mode
PLL ``enable`` and ``cfg``      4.0 ns     one ``reg_clk`` period, ``set_max_delay`` from the reg registers
clock-domain crossings          914 ps     one core period, without clock latency and without a hold check
skew through the hierarchy      100 ps     specification
==============================  =========  =====================================================================

The minimum delays of the partition's ports follow the fastest arrival that the top
gives each port group at FF in flat timing, counted from the partition's own mean clock
arrival, and rounded down to leave at least 4 ps. They replace the 0 ps that the
partition first assumed, which made it add hold delay that the top's wires already
give. The top's own ports keep 0 ps.

==============================  ==========  ==========  ==================================================
Partition port group            func        shift       Fastest arrival from the top at FF (func, shift)
==============================  ==========  ==========  ==================================================
packet inputs                   5 ps        -15 ps      10.4 ps, -10.0 ps: port buffer and band wire
time                            15 ps       0 ps        23.3 ps, 4.6 ps: fan-out register and route
bus inputs                      20 ps       0 ps        29.5 ps, 10.8 ps: fan-out register and route
``rst_n``                       20 ps       0 ps        26.8 ps, 8.2 ps: reset register and route
``scan_en``, ``scan_in``        0 ps        0 ps        held by the top in func, 5.9 ps in shift
bus outputs (minimum output)    -8 ps       0 ps        the return registers take hold up to 11.1 ps after
                                                        the partition's mean arrival in func
packet and scan outputs         0 ps        0 ps        the top's loads need no more
==============================  ==========  ==========  ==================================================

In shift the spine's registers lead the partitions' by 4 to 6 ps at FF, and the top's
input budgets count from the spine's reference register with the early derate and
without common-path credit, so the packet inputs can reach a partition 10 ps before its
mean arrival. The partition's flow therefore repairs hold in both modes on its extracted
wires. The arrivals above are from flat timing of run t3, and flat timing checks the
minimums in all four places on every run. The top's hold repair on routed wires pads only
the ends that miss its 2 ps margin and adds nothing where the margin is already met
(record g3). That repair sees each partition through its timing view, which holds only
the partition registers' own hold, so it does not keep these minimums. A stage after
routing (``make top-budget``) therefore times both levels flat on the routed top and
pads every partition input that arrives less than 1 ps after its minimum, in any mode
and corner, with a hold repair of its own. The margin covers the stage's own rerouting,
which lowered the other inputs' margins by at most 0.51 ps (record i1).

The two levels fit together exactly: 370 + 25 + 30 + 462 + 27 = 914 ps on the input side
and 455 + 25 + 30 + 377 + 27 = 914 ps on the output side. Every partition input goes
straight into a register, with at most one gate before it, and every output comes
straight from a register, so the partition's own share is mostly wire. The time and bus
routes to the outer partitions (about 205 ps) fit the 457 ps side of the spine with the
30 ps offset and the launching register. An earlier partition output budget of 480 ps
left only 25 ps for the band and the offset together, so a partition that met it could
miss the top's 455 ps.

The crossings keep a maximum-delay bound, because each qualified crossing relies on its
data arriving before the request or acknowledge that it travels with has passed its
synchronizer. Every timing exception has its reason written beside it in the
constraints. The packet ports are also given against ``core_clk_out`` in the
Integration notes.


Power and IR drop
=================

The block has two supplies and a shared ground: ``VDD`` for the cells and SRAMs,
``VDDPLL`` for the PLL, and ``VSS``. Partitions have M1 and M2 rails and M5 and M6 straps,
with the M6 straps as supply pins. The top adds M7 straps that join the partitions' M6
pins and an M8 and M9 mesh fed at bump locations on a grid of about 50 um. The core
straps stop at the PLL halo. ``VDDPLL`` has its pins on M7 over the PLL and is fed from
two bump points directly above it through M8 and M9.

The drops of the two levels add, as the drops of stacked planes add in the resistive
model of Synchronization and Power Integrity Issues in 3-D ICs, section III. The
specification's 3% per rail is therefore shared out:

================================  ==========  ===================================================
Share                             Limit       At 0.63 V
================================  ==========  ===================================================
partition grid, M6 pins to cells  1.0%        6.3 mV
top grid, bumps to partition      2.0%        12.6 mV
pins and spine cells
total per rail                    3.0%        18.9 mV
``VDDPLL``, bumps to PLL pins     2.0%        12.6 mV
================================  ==========  ===================================================

The PLL draws 4 mW at 0.63 V, 6.35 mA, so 2% allows 12.6 mV / 6.35 mA = 1.98 ohm from
the bumps to its pins, or about 4.0 ohm for each of the two feeds in parallel.

The SRAM power for IR analysis is 5 mW per ``fakeram_256x128`` and 1.5 mW per
``fakeram7_256x34``, 23 mW per partition (36.5 mA at 0.63 V) and 92 mW for the four.
These rest on the abstract SRAM models and are estimates. The logic power comes from the
activity of the bench's workload run, through the sign-off power check at the slow corner.
The power check and the static IR analysis take the run's line-rate window, the 1000
cycles in which all four pipes take a beat in each cycle, and the whole-run figure is given
beside the window's. The window's times, the reason for it and the power goals are in
the Integration notes, section Power.

At most 35% of the cells of each level are SLVT cells, to hold down leakage.


Design for test
===============

Each partition has 8 scan chains and the spine 4, on ``scan_in[35:0]`` and
``scan_out[35:0]``. Pipe k uses bits 8k+7 to 8k, the spine bits 35 to 32. At about 7,400
flops per partition a chain holds about 925 flops and shifts in about 9.3 us at 100 MHz
(an estimate). After the floorplan every flip-flop is swapped for the scan flop of the
same size and threshold voltage. The chains themselves are planned, to be stitched by
location after the first global placement, and until then the RTL ties ``scan_out``
low. ``scan_en`` also opens the clock gates (section Clock gating).


Implementation rules
====================

The RTL is SystemVerilog, one module per file, named after its module, with one
statement per line. Registers are written in ``always_ff`` on the rising edge of the
free clock or of the gated clock of a ``clock_gate`` wrapper, and a register that needs a
reset uses a synchronous active-low one, except the reset synchronizers, which assert
asynchronously. SRAMs, clock gates, clock muxes, the clock output buffer and
synchronizers stand behind wrappers. No instance overrides a parameter, so
``PARSE_WINDOW_BYTES`` keeps its default. The RTL has no ``initial`` block, system task
or tool-specific conditional, and it lints clean, with waivers only for the unused scan
inputs. Scan ports stand in the RTL with their outputs tied low until the chains are
stitched.

The top instances are ``u_pll``, ``u_clock_reset``, ``u_tod_counter``, ``u_time_fanout``,
``u_reg_bridge``, ``u_bus_fanout`` and the four partitions. The register bridge holds the
address and data of a crossing stable while its request is up. Only the request, the
acknowledge and the core half's busy flag pass synchronizers, and the address, data, tag
and read data travel as qualified signals beside them.


Verification
============

The reference model (``tb/oam_ref_pkg.sv``) and one self-checking testbench
(``tb/oam_stamper_tb.sv``, top ``oam_stamper_tb``) are written from this specification.
The testbench drives all four pipes and the register port, and serves the partition
level through the instance ``dut.u_pipe_w1``. It has these runs:

==========================  =============================================================================
Run                         Content
==========================  =============================================================================
``+test=workload``          sustained traffic on all pipes, the throughput and latency figures, the
                            activity for power
``+test=formats``           packet formats, every trace type, the option behind 26 empty TLVs at byte 126
                            and behind mixed-length TLVs, every TLV jump from the lower to the upper half
                            of beats 0 and 1 on every pipe, later options, malformed, unsupported and
                            overflow options, the update condition, ``NODE_ID``, ``NODE_ID_WIDE_HI``,
                            ``NODE_ID_WIDE_LO`` and ``MATCH`` written while a packet passes, and
                            ``MATCH`` = 0 against a TLV whose next start lies past the packet's end
``+test=histogram``         table loads, counts past 2 in one bin, ``HIST_CLEAR`` and the forwarding
                            register, back-to-back traced packets on one SRAM, software against updates,
                            every bin shift s on both sides of its lowest and highest bin boundary, at
                            2^s - 1 ns and at the largest delay, ``bin_shift`` written in a stream
                            of traced packets, and ``CTRL`` written while a packet passes and flipped
                            between ``stamp_en`` and ``hist_en`` in a stream of traced packets
``+test=framing``           gaps, stray beats, ``sop`` inside a packet, the spill beat with and without
                            its idle cycle
``+test=time``              time-of-day increment, load and adjustment against packets in flight
``+test=core_reset``        ``core_rst_n`` alone in mid-traffic and an access in the first cycle after it,
                            with ``bin_shift`` back at 0 after every core reset
``+test=reg_reset``         ``reg_rst_n`` alone in mid-traffic and in a pipe read, with the core domain,
                            its traffic and its configuration carried through, and an access in the first
                            cycle after it
``+test=both_resets``       both resets together at their minimum length, with the PLL kept running
``+test=crossing_resets``   each reset alone and both together in each cycle of a transfer between clocks
``+test=pll``               the PLL turned off and on again through the register port with accesses
                            while it is unlocked, a register reset while software holds it off, and the
                            reference stopped during a pipe read
``+test=scan_clock``        the clock muxes in ``shift`` mode
``+test=counters``          the event counters past 2^17 on pipe W1, from short traced packets sent back to
                            back, so that the spill beats are dropped and counted
==========================  =============================================================================

The bench builds the top at its one window of 128 bytes. ``make bench-window`` builds
``oam_pipe`` alone (top ``oam_window_tb``) at the windows of ``WINDOWS``, 160 and 190
bytes by default, where the record and at 190 the option header reach beat 3, and checks
every output beat, the latency and the counters against the model at the same window.

The project's own RTL runs take the clock gate cell from its model
(``sim/ICGx1_ASAP7_75t_R.sv``, with the cell's ports and its latch), and the sign-off
command takes the cell's behaviour from its Liberty view.

Every run starts from power-on, in which the PLL must lock and the core reset must end
without a register write. The testbench then stops the PLL and starts it again with a
configuration, except in ``shift`` mode.

The workload run prints four figures, counted at the top's pins over the measured window
of every pipe:

===================================  =====================================================================  ==================
Figure line                          Meaning                                                                Goal
===================================  =====================================================================  ==================
``FIGURE beats_per_kcycle N``        output beats per pipe per 1000 cycles with a beat offered every cycle  at least 1000
``FIGURE traced_per_kcycle N``       stamped packets per pipe per 1000 cycles, one-beat traced packets      at least 500
                                     each followed by one idle cycle
``FIGURE latency_max_cycles N``      longest ``sop`` latency, north pins to south pins                      at most 12
``FIGURE latency_min_cycles N``      shortest ``sop`` latency                                               equal to the longest
===================================  =====================================================================  ==================

The sign-off command checks the testbench on the RTL and on the synthesized and final
netlists from three random starts and from all ones, so the resets are exercised from
random start states. It also checks coverage, mutants, equivalence, clock-domain
crossings, timing in both modes at the slow and fast corners with extracted parasitics,
port budgets, electrical rules, placement, routing, the power grid, static IR drop, DRC
and LVS, at each level. The project's own scripts cover the rest:

=======================================  ======================================================================
Check                                    Content
=======================================  ======================================================================
``scripts/partition_utilization.tcl``    utilization of the placed partition, SRAMs counted, in CI
``scripts/channel_widths.tcl``           widths of the channels between the partitions at the top, in CI
``scripts/pll_halo.tcl``                 no cell within the PLL halo, and no signal wire below M8 over the
                                         PLL once routed, in CI
``scripts/floorplan_targets.tcl``        keep-outs, pin sides, macro orientation, routing layers and scan
                                         chains of a placed design, in CI
``scripts/slvt_share.py``                SLVT share of the cells over both levels, in CI
``make scan-shift``                      shift simulation through every chain of a placed netlist
``make reset-xcheck``                    four-state simulation of the top in which no control output is
                                         unknown after reset
flat timing, skew through the            planned with the clock trees and routing: flat timing across both
hierarchy, ``core_clk_out`` phase,       levels in both modes at the slow and fast corners, skew through the
total IR drop per rail                   hierarchy, the offset of ``core_clk_out`` against the mean arrival at
                                         the port registers, and the partition's and top's drops added per rail
=======================================  ======================================================================

No figure in this specification is a measured result. The results of these checks are
recorded with the runs that produced them.
