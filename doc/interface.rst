=================================================
OAM telemetry stamper: interface specification
=================================================

The block exchanges packets with the router on four 512-bit pipes, takes configuration
and histogram reads through one register port on its own clock, and receives its clocks,
resets and test signals at the spine. Inside the block each partition reaches the spine
through a time port and a register bus. The function behind the ports is given in the
specification.


Top-level ports
===============

The ports of ``oam_stamper`` are listed below with ``k`` the pipe number 0 to 3 (W2, W1,
E1, E2, instances ``u_pipe_w2``, ``u_pipe_w1``, ``u_pipe_e1`` and ``u_pipe_e2``). Input and
output delays count from the mean arrival of the port's clock at the registers behind
the port.

==================================  ===  =====  ================  =========================  ===============================================
Port                                Dir  Width  Edge              Timing                     Function
==================================  ===  =====  ================  =========================  ===============================================
``ref_clk``                         in   1      north, spine      clock, 6.4 ns              PLL reference (156.25 MHz)
``core_rst_n``                      in   1      north, spine      asynchronous               core reset, active low
``core_clk_out``                    out  1      north, spine      forwarded ``core_clk``     phase reference of the packet ports
``in<k>_valid``                     in   1      north, above k    ``core_clk``, 370 ps       beat valid
``in<k>_sop``, ``in<k>_eop``        in   1      north, above k    ``core_clk``, 370 ps       first and last beat of a packet
``in<k>_empty``                     in   6      north, above k    ``core_clk``, 370 ps       unused bytes of the ``eop`` beat, else 0
``in<k>_data``                      in   512    north, above k    ``core_clk``, 370 ps       packet bytes, byte 0 in bits 511:504
``in<k>_meta``                      in   64     north, above k    ``core_clk``, 370 ps       ingress ns (63:32), queue depth (31:8),
                                                                                             port (7:0)
``out<k>_valid``                    out  1      south, below k    ``core_clk``, 455 ps       beat valid
``out<k>_sop``, ``out<k>_eop``      out  1      south, below k    ``core_clk``, 455 ps       first and last beat of a packet
``out<k>_err``                      out  1      south, below k    ``core_clk``, 455 ps       with ``eop``: gap or dropped spill beat
``out<k>_empty``                    out  6      south, below k    ``core_clk``, 455 ps       unused bytes of the ``eop`` beat, else 0
``out<k>_data``                     out  512    south, below k    ``core_clk``, 455 ps       packet bytes
``out<k>_meta``                     out  64     south, below k    ``core_clk``, 455 ps       metadata of the beat, 0 on a spill beat
``reg_clk``                         in   1      south, spine      clock, 4.0 ns              register port clock
``reg_rst_n``                       in   1      south, spine      asynchronous               register domain reset, active low
``reg_req``                         in   1      south, spine      ``reg_clk``, 2.0 ns        access request
``reg_we``                          in   1      south, spine      ``reg_clk``, 2.0 ns        1 for a write
``reg_addr``                        in   16     south, spine      ``reg_clk``, 2.0 ns        word address
``reg_wdata``                       in   32     south, spine      ``reg_clk``, 2.0 ns        write data
``reg_ack``                         out  1      south, spine      ``reg_clk``, 2.0 ns        one-cycle acknowledge
``reg_rdata``                       out  32     south, spine      ``reg_clk``, 2.0 ns        read data, 0 while ``reg_ack`` is low
``scan_clk``                        in   1      south, spine      clock, 10 ns               shift clock
``scan_mode``                       in   1      south, spine      static                     1 selects ``scan_clk`` for every register
``scan_en``                         in   1      south, spine      ``scan_clk``, 5.0 ns       shift enable and test enable of the clock
                                                                                             gates, low outside shift
``scan_in``                         in   36     south, spine      ``scan_clk``, 5.0 ns       chain inputs, pipe k on 8k+7 to 8k,
                                                                                             spine on 35 to 32
``scan_out``                        out  36     south, spine      ``scan_clk``, 5.0 ns       chain outputs, low until the chains are
                                                                                             stitched
==================================  ===  =====  ================  =========================  ===============================================

