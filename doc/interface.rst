Orrisroot-XDE interface
=======================

The block has three interfaces: the seed stream from the dispatcher, the
result stream back to it, and an AXI4-Lite register port for the host. The
two streams run on ``core_clk``, the register port on ``ctl_clk``. Scan ports
are used only by test. This page gives everything that can be seen at the
ports, fully enough to verify the block from them.

Ports
-----

All ports are single-bit unless a range is given. Every output is driven
directly from a flop.

======================  =========  =========  ==============================================
Port                    Direction  Clock      Function
======================  =========  =========  ==============================================
``core_clk``            in         --         core clock, 1.25 ns
``ctl_clk``             in         --         control clock, core_clk divided by two, rising edges aligned
``core_rst_n``          in         core_clk   synchronous reset of the core domain, active low
``ctl_rst_n``           in         ctl_clk    synchronous reset of the control domain, active low
``seed_data[255:0]``    in         core_clk   seed stream beat
``seed_valid``          in         core_clk   seed beat valid
``seed_ready``          out        core_clk   seed beat accepted when high with seed_valid
``res_data[127:0]``     out        core_clk   result
``res_valid``           out        core_clk   result valid
``res_ready``           in         core_clk   result accepted when high with res_valid
``axil_awaddr[11:0]``   in         ctl_clk    write address
``axil_awvalid``        in         ctl_clk
``axil_awready``        out        ctl_clk
``axil_wdata[31:0]``    in         ctl_clk    write data
``axil_wstrb[3:0]``     in         ctl_clk    byte strobes
``axil_wvalid``         in         ctl_clk
``axil_wready``         out        ctl_clk
``axil_bresp[1:0]``     out        ctl_clk    OKAY (0) or SLVERR (2)
``axil_bvalid``         out        ctl_clk
``axil_bready``         in         ctl_clk
``axil_araddr[11:0]``   in         ctl_clk    read address
``axil_arvalid``        in         ctl_clk
``axil_arready``        out        ctl_clk
``axil_rdata[31:0]``    out        ctl_clk    read data
``axil_rresp[1:0]``     out        ctl_clk    OKAY (0) or SLVERR (2)
``axil_rvalid``         out        ctl_clk
``axil_rready``         in         ctl_clk
``scan_en``             in         both       scan shift enable, 0 in functional mode
``scan_in[7:0]``        in         both       chain inputs; chains 0 to 5 core_clk, 6 and 7 ctl_clk
``scan_out[7:0]``       out        both       chain outputs
======================  =========  =========  ==============================================

A transfer on any valid/ready pair happens at a rising edge of its clock at
which both signals are high. ``seed_valid`` and ``res_valid`` follow the usual
rule: once raised, valid and data hold until the transfer. The block never
lowers ``res_valid`` or changes ``res_data`` before the transfer. The block
does not depend on the dispatcher holding ``seed_valid``, but a beat that is
withdrawn before it is accepted is simply not taken.

Seed stream
-----------

One seed is 129 beats: a record beat, then 128 window beats that alternate
between the reference window and the query window, reference first.

=================  ==================================
Stream beat        Contents
=================  ==================================
0                  seed record
1, 3, ..., 127     reference window, beats 0 to 63
2, 4, ..., 128     query window, beats 0 to 63
=================  ==================================

Seed record
~~~~~~~~~~~

=============  ======================================================
Bits           Field
=============  ======================================================
``[23:0]``     seed ID, returned in the result
``[39:24]``    start score of the right extension, signed
``[55:40]``    start score of the left extension, signed
``[255:56]``   not used
=============  ======================================================

A start score of -32,768 is read as -32,767.

Windows
~~~~~~~

Each window holds 4,096 bases at a nibble per base, in genome order. Window
beat ``k`` carries bases ``64k`` to ``64k+63``, base ``64k+m`` in bits
``[4m+3:4m]``. The seed point lies between base 2,047 and base 2,048. The
right extension uses bases 2,048 to 4,095 (offset 1 is base 2,048) and the
left extension uses bases 2,047 down to 0 (offset 1 is base 2,047). The same
layout holds for the reference and the query window.

The low three bits of a nibble are the base code: A=0, C=1, G=2, T=3, N=4.
Codes 5 to 7 score as N. Bit 3 is ignored.

Loading
~~~~~~~

