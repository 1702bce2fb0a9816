Reedmace-XBAR specification
===========================

Reedmace-XBAR is the vault request crossbar of the memory cube's logic die and the
cube's only request path. Four host links deliver request packets, and the block
stores each packet in a virtual output queue (VOQ) of its link, matches links to the
16 vaults once per core cycle with iSLIP, and moves each packet across a 4x16 crossbar
into a flop queue at its vault's port. Responses return through another block. The
design is one flat level, ``reedmace_xbar``, hardened on ASAP7 at 900 MHz with 16 SRAM
macros.

What the block does at its ports and registers is given in the *Reedmace-XBAR
interface* document, which the testbench is written from. Where the two differ, the
interface document is right.


Data flow
---------

A flit enters the input register of its link ingress at the south pins. The ingress
decodes the header, computes the vault from the address, and writes the flit into the
link's four macros at the next free slot of the queue for that vault. At the packet's
tail the queue's committed packet count steps by one and crosses to ``clk_core`` in
Gray code. The allocator sees the new packet, matches the link to the vault when the
vault's pool covers the packet, and holds the connection for the packet's length. The
read side of the link reads one flit per cycle from the macros, and the flit crosses
the die on one of four 131-bit read-data buses to the crossbar multiplexer of its vault
column. From the crossbar register it passes through the output queue, whose last entry
drives the vault port. The read pointer crosses back to the link in Gray code, and the
freed slots become link credits.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 8 24 50

   * - unit
     - copies
     - clock
     - contents
   * - ``lnk_ingress``
     - 4
     - ``clk_lnki``
     - Input register at the pins, header decode and hash, framing checks, SRAM write
       control, speculative and committed pointers, committed packet counts,
       head-length store, read-pointer synchronizers, HASH_SEL copy, credit return
   * - ``voq_ram``
     - 16
     - both
     - Wrapper around one ``fakeregfile_128x64`` macro
   * - ``voq_read``
     - 4
     - ``clk_core``, read-side gate
     - Packet-count synchronizers (ungated), read pointers, SRAM read control, read
       data register, Gray read pointers back to the link, flush control
   * - ``allocator``
     - 1
     - ``clk_core``, ungated
     - Registered request state, reservation, 16 grant arbiters of 4 inputs, 4 accept
       arbiters of 16 inputs, connection hold to the tail flit
   * - ``credit_pool``
     - 16
     - ``clk_core``, ungated
     - Count of slots held by the vault, pool value and the flags that it covers 1 to 5
       flits, overflow check
   * - ``vault_port``
     - 16
     - ``clk_core``, vault group gate
     - 4:1 crossbar multiplexer, crossbar register, ``OQ_DEPTH`` output-queue entries,
       credit input flop (ungated)
   * - ``vault_counters``
     - 1
     - ``clk_core``, ungated
     - The 16 packet counters
   * - ``ctl_regs``
     - 1
     - ``clk_ctl``
     - AXI4-Lite slave, HASH_SEL, INIT_CREDITS, error status, read access to the
       packet counters
   * - ``core_reset``
     - 1
     - ``clk_core``
     - Core reset synchronizer and the hold and acknowledge sequence with the links
   * - ``clock_ctrl``
     - 1
     -
     - Scan multiplexers at every root, the ``clk_ctl`` divider and gate, the eight
       regional gates, ``ctl_phase``

SRAMs, clock gates, clock multiplexers and synchronizers are placed behind wrappers
(``voq_ram``, ``clk_gate``, ``clk_mux``, ``sync_2ff``, ``sync_reset``). Because no ASAP7
scan flop has an asynchronous reset, all flops outside the reset and data synchronizers
have a synchronous reset.


Packets and queues
------------------

The packet format, vault select, link credits, framing rules and pools are specified
in the *Reedmace-XBAR interface*, sections Packets, Link port and Vault port, and are
not repeated here.

Each link has 16 queues of 16 slots. Queue q owns slots 16q to 16q+15. Bank b (macros
2b and 2b+1) holds slots 128b to 128b+127, and macro 2b+h holds bits 64h to 64h+63, so
slot s is word s[6:0] of bank s[7]. For each queue the link side keeps a speculative
slot pointer (5 bits with wrap), a committed slot pointer at the slot after the last
committed packet, and a committed packet count (5 bits). The head-length store holds 16
entries of 3 bits per queue, indexed by the packet count modulo 16 and written with the
header. The core side keeps a read slot pointer per queue.

Only the committed packet count crosses to the core, in Gray code and one code per
tail, however long the packet is. A multi-flit commit of a slot pointer would change
several Gray bits on one edge. The core finds each packet's length in the head-length
store, which it reads only behind the crossed count. The read pointer crosses back in
Gray code, one step per flit read. A bad packet is removed by rewinding the speculative
pointer to the committed pointer.

The link credit window is bounded by the free slots of the fullest queue because the
host does not know which queue its next flit will enter. Under uniform traffic each
queue holds under one flit on average, and the window stays far above the credit loop
of a few link cycles.

For each queue the allocator keeps a request state of a waiting flag, the head length
and the next length. The waiting flags, the link and vault busy flags and the
round-robin pointers are all registered, and each pointer is kept as the mask of the
positions at or after it. Each pool holds the slots its vault has taken and shows
INIT_CREDITS less that number, together with registered flags that it covers 1, 2, 3, 4
and 5 flits. The allocator picks the flag by head length. The loop of request, mask,
grant, accept, pointer update and next request therefore starts from flops and closes
inside the allocator in one cycle. The registered waiting flag costs one cycle of
latency, because a new commit is seen one cycle after its count has crossed.

The reservation rule in the interface replaces two earlier rules. The first reserved a
vault only for the link named by the grant pointer. With a slow vault and an
empty pool, that rule let a stream of one-flit packets from one link pass a five-flit
head packet of another for ever, because the pointer kept moving past the waiting link
(DR-15). The rule now takes the first waiting link at or after the pointer. The second
rule reserved the vault only while the pool did not cover that link's head. The Murphi
model of the allocator found that this reservation lapses when the pool reaches the
head's length in a cycle in which the waiting link is reading a packet for another
vault. The next link in the order then takes the vault, the pointer moves past the
waiting link, and the pattern can repeat without bound (DR-20). The vault therefore
also stays reserved while the first waiting link is connected to another vault. Under
one-flit traffic no link is held when a match is made, and the line rate is not
affected.


Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1
   :widths: 58 14 28

   * - step
     - clock
     - cycles
   * - input register, then decode, hash and slot address
     - link
     - 2
   * - SRAM write, with the tail's committed count at the same edge
     - link
     - 1
   * - packet-count synchronizer (2 flops) and the phase to the first core edge
     - core
     - up to 3
   * - packet count register, waiting flag, then match
     - core
     - 3
   * - SRAM read address, then read data register
     - core
     - 2
   * - crossbar register at the vault column
     - core
     - 1
   * - output queue, the last entry drives the port
     - core
     - ``OQ_DEPTH``