The packet and register delays are the maximum delays. The minimum input and output
delays are 0 at every port. In ``shift`` mode only the scan ports and ``scan_clk`` are
timed. The packet ports are also given against ``core_clk_out`` in the Integration
notes.


Partition ports
===============

The ports of ``oam_pipe`` are named for the west orientation, in which the spine-facing
edge is the east edge. In the east partitions, placed MY, it is the west edge.

========================================  ===  =====  ========================  ==============  ===============================================
Port                                      Dir  Width  Edge                      Timing          Function
========================================  ===  =====  ========================  ==============  ===============================================
``clk``                                   in   1      north, centre             clock           ``core_clk``, or ``scan_clk`` in ``shift``
``rst_n``                                 in   1      spine-facing, middle      457 ps          synchronous reset, active low
``in_valid``, ``in_sop``, ``in_eop``      in   1      north                     425 ps          as ``in<k>_*``
``in_empty``                              in   6      north                     425 ps
``in_data``                               in   512    north                     425 ps
``in_meta``                               in   64     north                     425 ps
``out_valid``, ``out_sop``, ``out_eop``,  out  1      south                     510 ps          as ``out<k>_*``
``out_err``
``out_empty``                             out  6      south                     510 ps
``out_data``                              out  512    south                     510 ps
``out_meta``                              out  64     south                     510 ps
``time_sec``                              in   32     spine-facing, north end   457 ps          time-of-day seconds [31:0]
``time_ns``                               in   30     spine-facing, north end   457 ps          time-of-day nanoseconds
``bus_req``, ``bus_we``                   in   1      spine-facing, south end   457 ps          register bus request pulse and write flag
``bus_addr``                              in   13     spine-facing, south end   457 ps          pipe register address
``bus_wdata``                             in   32     spine-facing, south end   457 ps          write data
``bus_ack``                               out  1      spine-facing, south end   457 ps          one-cycle acknowledge
``bus_rdata``                             out  32     spine-facing, south end   457 ps          read data, 0 while ``bus_ack`` is low
``scan_en``                               in   1      spine-facing, middle      457 ps          shift enable and test enable of the clock
                                                                                                  gates
``scan_in``                               in   8      spine-facing, middle      457 ps          chain inputs
``scan_out``                              out  8      spine-facing, middle      457 ps          chain outputs, low until stitched
========================================  ===  =====  ========================  ==============  ===============================================

Every input goes straight into a register, with at most one gate before it, and every
output comes straight from a register. ``bus_req`` also drives the enable of the clock
gate of the pipe's request registers, and ``scan_en`` the test enable of the partition's clock
gates. ``time_sec`` and ``time_ns`` show in cycle n the time-of-day counter of
cycle n-3, the same in all four pipes.


Packet interface
================

A beat is taken in every cycle in which ``valid`` is high, and there is no backpressure.
The sender must keep ``valid`` high from ``sop`` to ``eop`` and must leave one idle cycle
after each packet that carries a matching TLV that starts within the parse window. A
packet of one beat has ``sop`` and ``eop`` in the same beat. ``empty`` is 0 on every beat
but the ``eop`` beat.

Each output beat leaves exactly the pipe's latency after its input beat, as the
specification gives it for each ``PARSE_WINDOW_BYTES`` in section Latency and
throughput, and idle input slots stay idle at the output. The one exception is the
spill beat of a grown packet, which leaves in the output slot of the idle cycle after
the packet. While ``out_valid`` is low, ``out_sop``, ``out_eop``, ``out_err``,
``out_empty``, ``out_data`` and ``out_meta`` are zero. ``out_err`` is only ever high together with ``out_eop``. The outcomes of framing
errors and a missing idle cycle are given in the specification, section Error cases.


Register port
=============

Protocol
--------

The register port runs on ``reg_clk`` and carries one access at a time.

1. The requester raises ``reg_req`` together with ``reg_we``, ``reg_addr`` and, for a
   write, ``reg_wdata``, and holds all four stable until it samples ``reg_ack`` high.
2. The port answers each access with exactly one ``reg_ack`` pulse of one cycle, unless a
   register reset cuts the access.
   ``reg_rdata`` carries the read data in that cycle and is 0 for a write and in every
   cycle in which ``reg_ack`` is low.