The block holds two window banks. While one seed extends from one bank, the
next seed loads into the other. A seed is extended once all 129 of its beats
are accepted and written, in the order in which the seeds arrived.

Each window beat is written into its memory at 64 bits a cycle, so the block
accepts at most one reference beat and one query beat every four cycles. The
record and the reference beats share one beat buffer, and the query beats have
another. A buffer takes a beat four or more cycles after its previous window
beat, and the first reference beat may follow its record in the next cycle. A
record also needs a free bank. Outside a core reset (section Resets), each
beat is accepted at the first edge at which it is offered and these rules
allow it.

At full rate one seed takes 257 cycles of the stream: the record beat and 256
cycles for the window beats. A seed offered without gaps into a free bank is
taken at exactly that rate, whether or not the other bank is extending, unless
its record beat is accepted in the cycle right after the previous seed's last
beat. Reference beat ``k`` of such a seed is accepted ``4k + 1`` cycles after
its record beat, query beat ``k`` one cycle later (``4k + 3`` cycles after the
record beat in the exception), and the next record beat 257 cycles after this
one.

A bank is freed when its seed's result is loaded into the result register.
Only a record beat ever waits for a bank. While both banks are taken, the next
record beat waits with ``seed_ready`` low, and it is accepted in the cycle
after the load that frees a bank, or later if its beat buffer is not yet free.
On an idle result port the cycle after that load is one cycle before the
result is offered. With ``res_ready`` held low the block
therefore takes four whole seeds (one result offered, one in the result
register and one in each bank) and holds back the record beat of the fifth
until a result is taken.

Result
------

One 128-bit result is sent for every seed, in seed order.

==============  ==========================================================
Bits            Field
==============  ==========================================================
``[23:0]``      seed ID
``[39:24]``     best score of the right extension, signed
``[55:40]``     best score of the left extension, signed
``[67:56]``     right query end offset (0 to 2,048)
``[79:68]``     right reference end offset (0 to 2,048)
``[91:80]``     left query end offset
``[103:92]``    left reference end offset
``[105:104]``   right stop reason
``[107:106]``   left stop reason
``[127:108]``   extension cycles, from the extension start to the
                result-register load (saturates at 1,048,575)
==============  ==========================================================

Offsets count bases from the seed point, so offset 0 on both axes is the seed
point itself and its score is the start score. Stop reason 1 means the band
became empty (the X-drop ended the extension). Stop reason 2 means the strip
that holds query offset 2,048 was finished. Codes 0 and 3 are not used.

The result is taken from the seed ID latched when the extension starts and
from the best score and position of each direction. The extension cycles
field is exactly the seed-to-result count that the reference model gives
(see the specification, section Cycle timing).

The result unit has two registers in series: the result register, which the
core loads, and the output register, which drives ``res_data`` and
``res_valid``. A result moves from the result register to the output register
in any cycle in which the output register is empty or is being emptied by a
transfer, so a result loaded at the end of cycle ``c`` is offered from cycle
``c+2`` when the port is idle. An extension only starts when the result
register is empty, so its result is never held back and the extension cycles
field does not depend on ``res_ready``. Back-pressure on ``res_ready`` instead
delays the start of later seeds. When the result register is full and a
loaded seed waits for it, a transfer at edge ``T`` moves the waiting result to
the output register, and the seed starts in the cycle that ends at ``T + 1``.

Registers
---------

Addresses are byte addresses. Every register is 32 bits wide and word
aligned, and the low two address bits are ignored. Writes honour
``axil_wstrb``. Reserved bits read as zero. An access to an address not in the
table gets SLVERR, reads then return zero, and writes change nothing. A write
to a read-only register (ID, STATUS and the counters) is answered OKAY and
changes nothing. A write to COMMIT commits only when byte strobe 0 is set and
bit 0 is 1, and any other write to it is answered OKAY and does nothing. Reads
have no side effects, and no register clears on a read or a write.