The three link steps take 3 x 1.28 ns = 3.84 ns, or 3.5 core cycles. The core steps
add 9 + ``OQ_DEPTH`` cycles at the worst phase. The uncontended latency is therefore at
most 12.5 + ``OQ_DEPTH`` core cycles, which is 13.5 at the chosen ``OQ_DEPTH`` of 1 and
15.5 at the largest value of 3, inside the limit of the interface. The table counts the
input register as a whole link cycle, so the sum is about one link cycle above a
measurement taken from the edge that samples the flit. The largest value measured by
the testbench's latency run is the figure that counts. With the RTL at commit b954c9f
and ``OQ_DEPTH`` = 1, that run measured 12 core cycles.

The output queue is a shift pipeline, and each flit passes through all of its entries in
order. There is no back-pressure from a vault, because the pool already holds the
slots.


Memories
--------

Each link has four ``fakeregfile_128x64`` macros (128 words of 64 bits, separate read
and write clocks, 8.36 x 33.6 um, every pin on one long edge in M4). The write clock is
``clk_lnki``, and the read clock comes from the link's read-side gate. A slot is read
only after its committed packet count has crossed, and rewritten only after its read
pointer has crossed back, so a read and a write never meet on one word. Because the
PDK's Verilog model of the macro has the wrong ports, the project uses a model written
with the macro's pin names.

The macro has only a typical Liberty view (218 ps clock to output, 50 ps setup and
hold), and sign-off applies a 10% derate to it. Every figure below that rests on this
view is an estimate and is marked so. On the read path the derated clock to output is
about 240 ps (estimate), which leaves about 770 ps of the 1,076 ps after uncertainty for
the wire to the read data register and its setup (estimate).


Clocks
------

.. list-table:: Clock targets
   :header-rows: 1
   :widths: 62 38

   * - target
     - limit
   * - insertion delay, ``clk_core`` and link clocks
     - 350 ps
   * - insertion delay, ``clk_ctl``
     - 420 ps
   * - skew in each domain
     - 80 ps
   * - trunk arrival spread over the eight regional gates
     - 30 ps
   * - ``clk_core`` flops behind regional gates
     - at least 60%
   * - gate enables
     - meet setup at the gate's propagated clock

``clk_core`` enters at the southwest corner. After its scan multiplexer, a planned trunk
routed on M6 and M7 with a double-width rule runs to the die's centre and branches as
an H-tree to eight regional gates with equal trunk length. Gates G0 to G3 drive vaults
4g to 4g+3 and sit at the centroid of each group's flops. Gates G4 to G7 drive the read
side of each link and sit beside that link's macros. The allocator stays ungated.

A valid bit and the vault group travel with each read from the match through the read
address and read data registers. Vault-group gate g (G0 to G3, for vaults 4g to 4g+3) is
enabled while any of those stages of any link, or the crossbar register or an
output-queue entry of one of its four vault ports, holds a flit for group g. Read-side
gate G4+i (G4 to G7) is enabled while the match, read address or read data stage of link
i holds a flit. Both kinds are also enabled while the core is in reset, because their
flops have synchronous resets, and a read-side gate also while its link is flushed. In
every other cycle its enable is low and the gate is closed. Each enable is formed from
registered valid bits and has no register of its own. It therefore rises in the cycle of
the match, one cycle ahead of the first load, and it is already low in the first core
cycle in which none of its stages holds a flit, because the edge that ends the last
cycle with a flit clears the last valid bit and no later edge is needed. You can check
this at the ports. A flit is owed from the link cycle in which the host sends its
packet's tail until a vault port drives it. If the last flit owed to group g is driven
at its vault port in core cycle t, the enable of gate g must be low from cycle t+1. If
the last flit owed from link i is driven in cycle t, the enable of gate G4+i must be low
from cycle t-``OQ_DEPTH``, in which that flit is in the crossbar register. The core
leaves reset before any link returns its first credit after ``rst_core_n``, because an
ingress returns credits only once it has seen the core leave reset. A flush no longer
holds its read-side gate two core cycles after the link returns its first credit after
``rst_lnki_n``. The testbench checks these rules in every run of ``tb/run.sh``, which
builds it on the RTL. Sign-off builds the bench without the check, because its bench
rules allow no reference into the design. Gate enables start at the registered match and
must reach the gates at the north edge within one cycle, against the early clock of each
gate.

The allocator, pools, packet-count synchronizers, packet counters and vault credit
input flops are not gated. Their leaf trees start from trunk points of the same length
as the gates' inputs (an H-tree endpoint, or a matched delay for the allocator at the
centre), and pass a buffer matched to the gate, so that gated and ungated leaves arrive
together. The design review found that without this the allocator's leaves arrive
about 110 ps before the gated leaves (DR-10). An ungated group of more than 400 flops is
split across its longer side into two branches, each with a separate buffer. In run r09
one tree over about 800 flops needed a level more than the gated trees and set the
latest ``clk_core`` arrival. The gated flops are the vault ports and the read sides
without their synchronizers, about 5,500 of about 7,600 ``clk_core`` flops (72%,
estimated at ``OQ_DEPTH`` = 1).

A ninth gate on the trunk, in the west, makes ``clk_ctl`` from an enable that toggles in
every core cycle. ``clk_ctl`` is declared as a generated clock at the gate's output. The
divider flop is also the ``ctl_phase`` output flop, placed at the west pin and timed on
``clk_core``. It toggles through every reset, and its phase is set only when the
synchronized release of ``rst_core_n`` arrives while the synchronized control reset is
asserted. The phase set can only lengthen one ``clk_ctl`` period, and ``clk_ctl``
therefore neither stops nor runs at the core rate. The link clocks have small local
trees from their pins.

Insertion delay is the main risk. The farthest gate (vaults 12 to 15) is about 310 um
of Manhattan wire from the corner, and the scan multiplexer is an AO22 because ASAP7
has no clock multiplexer cell. Insertion is measured at the slow corner with the 5% late
derate.

.. list-table:: ``clk_core`` insertion budget
   :header-rows: 1
   :widths: 70 30

   * - segment
     - ps
   * - pin buffer and scan multiplexer
     - 55
   * - trunk to the farthest gate
     - 140
   * - regional gate
     - 40
   * - leaf tree, two or three levels
     - 95
   * - total before derate
     - 330
   * - total with 5% derate
     - 347

The budget is met only with SLVT cells on the whole clock path (a few hundred cells,
well inside the SLVT cap), the wide rule on M6 and M7, and gates at their groups'
centroids so that the leaf trees stay at two or three levels. The tree stage gives the
trunk 0.064 um on M6 and M7. The router then leaves a few wrong-way M6 pieces on the
trunk, and a wrong-way M6 width that is an even multiple of the 0.032 um minimum breaks
the kit's rule M6.W.3 (run r18), so the routed ECO moves the trunk to 0.160 um on M6, a
width of the layer's width table and an odd multiple, and routes it again. The ``clk_ctl`` gate sits
on the trunk much closer to the root, and its leaf tree serves only the registers. It
therefore has margin against its limit.