3. With ``reg_req`` held, the port ignores it at the edge that samples ``reg_ack`` and
   takes the next access at the following edge. A requester that samples ``reg_ack``
   high at edge a may therefore keep ``reg_req`` high and present the next access after
   edge a. That access has e = a+1 in the notation below, so a register-domain access
   that follows at once is acknowledged at edge a+3.

An access that completes in the register domain (``PLL_CTRL``, ``STATUS``, every other
spine address outside 0x100 to 0x1FF, targets 5 to 7, and a core-target access rejected
on arrival) is acknowledged in the second cycle. If the first rising edge that samples
``reg_req`` high is edge e, ``reg_ack`` is sampled high at edge e+2. Any other access
starts its crossing into the core domain at edge e+1, or later while an earlier crossing
is still draining, and takes longer. While ``reg_rst_n`` is high and ``reg_clk`` runs,
every access is acknowledged within 250 ``reg_clk`` cycles, which covers a wait for an
earlier pipe access to drain and a pipe access of 400 core cycles.

Address map
-----------

``reg_addr`` is a word address. Bits 15:13 select the target.

========  ================  ==========================================================================
[15:13]   Target            Handling
========  ================  ==========================================================================
0         spine             offsets 0x100 to 0x1FF in the core domain, every other offset in the
                            register domain
1 to 4    pipe 0 to 3       core domain, ``bus_addr`` = ``reg_addr[12:0]``
5 to 7    none              read 0, writes ignored, acknowledged in the register domain
========  ================  ==========================================================================

Spine registers
---------------

The register-domain registers are reset by ``reg_rst_n`` and the core-domain registers
by the core reset. Unlisted spine addresses read 0 and ignore writes, in the domain given
by the address map. A write to a read-only register is ignored, and a read of the
write-only ``TOD_CMD`` returns 0. Unused bits read 0.

======  ==============  ======  ======  ==============  =================================================================
Offset  Name            Domain  Access  Reset           Fields
======  ==============  ======  ======  ==============  =================================================================
0x000   ``PLL_CTRL``    reg     rw      0x1             [0] enable, [7:4] cfg, driven to the PLL's ``enable`` and ``cfg``
0x001   ``STATUS``      reg     r, w1c  0               [0] ``pll_lock``, the PLL lock synchronized into ``reg_clk``.
                                                        [1] ``core_reset``, 1 while ``core_rst_n`` is low or the lock is
                                                        low, set at once and cleared two ``reg_clk`` edges after the
                                                        pipes and the bridge's core half leave reset. [8] ``REJECTED``, sticky, set by a rejected or aborted
                                                        access, cleared by writing 1 to bit 8
0x100   ``TOD_NS``      core    r       0               nanoseconds, and the read captures seconds and fraction of the
                                                        same cycle into the snapshot
0x101   ``TOD_SEC_LO``  core    r       0               snapshot seconds [31:0]
0x102   ``TOD_SEC_HI``  core    r       0               [15:0] snapshot seconds [47:32]
0x103   ``TOD_FRAC``    core    r       0               snapshot fraction
0x108   ``INC_NS``      core    rw      0               [7:0] nanoseconds added each cycle
0x109   ``INC_FRAC``    core    rw      0xEA0EA0EA      fraction added each cycle, 2^-32 ns units
0x110   ``SET_SEC_LO``  core    rw      0               staged seconds [31:0]
0x111   ``SET_SEC_HI``  core    rw      0               [15:0] staged seconds [47:32]
0x112   ``SET_NS``      core    rw      0               [29:0] staged nanoseconds, below 10^9
0x113   ``SET_FRAC``    core    rw      0               staged fraction
0x114   ``ADJ_NS``      core    rw      0               signed nanosecond offset, magnitude below 10^9
0x118   ``TOD_CMD``     core    w       none            [0] load the staged time, [1] add ``ADJ_NS`` with the carry into
                                                        the seconds. Both act within three core cycles of the write, and
                                                        [0] wins when both are set
======  ==============  ======  ======  ==============  =================================================================