=========  ==========  ====  ==================================================  ===============
Address    Name        Type  Fields                                              Reset value
=========  ==========  ====  ==================================================  ===============
``0x000``  ID          RO    [7:0] NUM_PE, [31:8] 0x584445                       0x584445nn
``0x004``  COMMIT      WO    [0] write 1 to commit the staged set; reads zero    --
``0x008``  STATUS      RO    see below                                           --
``0x010``  XDROP       RW    [14:0] X                                            50
``0x014``  GAP         RW    [7:0] gap open, [15:8] gap extend (unsigned)        0x0000_0106
``0x020``  SUB0        RW    substitution bytes 0 to 3                           see below
``0x024``  SUB1        RW    substitution bytes 4 to 7
``0x028``  SUB2        RW    substitution bytes 8 to 11
``0x02C``  SUB3        RW    substitution bytes 12 to 15
``0x030``  SUB4        RW    substitution bytes 16 to 19
``0x034``  SUB5        RW    substitution bytes 20 to 23
``0x038``  SUB6        RW    [7:0] substitution byte 24
``0x040``  SEEDS       RO    results loaded into the result register             0
``0x044``  CYCLES      RO    sum of the extension cycles of those results        0
``0x048``  CELLS       RO    sum over strips of NUM_PE x W (see Throughput)      0
``0x04C``  STRIPS      RO    strips finished                                     0
=========  ==========  ====  ==================================================  ===============

Substitution byte ``5q + r`` (q the query code, r the reference code, both 0
to 4) is the signed score of that pair, in bits ``[8b+7:8b]`` of register
``SUBn`` where ``b`` is the byte number modulo 4. The reset matrix scores a
match of two of A, C, G and T as +2, a mismatch of two of them as -3, and any
pair with N as -1.

STATUS bits, with ``S`` and ``R`` the cycles of the specification, section
Cycle timing:

=====  ==========================================================
Bit    Meaning
=====  ==========================================================
0      core domain in reset or starting up
1      an extension is running (cycles ``S + 1`` to ``R``)
2      a loaded seed is waiting to be extended (from the first cycle in
       which its bank is fully loaded to its cycle ``S``)
3      the output register holds a result (res_valid)
=====  ==========================================================

The counters are 32 bits wide and wrap. They live in the core domain and are
read directly, since the clocks are synchronous. SEEDS and CYCLES step at the
edge that loads a result into the result register. STRIPS and CELLS step
during the extension, before its result is loaded, so whenever STATUS shows no
extension running the four counters agree with the results loaded since the
last core reset.

Parameter sets
~~~~~~~~~~~~~~

XDROP, GAP and SUB0 to SUB6 are staging registers, and reads of them return
the staged values. Writing them changes nothing in the core. A commit copies
the whole staged set into the committed set at the ctl_clk edge that accepts
the write, and leaves the staging registers as they are. The committed set
cannot be read and shows only in the results.

Each seed takes as its working set the committed set as it stood just before
the edge that ends its start cycle (cycle ``S`` of the specification, section
Cycle timing), and keeps it for both directions. A change of the committed
set at that edge or later, by a commit or by a control reset, applies from the
next seed on. So a commit accepted while an extension runs leaves that
extension alone, a commit accepted at the edge that ends a start cycle applies
to the seed after it, and a commit accepted while the core domain is in reset
applies to the first seed after the reset.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The write channel takes one write at a time: ``axil_awready`` and
``axil_wready`` are raised together once both ``axil_awvalid`` and
``axil_wvalid`` are high, and the response follows on the B channel. The read
channel takes one read at a time, independently of writes.

Outside a control reset, a channel raises its ready at the first ctl_clk edge
that samples its request (both valids, for a write) while no response of that
channel is waiting or the waiting one is taken at that edge. The request is
accepted at the next edge, and ``axil_bvalid`` or ``axil_rvalid`` rises at
that accepting edge.

A read returns the register as it stood just before the ctl_clk edge that
accepts it. Whatever changes at that edge is seen by later reads only, be it a
write or a commit accepted at the same edge, a counter step or a change of
STATUS in the core. For a read that meets another event at one edge this
gives:

====================  ======================  ===============================
Read of               At the same edge        The read returns
====================  ======================  ===============================
a staging register    a write to it           the value from before the write
COMMIT                a commit                zero
a staging register    a commit                the staged value
a read-only register  a write to it           its current value
SEEDS or CYCLES       a result-register load  the count without that result
====================  ======================  ===============================

Resets
------

Each reset is synchronous, active low, and sampled by its own clock. It is
registered once next to its pin, and that copy resets the domain a cycle after
the pin. The ready outputs of a domain are cleared straight from the pin, so
that no transfer is accepted by logic that is in reset.