Global placement alone spreads a read side's registers up to 100 um north of its macros,
and their leaf tree then takes about 150 ps (run r04). The flow therefore presses each
link's read-side registers into a 20 um band above its macros after global placement.

Sign-off limits the slew at register clock pins to 60 ps at TT. A leaf buffer drives
its registers through wires on M2 to M5, whose resistance sets the slew at the far pins
more than the driver does. A wide leaf also arrives late at its far registers, up to
13 ps after its buffer in run r19. The tree stage therefore cuts any leaf whose registers
span more than 60 um (width plus height) in two along its longer side, at the widest gap
between its first and last quarter of registers (run r12: one ``clk_ctl`` leaf at
67.9 ps). Each part gets its own buffer at its centroid, driven from the leaf buffer's
input, and the leaf buffer is removed, so that both parts keep the depth of the other
leaves. Until release 1.2 the parts hung one level below the kept leaf buffer. In run r19
that put one branch 6 leaf (29 registers over 19.8 x 68.6 um) 22 ps after its branch's
mean, and it set the ``clk_core`` insertion (349.2 ps). Only a buffer that the tree
builder placed is replaced. A leaf driven by one of the flow's own trunk, branch, delay
or split buffers keeps it, and its parts hang below it, and a gate is never cut. A narrower leaf can still miss once routed,
when its route reaches a few registers by a detour (run r13: eight ``g_link[2]`` read
registers at 64.2 ps, reached over about 60 um of wire, half of it on M2 and M3, from a
buffer 34 um away). The ECO stage reads the routed database's own extraction at TT, and moves every
register clock pin over 57 ps to a new leaf buffer at those registers' centroid. The
3 ps below the limit cover the difference between the stage's extraction and
sign-off's, which was 0.2 ps on that leaf.

Signal slew is limited to 320 ps at SS by the kit's views. The global-route stage
repairs it with a 22% margin, a limit of 250 ps on its wire estimates. In run r19 the
extracted slew of every net estimated above 200 ps was at most 1.27 times the estimate
(330 nets), so such a net stays under 320 ps once routed, and the routed ECO repairs
any net that still misses. Releases up to 1.2's run r19 used 30%, which inserted 781
buffers in 403 nets on r19's global route, against 381 in 209 nets at 22%.


Resets and modes
----------------

Each reset pin enters a synchronizer with asynchronous assertion and synchronized
release, and the synchronized reset drives the synchronous resets of its domain.
Every gate that a domain's flops sit behind is enabled while that reset is asserted.

``core_reset`` holds the core in reset after the release of ``rst_core_n`` until every
ingress has acknowledged through a synchronizer that it is held and clear. Each ingress
receives the hold through a synchronizer, empties its queue state, voids its credits
and acknowledges. A link reset leaves the committed pointers, packet counts and
head-length store alone, so that the core does not see a count jump. The link signals the
reset to ``voq_read``, which finishes a packet in transfer, steps its read pointers up to
the committed pointers one flit per cycle and returns a flush-done signal. The committed
pointers are read by the core only during the flush, while the link holds them still.
The link leaves reset, and returns its window, once it has seen flush done and its
synchronized copy of every read pointer equals the queue's committed pointer. The
second condition is needed because flush done can arrive ahead of the last read-pointer
steps, and the window would then be returned over slots still in use (DR-21). The
behaviour of each reset at the ports is given in the *Reedmace-XBAR interface*, section
Resets.

Each ingress stays blocked for six more link cycles after its reset, flush and hold
have ended, and returns no credit before. Until they end it samples HASH_SEL in every
cycle into a sample register. The six cycles count from the last sample, and at the
sixth edge the sample is copied into the steering copy, unless the toggle loads the copy
at the same edge, which takes priority. Because the ten HASH_SEL bits cross with no
bound on their skew, the last sample can hold a mix of two values if a write lands at
that edge. The write's toggle is launched one ``clk_ctl`` period after the field and
crosses within 1,280 ps, so it reaches the first synchronizer stage within 3.5 ns of
the sample, before the third link edge, and it reloads both the copy and the sample at
the fifth edge at the latest.

Outside reset the copy is loaded on the toggle alone, at most 7.4 ns after the change
(one ``clk_ctl`` period, the crossing and three link edges). The AXI4-Lite slave
therefore accepts no write before the fourth ``clk_ctl`` edge after a HASH_SEL change,
8.9 ns later, so the field is stable whenever a link loads it. The steering copy only
holds values that HASH_SEL has had, and a link leaves reset with the current HASH_SEL
(DR-37, DR-39).

The CREDIT check of a flit leaves out the credits launched at the edge that samples
the flit, because the host adds them to its counter only at the end of that cycle
(DR-38).

In shift mode ``scan_mode`` selects ``scan_clk`` at every root, every gate opens through
its test enable, and each reset synchronizer is bypassed to its pin. The 16 chains stay
within one clock domain, hold at most 1,200 flops each, are stitched in placement
order, and never end on a synchronizer's first stage. Synchronizer flops are left out of
the chains. Once the clock tree is built, each chain keeps its flops and its first and
last flop and is re-linked one clock leaf at a time (section *Hold repair*).

Because one clock then reaches every domain, the paths between domains are timed for
hold in shift mode. Because the tester holds every reset pin high throughout shift, the
paths from the reset pins through the bypass carry no edge there, and the shift
constraints hold those pins at 1. The ``clk_core`` tree has about 330 ps of insertion
and the link trees about 180 ps. Before any repair, the shift stage therefore carries
``scan_clk`` along the south edge to the five root multiplexers with repeaters at most
40 um apart, and delays each early domain with buffers ahead of its multiplexer until
the leaves of every domain see ``scan_clk`` within about 10 ps of each other. On the
tree of run r10 this took the worst shift-mode hold slack from -122 to -56 ps before
repair, with 40 buffers in the scan clock. Hold is then repaired on the shift
constraints alone, slew is repaired with a 10% margin, and the functional repair at
global route recovers setup. The repair leaves ``scan_en`` free, because a clock gate
whose test enable is held at 1 passes no clock edge in OpenSTA, and the gated registers
would then go untimed. On the routed database, the shift round of the ECO holds the
cells and nets of each functional path within 50 ps of its limit, because a crossing
shares its capture flop with paths inside ``clk_core``.