``PLL_CTRL`` resets to 0x1, so the PLL starts during the register reset without a write,
and a later register reset leaves a running PLL and the core clock alone. Software stops
the PLL by writing 0 to ``enable`` and starts it again by writing 1. ``cfg`` returns to 0
at every register reset.

The seconds wrap modulo 2^48. A staged nanosecond value of 10^9 or more and an offset
whose magnitude is 10^9 or more are outside this specification. A load sets the counter
to the staged time exactly. An adjustment adds the offset and the increment of that
cycle. ``INC_NS``, ``INC_FRAC`` and ``ADJ_NS`` also take effect within three core cycles
of their write. Every one of these writes has taken effect before it is acknowledged.

Pipe registers
--------------

The pipe registers are reset by the core reset. Unlisted addresses read 0 and ignore
writes, and every access is acknowledged. Unused bits read 0. The event counters are
32 bits wide, wrap, and clear on a core reset only.

=====================  =======================  ======  ===========  ====================================================================
Address                Name                     Access  Reset        Fields
=====================  =======================  ======  ===========  ====================================================================
0x000                  ``CTRL``                 rw      0x3          [0] ``stamp_en``, [1] ``hist_en``, [2] ``parity_invert``, under
                                                                     which table writes store inverted parity for tests,
                                                                     [6:4] ``bin_shift``, the scale of the delay bins
0x001                  ``NODE_ID``              rw      0            [23:0] node ID short
0x002                  ``NODE_ID_WIDE_HI``      rw      0            [23:0] node ID wide [55:32]
0x003                  ``NODE_ID_WIDE_LO``      rw      0            node ID wide [31:0]
0x004                  ``IF_ID``                rw      0            [15:0] egress interface ID
0x005                  ``MATCH``                rw      0x010000     [15:0] MD class, [23:16] TLV type of the trace option
0x006                  ``HIST_CLEAR``           w, r    busy         any write starts the counter clear, read [0] busy, which is
                                                                     also 1 during the clear that follows a core reset
0x008                  ``PKT_IN``               r       0            packets taken in (every ``sop``)
0x009                  ``PKT_TRACED``           r       0            records inserted
0x00A                  ``OPT_LATER``            r       0            packets with a later matching TLV in the window
0x00B                  ``TRACE_UNSUPPORTED``    r       0            unsupported trace type or NodeLen
0x00C                  ``TRACE_OVERFLOW``       r       0            records that did not fit
0x00D                  ``MALFORMED``            r       0            malformed options
0x00E                  ``SPILL_DROP``           r       0            spill beats dropped
0x00F                  ``FRAME_ERR``            r       0            framing errors, as the specification counts them
0x010                  ``HIST_MISS``            r       0            table misses
0x011                  ``HIST_PARITY``          r       0            table parity errors
0x012                  ``HIST_DROP``            r       0            updates dropped
0x400 + 0x100w + i     ``TABLE``                rw      0            way w, index i: read {set[7:0], tag[23:0]}. A write stores the
                                                                     32 bits with valid = 1 and even parity
0x600 + 0x100w + i     ``TABLE_FLAGS``          r, w    0            read [1] parity, [0] valid. Any write invalidates the entry
                                                                     by storing all zero
0x1000 + 16s + b       ``HIST``                 r       0            counter of bin b in set s, writes ignored
=====================  =======================  ======  ===========  ====================================================================

A write to ``HIST_CLEAR`` while a clear runs is acknowledged and has no further effect.
Release 1.0 lacks ``bin_shift``, so its ``CTRL`` [6:4] read 0 and ignore writes, and its
delay bins are those of ``bin_shift`` = 0.

Pipe register bus
-----------------

Inside the block the spine drives the pipe register bus on ``core_clk``, with the same
number of register stages to every pipe. ``bus_req`` is a one-cycle pulse with
``bus_we``, ``bus_addr`` and ``bus_wdata`` valid in that cycle. The pipe answers with
exactly one one-cycle ``bus_ack`` pulse, carrying ``bus_rdata`` (0 for a write), at
least 1 and at most 400 cycles after ``bus_req``. At most one request is outstanding.
``bus_rdata`` is 0 in every cycle in which ``bus_ack`` is low.