Edges are counted below in the domain's own clock. ``E`` is the first edge at
which the pin is sampled low, and ``H`` the first at which it is sampled high
again. The ready outputs are cleared at ``E`` and the rest of the domain at
``E+1``, so at ``E+1`` every other output still holds its value from before the
reset, and a result or a response can still be taken there.

Core reset alone (``core_rst_n`` low):

- ``seed_ready`` is low at every edge from ``E+1`` to ``H+2`` and high at
  ``H+3``, once the core has taken the committed set. This also holds at
  power-up, with both resets released together. A beat offered in the
  first cycles after the reset is held back, not lost.
- The window banks are emptied. Every seed being loaded or extended and every
  result not transferred by ``E+1`` is dropped, and ``res_valid`` is low from
  ``E+2`` until the result of a seed sent after the reset.
- The counters clear and STATUS becomes 0x1 (core in reset) at ``E+1``, and
  STATUS bit 0 clears at ``H+1``. Reads accepted from ``E+2`` to ``H+1``
  therefore return zero counters and STATUS 0x1.
- A beat accepted at ``E`` or earlier belongs to a dropped seed, even a record
  beat, and the first beat accepted after ``E`` is taken as the record beat of
  a new seed. The dispatcher must therefore withdraw an interrupted seed during
  the reset and start again from a record (see the integration notes).
- The control domain is not affected. Registers keep their values and AXI
  transactions carry on.

Control reset alone (``ctl_rst_n`` low):

- ``axil_awready``, ``axil_wready`` and ``axil_arready`` are low at every
  ctl_clk edge from ``E+1`` to ``H+1``. A write or read offered at ``H+1`` is
  accepted at ``H+2``.
- ``axil_bvalid`` and ``axil_rvalid`` are low from ``E+2``, so a response not
  taken by ``E+1`` is dropped. A write accepted at ``E`` is undone by the
  reset.
- The staged and the committed sets take their reset values at ``E+1``. A seed
  whose start cycle ends at that edge or earlier keeps the old set, and later
  seeds take the reset set (section Parameter sets).
- The core domain is not affected. A running extension finishes with the set
  it started with, a held result stays offered, and the core goes on taking and
  extending seeds with the reset set while ``ctl_rst_n`` is held low.

Scan
----

Scan inserts eight chains. Chains 0 to 5 hold the core_clk flops and chains 6
and 7 the ctl_clk flops. In shift mode both clocks run at 10 ns in phase and
``scan_en`` is high. The scan outputs are stitched after synthesis; in the RTL
they are tied low.

``scan_en`` must stay low in functional mode. While it is high every clock gate
is open and, in the netlist, every flop shifts, so the state of both domains
and every output are undefined. After ``scan_en`` has been high, both resets
must be applied and the parameter set written and committed again before any
seed is sent.

What was run
------------

Each rule above on two requests that meet, on bank loading and on the reset
edges is checked by a run of the Orrisroot-XDE testbench (sections Runs,
Commit meetings and Resets of its description):

- the AXI4-Lite table of section AXI4-Lite behaviour by ``register_meetings``
  and ``axi``;
- section Parameter sets by ``axi`` (a commit inside an extension and at the
  edge that ends a start cycle), ``core_reset`` (a commit during the reset)
  and ``reset_meetings`` (a control reset at and one edge before the end of a
  start cycle);
- section Loading by ``banks``;
- section Resets by the reset monitors, which run in every run, and by
  ``core_reset``, ``ctl_reset`` and ``reset_meetings``; ``scan_en`` followed
  by both resets by ``reset_meetings``;
- the result port timing by the bench's check on every result, and the seed
  stream's acceptance times by ``banks``.

Every check of the three meeting runs and of the reset monitors' release edges
fails on its planted fault (section Planted faults of the testbench
description). All eleven runs passed on the RTL and, in gate-level simulation,
on the synthesised and the final netlists, in run 016, the release run of 1.0
(the README's section Release 1.0). Release 1.1's testbench adds a twelfth
run, ``+cases=r24``; every result field and port behaviour above is the same in
both releases, and only the extension cycles of a seed whose stream reaches
column 2,048 early differ.

Not run: no rule is proved formally; both clocks are simulated in phase, so
the 25 ps of skew that the chip may leave between them is covered only by
the timing constraints; the counters' wrap at 2^32 and the cycle-count
saturation are not reached; ``scan_out`` is not judged by the bench (the scan
chains are flushed by the project's own scan shift simulation of the final
netlist).