The ECO stage extracts the routed database once. Its functional round repairs slew,
setup and hold on that extraction, and its shift round repairs shift-mode hold on the
result. The changes of both rounds are then routed in one detailed route, because the
router's first passes cover the whole block however few nets changed (run r13: 64
minutes for one buffer). A net whose loads the extraction reads over the slew limit is
cut in halves at the median of its longer side until each part has at most 24 loads
within 25 um, and each part gets a buffer at its centroid. The stock slew repair
estimates wires from placement and does not see such a net (run r13: 91 loads, 35.9 fF
of routed wire, 354 ps at FF).


Floorplan
---------

The outline is 2:1 with the vault edge long, and it was fixed at RTL freeze. The synthesis of the frozen RTL (run r03) gave 11,503 um\ :sup:`2` of cells with every flop counted as its scan twin,
and the macros take 4,494 um\ :sup:`2` (16 x 8.36 x 33.6 um), 15,997 um\ :sup:`2` in
all. At the starting utilization of 46% the core needs 34,776 um\ :sup:`2`, which at
2:1 is 263.7 x 131.9 um. Rounded up to four sites in width and whole rows in height, the
core is 263.736 x 132.030 um, and with a margin of 1.35 um all round the die is
266.436 x 134.730 um (35,897 um\ :sup:`2`). The floorplan script holds these figures
fixed rather than following the synthesized area, and prints the derived width beside
them. The first estimate, about 8,200 um\ :sup:`2` of cells and a core of 236 x 118 um,
came before synthesis and is superseded.

Bands run with the data flow from south to north. Each band was planned from the cell
and macro area that it holds, at about 55% at most. The table gives the bands of the
fixed outline with the cell area that the stitched placement of run r10 put in each
(scan flops, repair buffers and port buffers included, taps left out). Utilization is
over the area that macros and their halos leave free.

.. list-table:: Bands
   :header-rows: 1
   :widths: 14 44 14 14 14

   * - band (um from the core's south edge)
     - contents
     - cells (um\ :sup:`2`)
     - free area (um\ :sup:`2`)
     - utilization
   * - 0 to 24.3
     - Link ingress with its input registers at their pins, decode, SRAM write stage,
       head-length stores and credit logic
     - 2,637
     - 6,410
     - 41%
   * - 24.3 to 60.1
     - The 16 macros in one row with their halos, read control and macro input buffers
       in the channels between them
     - 443
     - 3,412
     - 13%
   * - 60.1 to 80.1
     - Allocator and pools at the centre, the four read sides pressed into 20 um above
       their macros, each vault's crossbar multiplexer under its column
     - 2,829
     - 5,275
     - 54%
   * - 80.1 to 132.0
     - 16 vault columns in vault order with crossbar registers and queue entries,
       the last entry and the credit input flop at the north pins
     - 6,338
     - 13,705
     - 46%
   * - west edge
     - ``ctl_regs``, packet counters, the ``clk_ctl`` gate and ``ctl_phase``,
       AXI4-Lite and scan pins
     - counted in the bands above
     -
     -

Of the logic bands the vault band has the most room, because wiring sets its needs, with
about 2,100 pins on the north edge and a 131-bit feed into each column. Each column is 263.7 / 16 =
16.5 um wide.

Each link's four macros stand upright above its port in two mirrored pairs, whose pin
edges face a common channel. They take 33.4 um of the 65.9 um under each port. Macros get
a halo for pin access, and the pin channels get soft placement blockages so that the
placer does not fill their mouths. The four 131-bit read-data buses run east and west
on M6 and M7, mostly over the macro row. They can run there because the macros block
only M1 to M4, and the centre band alone has too few horizontal tracks for 524 wires
beside the allocator.

.. list-table:: Pins
   :header-rows: 1
   :widths: 16 84

   * - edge
     - pins
   * - south
     - Link ports in link order from west to east on M5, each centred under its four
       macros, with its clock and reset pin beside it
   * - north
     - Vault ports in vault order from west to east, 16 x 132 = 2,112 pins at about
       0.11 um each, alternating between M5 and M7
   * - west
     - On M4. ``clk_core``, ``rst_core_n`` and the scan ports from the south end,
       and ``rst_ctl_n``, ``ctl_phase`` and AXI4-Lite centred on the core's mid-height

Signals route on M2 to M7, and M1 carries only cell pins.


Power
-----

The grid has rails on M1 and M2, straps on M5, M6 and M7, and a mesh on M8 and M9 that
carries the block's supply pins. Every pitch below is for one pair of straps, VDD and
VSS side by side.

.. list-table:: Supply grid
   :header-rows: 1
   :widths: 14 16 14 56

   * - layer
     - width (um)
     - pitch (um)
     - note
   * - M1, M2
     - 0.018
     - 0.54
     - rails on the cell rows
   * - M5
     - 0.12
     - 5.4
     - every gap between macros also gets copies of its strap at 2.7 um over the
       macro row
   * - M5 over macros
     - 0.12
     - 2.7
     - the grid over the macros, from their M4 rails up to M6
   * - M6
     - 0.288
     - 5.4
     -
   * - M7
     - 0.288
     - 5.4
     - about 12 of the 84 M7 tracks in each pitch
   * - M8, M9
     - 1.6
     - 21.6
     - three VDD and two VSS straps in each pitch, two VDD and one VSS of them
       added after routing, because no signal uses M8 or M9

The supply is fed at points on the M9 straps at the pitch of the parent grid, and those
points are given to sign-off as the power sources. The parent's supply straps are taken
to cross the block's M9 straps at a 43.2 um pitch, and every M9 strap has a point at each
crossing, three along the core's height with the rows centred on it (108 VDD and 75 VSS
points). Static drop must stay within 2% on VDD and on VSS, which is 14 mV at the
typical 0.7 V. This is the block's share, because the parent's grid drop adds to it.

The drop is estimated level by level from the average current. At 146 mW (run r10) the
block draws 208 mA over 34,800 um\ :sup:`2` of core, or 6.0 uA per um\ :sup:`2`.

.. list-table:: Drop by level at the average current
   :header-rows: 1
   :widths: 30 40 30

   * - level
     - path
     - drop (mV)
   * - rails
     - M1 and M2 in parallel, 28 ohm per um, 5.4 um between straps
     - 0.3
   * - M2 to M5 vias
     - three single cuts, 46 ohm, 17 uA at each crossing
     - 0.8
   * - M5 straps
     - 3.9 ohm per um, 5.4 um between M6 straps
     - 0.5
   * - M5 to M6 vias
     - about 6 ohm, 175 uA at each crossing
     - 1.0
   * - M8 and M9 mesh
     - 0.25 ohm per um on M9, 43.2 um between feed points
     - 2.6
   * - sum
     -
     - about 5