Requests that meet
==================

Each row gives the outcome where two requests can reach one address or resource, or
states that their order is free. A register access is taken to happen between its
``reg_req`` and its ``reg_ack``. A slot is a cycle in which an SRAM is neither read nor
written by an update or by the clear sequencer.

====================================  ==========================================================================================
Requests                              Outcome
====================================  ==========================================================================================
software read of a counter against    The read takes the first free slot of its counter SRAM. It returns the counter as written
updates of that word                  by every update whose write cycle came before the read, and never a partial or stale
                                      forwarded value. The order against an update in flight is free. If no slot is free
                                      within two cycles, the read takes the next update's slot and that update is dropped and
                                      counted in ``HIST_DROP``
two updates on one counter SRAM one   the later update is dropped and counted in ``HIST_DROP``
cycle apart (missing idle cycle)
update against the forwarding         an update that follows the last write to the same word uses the forwarding register, and
register                              any clear or core reset in between invalidates it, so the update reads the SRAM
software table write or read against  The access takes a cycle without a lookup, under the same two-cycle rule as a counter
a lookup                              read. A lookup sees the whole old or the whole new entry. Every packet whose ``sop``
                                      reaches the top's north pins after the write's ``reg_ack`` uses the new entry, and
                                      packets already in the pipe may use either
``HIST_CLEAR`` against updates        updates in flight when the command arrives finish first and are erased. Updates that
                                      arrive from the command until the clear ends are dropped and counted in ``HIST_DROP``.
                                      The first update after the clear counts from zero
table or counter access against a     the access waits until the clear ends, and then reads 0 or a count from updates after
clear                                 the clear. The answer still comes within the 400-cycle bound
``TOD_CMD`` against the delivered     The command acts in the core domain before its ``reg_ack``. Every packet whose ``sop``
time                                  reaches the north pins after ``reg_ack`` carries the new time base, and packets at the
                                      pins between ``reg_req`` and ``reg_ack`` may carry either. The seconds, nanoseconds and
                                      delay of one record always come from one counter value
``TOD_NS`` snapshot against later     the snapshot holds the seconds and fraction of the ``TOD_NS`` read until the next
reads                                 ``TOD_NS`` read, so a read of ``TOD_NS`` followed by the other three is consistent
configuration writes (``CTRL``,       Each write is atomic. Every packet whose ``sop`` reaches the north pins after the
``NODE_ID``, ``NODE_ID_WIDE_HI``,     write's ``reg_ack`` uses the new value, and packets in the pipe may use either. A packet
``NODE_ID_WIDE_LO``, ``IF_ID``,       takes each register once, so every field and decision of one packet sees one value of
``MATCH``) against packets            it. A record may combine old and new halves of the wide node ID, which are two
                                      registers, so software changes it while ``stamp_en`` is 0
event counter read against an event   the order is free, and the read returns a value that the counter held
in the same cycle
register access against a core reset  see Resets below
or the loss of the PLL lock
====================================  ==========================================================================================


Resets
======

Each reset port is asserted asynchronously and may change at any time. Its release is
synchronized in its own domain by a two-stage synchronizer. Edges are counted below from
the first rising edge of the named clock after the event, and each count can be one
higher when a synchronizer's first stage resolves late.

Each reset alone and both together
----------------------------------

====================================  ==========================================================================================
Event                                 Effect
====================================  ==========================================================================================
``core_rst_n`` falls                  ``STATUS.core_reset`` reads 1 at once. From then every core-target access is rejected,
                                      and an access in its crossing is aborted unless its acknowledge has already been
                                      taken. The spine's core logic enters reset at the third ``core_clk`` edge. Every
                                      pipe, the bridge's core half and the bus fan-out enter it at the fourth, because each
                                      pipe registers its reset once more at its boundary, so each pipe still moves three
                                      more cycles of traffic before its outputs go to zero. The time-of-day counter, its increment, every configuration register and every
                                      counter return to their reset values, and every forwarding register is invalidated. The PLL, ``PLL_CTRL``, ``STATUS.REJECTED`` and
                                      ``core_clk_out`` are not affected