The current is not even, and the rest of the limit is for its peaks. The 2.5 mW of each
macro is drawn in a block of 8.4 x 33.6 um, at twice the average density, and the
channels between them hold the macro input buffers and the macros' clock buffers. With
M7 straps at 21.6 um, an M6 strap carried the current up to 10.8 um sideways, and with
one M5 strap in an 8.6 um channel the rails and that strap carried twice their share.
The sign-off drop with that grid was 3.04% on VDD and 3.38% on VSS (run r10). On the
routing of run r10 with the present grid rebuilt under it, sign-off read 1.53% on VDD
and 1.78% on VSS, both at the centre of a macro, where its current enters the grid. The
average drop was 3.2 mV on VDD and 2.4 mV on VSS. The worst points are on VSS, because it
has two mesh straps in each pitch to the three of VDD.

The macros draw 2.5 mW each, 40 mW in all, or about 57 mA at 0.7 V concentrated in the
macro row. The logic's power comes from the sign-off power run on the testbench's
workload activity.


Timing budgets
--------------

Every path is timed at the slow corner (SS, 0.63 V, 100 C) with a 5% derate on cells
and nets, and hold also at the fast corner. A flop's clock to output and setup together
take about 65 ps, and a port path has one flop at about 45 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 12 13 13 16 16

   * - path
     - period (ps)
     - uncertainty (ps)
     - external (ps)
     - left (ps)
     - logic and wire (ps)
   * - ``clk_core`` internal
     - 1,111
     - 35
     -
     - 1,076
     - about 960
   * - vault outputs and credit inputs
     - 1,111
     - 35
     - 610
     - 466
     - about 400
   * - link inputs and outputs
     - 1,280
     - 40
     - 510
     - 730
     - about 650
   * - AXI4-Lite
     - 2,222
     - 65
     - 1,000
     - 1,157
     - about 1,050
   * - ``ctl_phase``
     - 1,111
     - 35
     - 500
     - 576
     - about 500

The last column is what remains after the derate and the flops. Port budgets are
counted from the mean clock arrival at the port registers, so insertion delay cancels.
The remaining constraint is that every port register's clock arrives within 5% of the
period of that mean (56 ps on ``clk_core``, 64 ps on a link clock). For this reason the
last output-queue entry and the credit input flops sit at the north pins, and the link
input and output flops at the south pins. ``ctl_phase`` has the same share of the core
period as the AXI4-Lite budget has of the ``clk_ctl`` period.

The crossbar step carries up to about 300 um of wire and one 4:1 multiplexer within the
960 ps. The allocator's one-cycle loop is the deepest logic and is synthesized first.
Hold uncertainty is 8 ps on every clock. The Gray pointers and the reset, hold and
HASH_SEL crossings are bounded by ``set_max_delay -ignore_clock_latency`` at one period
of the faster clock, with ``set_false_path -hold``, and each of these exceptions carries
its reason in the constraints.


Sizes
-----

``OQ_DEPTH`` is 1. The flop estimate at that depth is below. Each further entry adds
131 x 16 = 2,096 flops to the vault ports.

.. list-table:: Flops at ``OQ_DEPTH`` = 1 (estimate)
   :header-rows: 1
   :widths: 70 30

   * - part
     - flops
   * - link ingress, with the head-length store
     - 4 x 1,400
   * - VOQ read sides
     - 4 x 480
   * - allocator and pools, with the registered request state and pool flags
     - 900
   * - vault ports, 131 bits x (1 + ``OQ_DEPTH``) x 16
     - 4,192
   * - registers, counters and clocking
     - 700
   * - total
     - about 13,300

The first estimate was about 26,000 logic cells and buffers on top of the flops, or
about 41,000 cells at ``OQ_DEPTH`` = 2, and ``OQ_DEPTH`` (1 to 3) was to be set to the
value that brings the first synthesis nearest the 50,000-cell estimate within the
latency limit. The first synthesis (run r01, RTL at commit 8d22323) gave these results,
with plain flops before the scan swap:

.. list-table:: First synthesis
   :header-rows: 1
   :widths: 16 20 36 28

   * - ``OQ_DEPTH``
     - cells
     - cell area with macros (um\ :sup:`2`)
     - flops
   * - 1
     - 89,950
     - 15,500
     - 13,980
   * - 2
     - 94,182
     - 16,166
     - 16,076
   * - 3
     - 95,974
     - 16,700
     - 18,172

Every depth is far above the 50,000-cell estimate, and ``OQ_DEPTH`` is set to 1, the
nearest. The flop counts are close to the estimate, and the excess is in the logic.
About 26,500 cells of the depth-2 netlist are inverters and buffers inserted by the
delay-driven mapping, and most of the rest are the allocator's 64 head-length lookups,
the queue occupancy logic of each ingress and the crossbar multiplexers. An area-driven
mapping of the same RTL gave 58,570 cells. The registered request state and pool flags
came after this run. The synthesis of the frozen RTL at ``OQ_DEPTH`` = 1 in run r13
(commit 463eba5) gave 93,384 cells and 15,847 um\ :sup:`2` with the macros. That is
the synthesis report's count, which includes the 16 VOQ macros. Sign-off's figure
``synth_cells`` counts the standard cells of the same netlist only, 93,368.

LVT is the main flavour. SLVT is used only where a path needs it, mainly the clock
path, and stays under 25% of cells.


Verification
------------

The self-checking testbench ``reedmace_xbar_tb`` sees only the block's ports and is
written from the *Reedmace-XBAR interface*, as is the Python reference model
(``model/reference.py``) that gives the expected packet and cycle behaviour and the hash
vectors. The testbench runs in Verilator, each run selected with ``+test=NAME``. The sign-off
bench holds the first twelve runs below, which is the most that the sign-off command
accepts, and they take under 40 s together. The seven directed interface cases after them
run in ``make test`` and in CI. Each run has a watchdog, checks ``ctl_phase`` in
every core cycle, and ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it covers
   * - workload
     - Uniform one-flit reads offered on all four links in every link cycle. Prints
       ``FIGURE line_rate_permille N``, the accepted flits per thousand offered link
       cycles over a measured window. Its activity gives the power figure.
   * - latency
     - Single packets on an idle block, every link to every vault. Prints
       ``FIGURE idle_latency_cycles N``, the largest link-to-vault latency in core
       cycles.
   * - mixed
     - Lengths 1 to 5 back to back on all links, every length, random vaults
   * - hot_vault
     - INIT_CREDITS 5, links 1 to 3 stream one-flit packets to one vault while link 0
       has five-flit packets for it
   * - starve
     - A slow vault with an empty pool, a five-flit head on link 0, a one-flit stream
       on link 1, links 2 and 3 idle. Link 0 must be served.
   * - bad_packets
     - Each FRAME, STRAY and CREDIT case, with drops, error bits, returned credits, and
       good packets around them delivered
   * - registers
     - Register map, strobes, DECERR and SLVERR, a read and a write in one cycle,
       PKT_COUNT
   * - reset_core
     - ``rst_core_n`` alone in mid-traffic with one link idle, host credits voided and
       no overflow, AXI4-Lite traffic across it with no lost transfer, a flit sent in
       the first link cycle that has a credit after release
   * - reset_link
     - Each ``rst_lnki_n`` alone in mid-traffic with multi-flit packets queued and one
       in mid-packet, no duplicate or stale flit, a packet accepted in the first cycle
       after release
   * - reset_ctl
     - ``rst_ctl_n`` with an AXI4-Lite read outstanding, outputs low in time, an access
       in the first cycle after release
   * - hash_reset
     - A non-default HASH_SEL, then ``rst_lnki_n`` alone and ``rst_ctl_n`` alone, after
       which every link still steers by the register
   * - random
     - Random lengths, vaults, gaps and vault credit delays on all links, with a seed
   * - two_links_one_vault
     - Two links, then all four, send to one vault in one link cycle; either order is
       accepted, and behind an empty pool the grant pointer decides
   * - credit_with_match
     - Vault credits returned on the edge that charges a match at the same pool, and
       near the match of a packet to an idle vault
   * - write_in_traffic
     - INIT_CREDITS raised and lowered while a vault holds slots, and HASH_SEL changed
       twice with all four links sending; headers sampled before a write use the old
       value
   * - link_reset_in_traffic
     - Each ``rst_lnki_n`` with a five-flit packet in transfer and a packet in
       progress at the link; only that link's state is cleared
   * - core_reset_in_traffic
     - ``rst_core_n`` with packets in transfer at three vaults; credits, flits and a
       register write during the reset, and the pools after it
   * - ctl_reset_in_traffic
     - ``rst_ctl_n`` with a HASH_SEL write response and a read outstanding, an access
       in the first cycle after release, and steering by the written HASH_SEL after
   * - link_reset_after_tail
     - Each ``rst_lnki_n`` in the first, second and third link cycle after two
       one-flit packets for a vault with an empty pool. Both are dropped, and the host
       fills the empty queue with exactly the 16 credits it gets back.

Only the workload run prints ``line_rate_permille`` and only the latency run prints
``idle_latency_cycles``.

The link credits and the allocator are model-checked in Murphi with rumur. You run
both with ``make model``, which is kept outside CI and gives each model five minutes.
It also runs each model once with every earlier rule switched back in and fails unless
the model finds the error. ``model/credits.m`` models the messages of link credits,
vault pools, packet commit and flush, and treats a message that a state does not expect
as an error. ``model/allocator.m`` models the allocator's one-cycle pipeline with its
tables and the reservation rule, with three links so that a long head can be passed.
Both check queue overflow, pool over-commit and order. ``credits.m`` also checks that
the host can always get its full window back, and ``allocator.m`` fails when a waiting
head is passed by more than three grants to other links. The recorded runs of both
models with the rules given here find no error. The state counts, the counterexamples
and a testbench scenario for each finding are given in the *Protocol models* document,
sections Results and Findings.

.. list-table:: What the models leave out
   :header-rows: 1
   :widths: 18 82

   * - model
     - left out
   * - ``credits.m``
     - Only one link is modelled in full, and the other three are one abstract process.
       The model has two vaults, two slots per queue, lengths 1 and 2 and INIT_CREDITS
       of 2, and allows one reset per trace. Bad packets other than a link reset in
       mid-packet are left out, and the reference model and the ``bad_packets`` run
       cover them. The crossbar, the vault port pipeline, HASH_SEL and the registers
       are not modelled.
   * - ``allocator.m``
     - The model has two vaults, lengths 1 and 2, one waiting packet per queue and at
       most one commit per cycle. Link flushes are not modelled, so the loss of a
       flushed link's reservation is not checked.

Neither model covers the clock-gate enables, the HASH_SEL handshake or the control
reset.

The RTL carries assertions that every Gray register changes in at most one bit per
edge, that ``ctl_phase`` toggles in every core cycle except at the phase set, and that
the allocator's registered flags and each pool's cover flags agree with the values
they stand for.

The project's scripts cover what the sign-off command does not check:

* a shift simulation through every scan chain,
* a short four-state simulation (Icarus) in which no control output is unknown after
  reset,
* the clock targets above (trunk arrival spread, gated share, insertion and skew per
  domain, from the trunk report at SS and FF),
* a CI check of the placed design against the floorplan and scan targets (utilization,
  keep-outs, pin sides, macro orientation, chains and routing layers).

The design is one flat level, and no flat timing across a hierarchy is needed.


Hold repair
-----------

Hold is repaired at the FF corner in four places: after the clock tree in functional
mode, after the tree in shift mode, after global route, and in the routed ECO. Each
repair adds delay until every endpoint's hold slack in that stage's own timing reaches
the stage's margin. Sign-off already carries the 8 ps hold uncertainty and the 5%
derates, and every stage times with the same constraints, so a margin only covers the
slack that an endpoint loses between that stage's wire estimates and sign-off's
extraction, and the floor that sign-off's worst hold must keep. The losses below were
measured endpoint by endpoint between the tree-stage database and the final extracted
database of run r16 (the hold diagnosis record).

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - stage
     - margin
     - where it comes from
   * - routed ECO, shift mode
     - 10 ps
     - The floor: sign-off's worst shift-mode hold in release 1.1 was +4.9 ps. The
       ECO's own extraction read the worst shift endpoint 0.3 ps above sign-off in
       r16, but 4.1 ps above it in r22 (+6.0 against +1.9) and 2.5 ps above it in r24
       (+6.0 against +3.5), because the shift round times the nets that it adds on
       wire estimates. The margin is the floor, the largest offset seen and 1 ps.
   * - routed ECO, functional
     - 11 ps
     - The floor: 1.1's worst functional hold, +7.2 ps. In r16 the ECO's own extraction
       read the worst functional endpoint 3.6 ps below sign-off, but in r18 0.3 ps
       above it (+6.3 against +6.0 after a 6 ps repair) and in r19 1.9 ps above it
       (+9.0 against +7.1 after a 9 ps repair, 0.1 ps short of the floor). The ECO
       times the nets that it changes on wire estimates until sign-off extracts
       them, so the offset moves from run to run. The margin is the floor and
       twice the largest offset seen on the optimistic side (2 x 1.9 ps). In r20
       sign-off read +10.9 ps.
   * - global route, functional
     - 10 ps
     - The shift-mode ECO margin plus the loss to extraction at the 95th percentile. Only the
       tree-stage loss was measured (3.6 ps functional); the global-route estimates are
       nearer the extracted wires, so it bounds this stage's loss. The 5% of endpoints
       that lose more are left to the ECO.
   * - clock tree, functional
     - 5 ps
     - The 99th percentile of the loss for endpoints within one leaf (4.5 ps). The tree
       stage takes the real misses (macro inputs, ports, crossings) before global route,
       and the global-route repair adds the rest of its margin on nearer estimates.
   * - clock tree, shift mode
     - 10 ps
     - No stage before the routed ECO times shift mode, so the margin is the
       shift-mode ECO margin plus the shift-mode loss at the 95th percentile (3.8 ps). Endpoints
       between clock trees lose up to 36 ps when the scan clock's balance changes with
       the extracted wires; the ECO repairs them.
   * - routed ECO, setup
     - 22 ps
     - The release goal of +20 ps, which keeps room for metal-only fixes, and 2 ps.
       The ECO's extraction read 1.1's worst setup equal to sign-off's, and r24's
       0.5 ps below it (+18.9 against +19.4).