``core_rst_n`` rises                  The spine's time-of-day logic leaves reset at the twelfth ``core_clk`` edge, because
                                      the release is held for eight cycles after the synchronizer. The pipes, the bridge's
                                      core half and the bus fan-out leave it at the thirteenth. The first beat taken is
                                      the one captured at the fourteenth edge, and beats before the first ``sop`` are
                                      dropped. The clear sequencer then zeroes all six SRAMs of each pipe in 256 cycles,
                                      during which updates are dropped and counted and table and counter accesses wait.
                                      ``STATUS.core_reset`` clears at the second ``reg_clk`` edge after the pipes' release,
                                      so the register port takes no core-target access while the bridge's core half or a
                                      pipe is still in reset, and no access or time-of-day write is lost
``reg_rst_n`` falls                   The register domain enters reset at the first ``reg_clk`` edge. From then the port
                                      acknowledges nothing, ``STATUS.REJECTED`` is cleared and ``PLL_CTRL`` returns to 0x1, so
                                      ``enable`` is 1 and ``cfg`` is 0. An enabled PLL keeps running, so ``core_clk``,
                                      ``core_clk_out``, the core domain and its traffic are not affected. A PLL that software
                                      had disabled is enabled at that edge and restarts as below. An access in flight gets no
                                      acknowledge. A core-target access whose crossing had started is still performed in the
                                      core domain and its result is discarded, and one whose crossing had not started is not
                                      performed
``reg_rst_n`` rises                   The register domain leaves reset at the second ``reg_clk`` edge and takes requests from
                                      the third. With the PLL running through the reset, every access is served as before it.
                                      After a restart of the PLL, core-target accesses are rejected until the PLL has locked and
                                      the core reset has ended
PLL enabled after a stop              Lock rises 16 ``ref_clk`` cycles (102.4 ns) after the enable and ``core_clk`` starts with
(``PLL_CTRL.enable`` written 1,       the core reset asserted. The first three edges of the restarted clock still move the
or a register reset)                  pipes' old state, so beats in flight when the clock stopped can leave. The reset
                                      reaches the spine's time-of-day logic at the third edge and the pipes, the bridge's
                                      core half and the bus fan-out at the fourth, and they leave it as after a
                                      ``core_rst_n`` release, if ``core_rst_n`` is high
both resets together                  as ``core_rst_n`` alone for the core domain and as ``reg_rst_n`` alone for the register
                                      domain. An enabled PLL keeps running, so ``core_clk`` does not stop. If software had
                                      disabled the PLL, the core domain leaves reset after the PLL has locked and ``core_rst_n``
                                      has risen, whichever comes later
PLL lock lost (``ref_clk`` stops or   as a ``core_rst_n`` assertion, except that ``core_clk`` and ``core_clk_out`` stop at once
``PLL_CTRL.enable`` written 0)        and the core registers hold their state until the clock restarts
====================================  ==========================================================================================

A packet cut by a reset never gets its ``eop`` downstream, and the receiver must abandon
it at the next ``sop``.

Register accesses around a core reset
-------------------------------------

======================================  ===========================================================================================
Case                                    Outcome
======================================  ===========================================================================================
core-target access while                acknowledged at once (edge e+2) with data 0, and ``STATUS.REJECTED`` is set. The access
``STATUS.core_reset`` is 1 or the       is not performed
lock is low
core reset or loss of lock while a      The access ends in exactly one of two ways. If the register domain has not yet taken the
core-target access crosses              core domain's acknowledge, the access is acknowledged with data 0 and ``REJECTED`` is set.
                                        Otherwise it completes normally. It is never replayed, and a write that was performed
                                        is erased by the reset
``reg_rst_n`` while a core-target       no acknowledge. The core domain completes the access if its crossing had started, discards
access crosses                          the result and returns to idle. It is never replayed, so a write cut by the reset may or
                                        may not have taken effect
access in the first cycle after         rejected if ``STATUS.core_reset`` still reads 1 when it is sampled, performed otherwise.
``core_rst_n`` rises                    A performed access to a table or counter waits for the clear
access in the first cycle after         held by the requester and served from the third ``reg_clk`` edge. A core-target access is
``reg_rst_n`` rises                     performed if the PLL ran through the reset, and rejected while a PLL that the reset enabled
                                        still locks