Release 1.1 used 15 ps after the tree, 20 ps in shift mode, 10 ps after global route
and 5 ps in the ECO. Those margins were not derived: most of 1.1's 14,239 hold buffers
sit on endpoints whose slack lay between zero and the margin. Every repair keeps
``repair_timing``'s default cap of 20% of the cells (``-max_buffer_percent 20``) as a
guard against a runaway repair; no stage came near it (the largest, 1.1's shift
repair, added 7,466 buffers to about 100,000 cells).

Scan hops are the largest class. A hop within one clock leaf has about 15 ps of hold
slack at FF with no delay added, and a hop between two leaves about 13 ps, which loses
more on extracted wires (99th percentile 8.5 ps against 4.5 ps). Once the tree is
built, each chain is therefore re-linked one leaf at a time: from its first flop to the
nearest flop of the same leaf, and from a leaf's last flop to the nearest flop of the
nearest leaf not yet visited, ending on its last flop. The chain keeps its flops, its
domain, its length and its two ends, so the scan ports and the chain list stay as
stitched. In run r17 this raised the hops within one leaf from 8,429 to 12,006 of 12,674,
for 2% more chain wire.

What must still be delayed gets the kit's cell with the most delay per area. At FF,
``HB4xp67_ASAP7_75t_R`` gives about 38 ps for 0.102 um\ :sup:`2` (about 370 ps per
um\ :sup:`2`), the LVT ``HB4xp67`` about 32 ps, and a ``BUFx2`` about 14 ps for
0.073 um\ :sup:`2` (about 190 ps per um\ :sup:`2`). Each hold repair therefore runs in two
passes: ``HB4xp67`` RVT takes every endpoint to within 15 ps of the margin, and
``HB1xp67`` RVT, the smallest delay cell (about 15 ps for 0.058 um\ :sup:`2`), tops it
up, so that the last step costs the least. On 1.1's shift-mode database at a 10 ps
margin this added 71.0 um\ :sup:`2` in 830 buffers, against 84.9 um\ :sup:`2` in 832 with
``HB4xp67`` alone (run r17). The HB cells are freed for the hold repairs only; every
other repair keeps to the cells that synthesis maps to. The macro
inputs are the largest class of real misses: the macro's view asks for 50 ps of hold
at every corner (section *Memories*).


Spare cells
-----------

Spare gates and flops are spread over the standard-cell area in 70 groups, so that a
small logic fix after tape-out can be made in the metal layers alone. A group holds the
cells that one small fix needs in one place. Its inputs are tied through one tie cell of
its own and its outputs are left open. The plan is in ``flow/spare_plan.tcl``, the
placement stage creates the groups (``flow/spares.tcl``), and ``scripts/check_spares.tcl``
measures them on a database.

Mix
~~~

The mix comes from the registers and gates of each region and from the one fix that
the block has needed. The INIT_CREDITS fix of release 1.1 added 10 gates and no flop:
two ``AO21x1`` and one each of ``OA21x2``, ``AND4x1``, ``INVx1``, ``OR2x2``,
``OR3x1``, ``AOI21x1``, ``OR4x1`` and ``NOR2x1``. In every band of run r20's placement
the most used gates are ``INVx1``, ``NAND2x1``, ``OA211x2``, ``AND2x2``, ``AO21x1``,
``OR3x1`` and ``XNOR2x2``, with ``OAI21x1`` and ``OA222x2`` high only in the vault band,
where the crossbar selects use them. The registers are scan flops (``SDFHx1``) with
synchronous resets made in logic, plain ``DFFHQNx1`` in synchronizers and other
registers left out of the chains, and ``DFFASRHQNx1`` only in the reset synchronizers
of the links, the control registers and the core reset.

.. list-table:: Mix of a group
   :header-rows: 1
   :widths: 34 12 54

   * - cell
     - count
     - groups
   * - ``INVx1``
     - 2
     - every group
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``OR3x1``, ``AND4x1``,
       ``OR4x1``, ``OA21x2``, ``AOI21x1``, ``OAI21x1``, ``OA211x2``, ``XNOR2x2``
     - 1 each
     - every group
   * - ``AO21x1``
     - 2
     - every group
   * - ``BUFx2``, ``HB4xp67`` and ``HB1xp67`` (the last two RVT)
     - 1 each
     - every group, the buffer to drive a long hop and the delay cells for a new path
       that misses hold
   * - ``DFFHQNx1``
     - 2
     - every group
   * - ``TIELOx1``
     - 1
     - every group, driving every data and clock input of the group
   * - ``DFFASRHQNx1`` and ``TIEHIx1``
     - 1 each
     - link ingress, allocator and control register groups, the regions that hold the
       reset synchronizers (the core reset's among the allocator's registers), the
       TIEHI holding the set and reset pins inactive
   * - ``OA222x2``
     - 1
     - vault groups

A group therefore holds 16 gates, a buffer, two delay cells and 2 flops, and 1.1's fix
fits in one group with the same cells. The spares are LVT, the main flavour, except
the delay cells, which are the RVT cells of the hold repair. The
gates are the kit's smallest sizes. Most groups have no TIEHI, so an unused input of an
AND-type spare is joined to one of its used inputs.

Groups and regions
~~~~~~~~~~~~~~~~~~

Group points lie on a grid of 16 columns at the vault pitch (16.48 um) in four rows,
14, 64, 93 and 119 um above the core's south edge: the ingress band, the band above the
macros, and two rows in the vault band. A grid group takes the region that most of its
24 nearest registers belong to. The band above the macros and the south part of the
vault band hold the head-length stores and the packet counters beside the read sides
and the allocator, so each read side, the allocator and the AXI4-Lite registers get a
further group at the median point of their own registers. Each group is named after
its region and index (for example ``spare_lnk2_09`` or ``spare_vault_48``), and its
cells after their kind (``spare_vault_48_NAND2x1_0``).

.. list-table:: Regions and domains
   :header-rows: 1
   :widths: 30 22 48

   * - region
     - domain of its flops
     - where
   * - ``lnk0`` to ``lnk3``
     - ``clk_lnk0`` to ``clk_lnk3``
     - ingress row, and the head-length stores above the macros and in the vault band
   * - ``read0`` to ``read3``
     - ``clk_core``, behind gates G4 to G7
     - above each link's macros
   * - ``alloc``
     - ``clk_core``, ungated
     - allocator, pools, packet counters and core reset
   * - ``vault``
     - ``clk_core``, behind gates G0 to G3
     - north vault row
   * - ``ctl``
     - ``clk_ctl``
     - AXI4-Lite registers at the west edge

In run r23 the rule gives 11, 8, 8 and 7 groups to the links, 1, 3, 2 and 4 to the read
sides, 9 to the allocator, 16 to the vault queues and 1 to the control registers. With
22 cells in a read-side group, 23 in a vault group and 24 in the others, that is 1,644
cells and 187.8 um\ :sup:`2`, 1.5% of 1.2's cell area of 12,792.3 um\ :sup:`2`. The
record of each run gives its own counts.

Each cell of a group goes to the free site nearest its group's point, found from the
rows of the placed design. Fixed cells with their halos and every placement blockage are
kept clear, so that no spare sits in a macro's keep-out or a pin channel. The spares are
created after global placement and the tie split, so that the placer sees only the
logic, and the detailed placement then moves the logic aside.

Pitch
~~~~~

A fix built from spares takes its path out to the group and back, so every micrometre
between a cell and its spare is wired twice. With the flow's signal wire of
0.173 fF/um and 32.3 ohm/um, driven by an x1 gate at about 5 ps/fF at SS (``AO21x1``
5.2, ``INVx1`` 4.9 on the kit's SS views), a spare at distance *d* adds about
1.73 *d* + 0.0056 *d*\ :sup:`2` ps. In run r20, 85 of the 28,823 functional setup
endpoints at SS have less than 60 ps of slack, so a fix may spend 40 ps on its wires
and still leave the 20 ps of headroom on all but those. That gives *d* = 21.6 um.

The grid meets it in the bands that hold logic. A column pitch of 16.48 um leaves at
most 8.2 um sideways, and the rows reach 13.4 um up and down: the ingress band from
0.6 to 27.4 um, the band above the macros from 50.6 to 77.4 um and the vault band from
79.6 to 132.4 um. Inside the macro row only the channels hold logic (macro input buffers,
read control and a few allocator registers), and those cells lie up to about 34 um from a
spare, which a fix there pays with about 60 ps. The check measures every cell against the
nearest spare of each kind and fails above 40 um. On run r23's placement 87,487 of the
88,337 other standard cells (99.0%) lie within 25 um of a spare of every kind, 639
within 30 um and the last 211 within 34.4 um. The farthest cell of every kind but
``OA222x2`` sits in the macro row, about 39 um above the core's south edge.

Protection through the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The spares are placed FIRM, so that no later legalization moves them, and the gates
  and ties carry dont_touch, so that no repair resizes or removes them. The flops carry
  no dont_touch, because the tree builder stops on a dont_touch register.
- Their supply pins are connected when they are created, because ``global_connect``
  skips dont_touch cells.
- The flops are plain ``DFFHQNx1`` and ``DFFASRHQNx1``. The chains take only scan flops,
  so no spare joins a chain, and a spare's clock pin sits on its tie net, so no tree
  reaches it.
- A tie net joins only the cells of its own group.
- The CI check of the placed design fails on any unclocked register pin except a spare
  flop's clock pin on its own tie net. Sign-off's constrained check passes them as they
  are (run on a placed database with spares).

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix on the final database of the release uses the spares as follows.

1. Synthesize the new RTL and find the changed registers' cones, as for 1.1's fix.
2. Map each new gate on a free spare of its kind in the nearest group, whatever that
   group's region, because a gate has no clock. Map each new register on a spare flop
   near the registers that it joins.
3. Clock a spare flop from a leaf net with the same root as those registers: the same
   regional gate G0 to G7, an ungated branch, ``clk_ctl`` or a link clock. A group's
   region only says which leaves lie nearest. A vault group's leaves are mostly G0 to
   G3 leaves, for example, while the credit input flops beside them are ungated, so
   the leaf is taken from the fix's own registers and never from the group.
4. Reconnect in an incremental global route: take each used input off its group's tie
   net and onto the fix's net, and connect the output. An unused input of an AND-type
   spare is joined to a used input, or held high through a spare ``INVx1`` on the tie.
   Destroy the wires of every net whose pins changed (the tie net among them). The
   router otherwise also moves neighbouring nets and the clock trunk, so every other
   net is held as special wiring in a scratch session from the DEF, only the fix's
   nets are routed there, and their wiring is spliced back into the database.
5. Change only wires and vias on M1 to M7 and V1 to V6 (cell pins are on M1). No cell
   is added, moved, resized or removed, and fill stays.

Sign-off's ``[frozen]`` check then compares the fixed layout with the release's, keeping
``base_layers``, ``placement``, ``ports``, ``pins``, ``pin_order`` and ``outline``.
The netlist and the clock tree change where the fix connects, so they are not kept,
and the ECO script lists the spares that it used and every cell whose pins it moved,
with the reason. The trunk report at SS and FF and the drop analysis run again on the
fixed database.

A spare flop on a leaf adds its clock pin and a few micrometres of wire, about 2 fF, to
a leaf net that carries 20 to 40 fF, which makes that leaf's registers about 1 to 2 ps
later at SS. That is small against the 80 ps skew limit, but the ``clk_core``
insertion target leaves little room, so a fix should clock a spare from a leaf that is
not the latest in its domain. A fix whose new path misses hold takes a group's delay
cells, because no cell can be added.

The allowance of 40 ps does not hold on the block's tightest paths. In run r20, 77 of
the 85 endpoints under 60 ps are allocator, pool and counter registers, and the 11 under
40 ps are allocator registers, the worst at 27.3 ps. A fix there may spend only its
slack above the +20 ps setup goal, and the ECO times it at SS before routing. In 1.4
(run r24e) the worst setup slack is +22.4 ps, so a fix on the worst paths has about
2 ps, or about 1 um of spare distance. A fix that cannot meet that needs the base
layers again.

Release history
---------------

Release 1.0 took any INIT_CREDITS value. Release 1.1 refused a write below 5 with
SLVERR, made as a functional ECO on the 1.0 final database. Release 1.2 carries that
rule in ``rtl/ctl_regs.sv`` and the testbench (``init_credits_min`` and the
``registers`` check) and is built from it by the whole flow, with the hold repair above,
one tie cell for each macro's write-mask pins, the 22% slew margin on the global route
and wide leaves cut at the depth of the others. Its ports, pin positions and order,
outline and macro placement are those of 1.1. Run r20 signed it off.
Release 1.3 is 1.2 with the spare cells above, on 1.2's ports, pins, outline and
macros, and run r23 signed it off.
Release 1.4 mends the CREDIT check and the HASH_SEL copy of the link ingress and
spaces HASH_SEL writes (DR-37 to DR-39) on 1.3's ports, pins and outline, and run r24e
signed it off.