``PLL_CTRL`` or ``STATUS`` access       served in the register domain, with or without the core clock
without lock
access to targets 5 to 7                served in the register domain at any time outside a register reset
======================================  ===========================================================================================

The register domain waits for an idle core half only before it launches a new crossing.
Its view of the core half is cleared by the core reset as synchronized into ``reg_clk``,
which is asserted while the lock is low, so a crossing abandoned by a stopped clock never
blocks the port.

No transfer into logic in reset
-------------------------------

=============================  ======================================================================================
Port                           Rule
=============================  ======================================================================================
register port                  acknowledges nothing from the first ``reg_clk`` edge of a register reset until the
                               second edge after its release
register port, core targets    rejected while ``STATUS.core_reset`` is 1, which it reads until the second ``reg_clk``
                               edge after the pipes and the bridge's core half have left reset
packet inputs                  discarded during a core reset and until the first ``sop`` after it
pipe register bus              no ``bus_req`` reaches a pipe in reset. The bridge's core half and the bus fan-out
                               enter and leave reset in the same cycles as the pipes, one cycle after the spine's
                               time-of-day logic, so they issue nothing while a pipe is in reset
time-of-day writes             the time registers are in the bridge's core half, so they hold their reset values,
                               with no load or adjust, until the pipes leave reset, and a time write is rejected
                               until ``STATUS.core_reset`` clears
PLL ``enable`` and ``cfg``     held at 1 and 0 during a register reset, so an enabled PLL keeps running
=============================  ======================================================================================

Minimum reset length
--------------------

``core_rst_n`` and ``reg_rst_n`` must each be held low for at least 16 ``reg_clk``
cycles (64 ns), with ``reg_clk`` running, and for ``core_rst_n`` with the PLL locked so
that ``core_clk`` runs. Without lock the core reset is held in any case until the lock
returns. The length covers every clock, pipeline and handshake that the resets clear:

==================================================  ====================================  ==================
Chain that must finish while the reset is held      Steps                                 Longest
==================================================  ====================================  ==================
core reset to every spine and pipe register         synchronizer assertion, two stages,   4 core cycles,
                                                    the pipe's boundary stage             3.7 ns
time delivery, which has no reset, flushed by the   counter cleared, three stages         6 core cycles,
cleared counter                                                                           5.5 ns
abort of a crossing: the register domain drops its  one ``reg_clk`` edge, two core        6.7 ns
request and the core half sees it                   stages, one late resolution
register domain reset, ``PLL_CTRL`` at its reset    one ``reg_clk`` edge                  4 ns
value
==================================================  ====================================  ==================

The longest chain is 6.7 ns, so 64 ns covers it more than nine times over and holds each
synchronizer input steady for many cycles of the clock that samples it. The minimum is
70 ``core_clk`` cycles and 10 ``ref_clk`` cycles long. The release then takes at most
three cycles of each synchronizer's clock (12 ns in ``reg_clk``). The minimum does not have to
cover the PLL's relock or the 256-cycle clear, which run after the release with their
ports closed as stated above.


Test ports
==========

``scan_mode`` selects the clock of all registers, and ``scan_en`` selects whether the
scan flops shift and whether the clock gates are forced open:

=============  ===========  ======================  ====================  ========================================
``scan_mode``  ``scan_en``  Register clocks         Clock gates           Registers
=============  ===========  ======================  ====================  ========================================
0              0            ``core_clk``,           follow their enables  functional operation
                            ``reg_clk``
0              1            not allowed
1              1            ``scan_clk``            all open              every chain shifts by one flop in each
                                                                          ``scan_clk`` cycle
1              0            ``scan_clk``            follow their enables  the scan flops take their functional
                                                                          inputs
=============  ===========  ======================  ====================  ========================================

``scan_en`` must be held low whenever ``scan_mode`` is 0. The registers behind a clock
gate have no hold multiplexer, so a gate that ``scan_en`` opens makes them load in each
cycle, and they lose the values that the function keeps in them. The scan flops would
also take their scan inputs.
