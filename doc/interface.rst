Reedmace-XBAR interface
=======================

Reedmace-XBAR is the request path of the memory cube's logic die. Four host links
deliver request packets at the south edge, and the block delivers each packet whole
to one of 16 vault controllers at the north edge. The vault is chosen from the
packet's address. The block keeps a queue for each pair of link and vault, matches
links to vaults once per core cycle, and never reorders the packets of one pair. An
AXI4-Lite slave at the west edge holds the steering and credit settings, the error
status and a packet counter for each vault.

Both directions use credits. The host sends a flit only while it holds a link credit,
and the block sends a packet to a vault only while that vault's pool of credits covers
the whole packet. Neither side can refuse a flit once it is sent.

In this document, *i* is a link (0 to 3) and *v* is a vault (0 to 15). Cycle *n* of a
clock is the interval that starts at its rising edge *n*. A signal driven in cycle *n*
is sampled at edge *n* + 1.


Ports
-----

Inputs are sampled, and outputs launched, on the rising edge of the clock
given in the tables. The budget is the external delay, inside the clock period, that
the constraints give the port for its input or output path.

.. list-table:: Core clock and reset (southwest corner)
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - description
   * - ``clk_core``
     - in
     - Core clock
   * - ``rst_core_n``
     - in
     - Core reset, active low, asserted asynchronously

.. list-table:: Link *i* (south edge, in link order from west to east)
   :header-rows: 1
   :widths: 22 8 14 10 46

   * - port
     - dir
     - clock
     - budget
     - description
   * - ``clk_lnki``
     - in
     -
     -
     - Link clock, beside its port
   * - ``rst_lnki_n``
     - in
     -
     -
     - Link reset, active low, asserted asynchronously
   * - ``lnki_flit[127:0]``
     - in
     - ``clk_lnki``
     - 510 ps
     - Flit
   * - ``lnki_valid``
     - in
     - ``clk_lnki``
     - 510 ps
     - A flit is transferred in this cycle
   * - ``lnki_sop``
     - in
     - ``clk_lnki``
     - 510 ps
     - First flit of a packet
   * - ``lnki_eop``
     - in
     - ``clk_lnki``
     - 510 ps
     - Last flit of a packet
   * - ``lnki_credit[3:0]``
     - out
     - ``clk_lnki``
     - 510 ps
     - Credits returned in this cycle, 0 to 15

.. list-table:: Vault *v* (north edge, in vault order from west to east)
   :header-rows: 1
   :widths: 22 8 14 10 46

   * - port
     - dir
     - clock
     - budget
     - description
   * - ``vaultv_flit[127:0]``
     - out
     - ``clk_core``
     - 610 ps
     - Flit
   * - ``vaultv_valid``
     - out
     - ``clk_core``
     - 610 ps
     - A flit is delivered in this cycle
   * - ``vaultv_sop``
     - out
     - ``clk_core``
     - 610 ps
     - First flit of a packet
   * - ``vaultv_eop``
     - out
     - ``clk_core``
     - 610 ps
     - Last flit of a packet
   * - ``vaultv_credit``
     - in
     - ``clk_core``
     - 610 ps
     - One credit for each cycle in which it is high

.. list-table:: Control (west edge)
   :header-rows: 1
   :widths: 22 8 14 10 46

   * - port
     - dir
     - clock
     - budget
     - description
   * - ``rst_ctl_n``
     - in
     -
     -
     - Control reset, active low, asserted asynchronously
   * - ``s_axi_awvalid``, ``s_axi_awaddr[11:0]``
     - in
     - ``clk_ctl``
     - 1,000 ps
     - Write address channel
   * - ``s_axi_awready``
     - out
     - ``clk_ctl``
     - 1,000 ps
     -
   * - ``s_axi_wvalid``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in
     - ``clk_ctl``
     - 1,000 ps
     - Write data channel
   * - ``s_axi_wready``
     - out
     - ``clk_ctl``
     - 1,000 ps
     -
   * - ``s_axi_bvalid``, ``s_axi_bresp[1:0]``
     - out
     - ``clk_ctl``
     - 1,000 ps
     - Write response channel
   * - ``s_axi_bready``
     - in
     - ``clk_ctl``
     - 1,000 ps
     -
   * - ``s_axi_arvalid``, ``s_axi_araddr[11:0]``
     - in
     - ``clk_ctl``
     - 1,000 ps
     - Read address channel
   * - ``s_axi_arready``
     - out
     - ``clk_ctl``
     - 1,000 ps
     -
   * - ``s_axi_rvalid``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out
     - ``clk_ctl``
     - 1,000 ps
     - Read data channel
   * - ``s_axi_rready``
     - in
     - ``clk_ctl``
     - 1,000 ps
     -
   * - ``ctl_phase``
     - out
     - ``clk_core``
     - 500 ps
     - Phase of ``clk_ctl``

The AXI4-Lite slave has no protection inputs (``AWPROT``, ``ARPROT``).

.. list-table:: Test (west edge)
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - description
   * - ``scan_clk``
     - in
     - Scan clock, shift mode only
   * - ``scan_mode``
     - in
     - Selects ``scan_clk`` at every clock root
   * - ``scan_en``
     - in
     - Shift enable, opens the clock gates
   * - ``scan_in[15:0]``
     - in
     - Chain inputs
   * - ``scan_out[15:0]``
     - out
     - Chain outputs


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 44 18 20

   * - clock
     - source
     - frequency
     - period
   * - ``clk_core``
     - pin
     - 900 MHz
     - 1.111 ns
   * - ``clk_lnki``
     - pin, one for each link
     - 781.25 MHz
     - 1.28 ns
   * - ``clk_ctl``
     - ``clk_core`` divided by two on the block
     - 450 MHz
     - 2.222 ns
   * - ``scan_clk``
     - pin, shift mode only
     - 100 MHz
     - 10 ns

The link clocks are asynchronous to ``clk_core`` and to each other. ``clk_ctl`` is
synchronous to ``clk_core``. It is not a pin, and you find its edges from
``ctl_phase``.

``ctl_phase`` is launched on ``clk_core``. It is 1 in the core cycles that end with a
``clk_ctl`` rising edge, 0 in all others, and toggles in every core cycle. A
``clk_core`` edge at which you sample ``ctl_phase`` as 1 is also a ``clk_ctl`` rising
edge. Drive the AXI4-Lite inputs from those edges, hold them for two core cycles, and
sample the AXI4-Lite outputs at the same edges.

The divider toggles through every reset. Its phase is set only when the core comes
out of reset while the control reset is still asserted, which is the power-up order
given under `Power-up`_. The set takes place after ``rst_core_n`` is released and no
later than the core's release, and it makes ``ctl_phase`` 0 in the following core
cycle. ``ctl_phase`` can then stay 0 for two core cycles in a row, and one ``clk_ctl``
period lasts three core cycles. This is the only exception to the toggle rule. A
reset of ``rst_core_n`` alone or ``rst_ctl_n`` alone does not move the phase. Until
the first phase set after power-up, ``ctl_phase`` and ``clk_ctl`` have no defined
phase.


Packets
-------

A packet is 1 to 5 flits of 128 bits. Its first flit is the header.

.. list-table:: Header flit
   :header-rows: 1
   :widths: 16 22 62

   * - bits
     - field
     - handling
   * - [6:0]
     - command
     - Passed through, not interpreted
   * - [10:7]
     - length
     - Flits in the packet, 1 to 5
   * - [21:11]
     - tag
     - Passed through
   * - [55:22]
     - address[33:0]
     - Passed through, selects the vault
   * - [57:56]
     - source link
     - Replaced with the number of the link that received the packet
   * - [63:58]
     - unused
     - Passed through
   * - [127:64]
     - unused
     - Passed through

The flits after the header pass through unchanged.

The vault is the XOR of two 4-bit fields of the address::

    vault = address[A+3:A] ^ address[B+3:B]

A and B are FIELD_A and FIELD_B of HASH_SEL. Address bit 0 is header bit 22, and
address bits above 33 read as 0. With the reset value (A = 4, B = 8) the vault is
``address[7:4] ^ address[11:8]``. Note that A = B sends all packets to vault 0.


Link port
---------

Flits
~~~~~

One flit is transferred at each ``clk_lnki`` edge at which ``lnki_valid`` is high.
While ``lnki_valid`` is low, ``lnki_sop``, ``lnki_eop`` and ``lnki_flit`` are ignored.
A packet of length L is L flits with ``lnki_sop`` on the first and ``lnki_eop`` on the
L-th. A one-flit packet carries both on its only flit. Idle cycles may appear
anywhere, inside a packet too.

Credits
~~~~~~~

The host may send a flit only while it holds a credit, and each flit uses one. In
each link cycle ``lnki_credit`` gives the number of credits returned, 0 to 15. The host
adds them to its count at the edge that ends the cycle and can use them for a flit
that it drives in the next cycle.

The block counts the credits outstanding, which are the credits it has returned less
the flits it has received with a credit. The count includes credits still on their way
to the host. Each link has 16 queues of 16 slots, one queue for each vault. The block
keeps the outstanding count at or below the free slots of the link's fullest queue.
A queue cannot overflow, and no credit is returned while any of the link's queues is
full. Whenever the outstanding count is below that bound, the block returns credits.
When the link stops sending, the host therefore holds the full 16 credits within 32
link cycles after the last of its flits has been delivered or dropped. The host never
holds more than 16.

``rst_lnki_n`` and ``rst_core_n`` both void the link's credits. After either reset the
host's count is taken as zero. The host must clear its counter when either reset is
asserted and ignore ``lnki_credit`` while that reset pin is low. The block returns no
credit while the link or the core is in reset, and this includes the internal
extension of each reset (the link flush or the core hold, and six link cycles after
it). When the reset and its
extension have ended, the block returns the full window of 16 credits. The split over
cycles is free, and it takes at least two cycles because one cycle carries at most 15.
The first credit after a reset therefore shows that the link is ready. The host can
send a flit in the cycle after it samples that credit, and the flit is accepted
normally. A flit offered in the cycle before the first credit is judged, and because
no credit is on its way it sets CREDIT.

Flits offered while the link or the core is in reset are ignored. They set no error
bit and use no credit.

Framing and bad packets
~~~~~~~~~~~~~~~~~~~~~~~

The ingress judges each flit that it samples while the link and the core are out of
reset. Each condition sets the bit given in the table, and one flit can set several.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - condition
     - bit
   * - No credit is outstanding when the flit arrives
     - CREDIT
   * - A flit without ``lnki_sop`` arrives outside a packet while the ingress is not
       discarding
     - STRAY
   * - A flit with ``lnki_sop`` arrives inside a packet
     - FRAME
   * - A header has length 0 or 6 to 15, or its ``lnki_eop`` disagrees with its length
       (set on the header of a longer packet, missing on a one-flit packet)
     - FRAME
   * - A later flit carries ``lnki_eop`` before the length-th flit, or misses it on the
       length-th
     - FRAME

A flit that meets any condition is dropped, except a good header with a credit that
arrives inside a packet, which sets FRAME and starts a new packet. The outcome for the
packet depends on the flit:

* A stray flit is dropped alone, and the ingress stays outside a packet.
* A flit with ``lnki_sop`` ends any packet in progress, which is dropped. The flit starts
  a new packet when its header is good and it has a credit. Otherwise it is dropped too,
  and the ingress discards flits up to the next ``lnki_sop``.
* Any other flit of a packet that meets a condition is dropped with its packet, and the
  ingress discards flits up to the next ``lnki_sop``.

While the ingress discards, flits without ``lnki_sop`` are dropped and do not set
STRAY, although a flit without a credit still sets CREDIT. A flit that passes every
condition is stored, and the packet is committed with its length-th flit.

Because packets are committed at their tail only, the core does not see part of a
packet. A dropped packet never reaches a vault and is not counted in PKT_COUNT. Its
slots are freed, and each dropped flit that arrived with a credit has its credit
returned. Packets before and after it, on the same link and on the others, are delivered
normally.

The CREDIT check compares against the block's count, which already includes the
credits driven in the previous link cycle. A flit sent while the host's counter is zero
is therefore an error only when no credit is on its way to the host. To provoke the
error you can hold back the credits of the vault that the link's packets go to.


Vault port
----------

Flits
~~~~~

A packet appears on consecutive core cycles with ``vaultv_valid`` high on each flit,
``vaultv_sop`` on the first and ``vaultv_eop`` on the last. The next packet can start
in the next cycle. While ``vaultv_valid`` is low, ``vaultv_sop`` and ``vaultv_eop`` are
0 once the core has been reset, and so is ``vaultv_flit`` except while ``rst_core_n`` is
low. There is no back-pressure, because the pool already holds the slots that the
packet needs.

A packet that a link accepts whole is delivered once, whole and unchanged except
for header bits [57:56], at the vault that its header selects. Packets of one link to
one vault arrive in the order they were sent. The order of packets from different
links at one vault is free, and so is the order of one link's packets to different
vaults.

Credits and pools
~~~~~~~~~~~~~~~~~

Each vault has a 6-bit pool that counts free slots of its controller's command queue.
The controller returns one credit for each slot it frees by holding ``vaultv_credit``
high for one core cycle. It returns at most one credit per cycle, for a flit that it
has received, at any later time.

The pool of vault v is INIT_CREDITS less the slots that the vault holds, which are the
flits matched to it less the credits it has returned. It follows these rules:

* While the core is in reset the vault holds no slot, and the pool loads INIT_CREDITS in
  each cycle. Because INIT_CREDITS is itself reset with the core, the pools start from
  its reset value. Credits presented while the core is in reset are ignored.
* A new INIT_CREDITS applies to every pool from the core edge after the write takes
  effect. The pool is then the new value less the slots held, or 0 while the vault holds
  more slots than the new value. Write INIT_CREDITS with traffic stopped and every
  credit returned, so that the vault controllers and the pools agree on the queue depth.
* The pool gains one for each core cycle in which ``vaultv_credit`` was high. The credit
  is sampled by a flop at the pin, and a credit presented in cycle n is added at edge
  n + 2.
* The pool loses the length of a packet at the edge that ends the cycle in which the
  packet is matched, which is the edge that loads the match register.
* A credit added at the edge that charges a match also applies, and at that edge the
  pool changes by one less than the packet's length. Two credits in consecutive cycles
  can therefore release two one-flit packets in consecutive cycles.
* A match uses the registered pool value, which does not yet include a credit added at
  the end of the same cycle.
* A credit added at an edge before which the vault holds no slot would take the pool
  above INIT_CREDITS. It is dropped and sets bit v of POOL_ERROR. This also holds when a
  match charges the pool at the same edge, so the pool then loses the packet's length
  and gains nothing.

A packet is matched only when its vault's pool covers its whole length. In any core
cycle, the flits delivered to vault v since the core left reset, less the credits that
vault v has returned, therefore never exceed INIT_CREDITS.


Allocation
----------

The block matches links to vaults with single-iteration iSLIP, as described in
"Switch/Router Architectures: Systems with Crossbar Switch Fabrics", section 2.5.4,
and makes one match per core cycle. The queue of link i for vault v takes part in a
cycle's match when all of these hold:

* it has a committed packet waiting at its head,
* link i is free,
* vault v is free,
* the pool of vault v covers the head packet's length,
* link i is not being flushed,
* vault v is not reserved for another link.

Each vault grants the first requesting link at or after its grant pointer, in round
robin order over the four links. Because the link clocks are asynchronous to the core,
two links that send to one vault in the same link cycle can request it in different core
cycles, and their order at the vault is free. The grant pointer decides the order only
among packets that wait for the vault together, for example behind a pool that covers
none of them. Each link then accepts the first granting vault at or after its accept
pointer, in round robin order over the 16 vaults. A grant that is not accepted is lost
for that cycle. Pointers move only on acceptance. The vault's grant pointer moves to one
past the accepted link, and the link's accept pointer to one past the accepted vault. A
packet therefore moves each pointer once, however long it is. All pointers are 0 after a
core reset, and a link reset does not change the pointers.

A long packet could wait for ever while one-flit packets of other links spend each
credit that vault v gets back. To avoid this, the block finds in each cycle the first
link at or after the grant pointer of vault v that has a packet waiting for v, whether
or not that link is free. Vault v is reserved for that link when the pool does not
cover its packet, or when the link is connected to another vault. While the vault is
reserved, no other link's request to vault v is granted, even when the pool covers the
other link's packet. A link that is being flushed is passed over and holds no
reservation.

Note that a reserved vault can stay idle with its pool covering the head packet, for
up to four cycles while the reserved link reads the rest of a packet for another vault.

The reservation is found again in each cycle. While the grant pointer stays and no
link between the pointer and the reserved link gets a packet waiting for v, it lasts
until the head packet is matched or flushed. A link between them that gets a waiting
packet comes first in the order and takes the vault, or the reservation, in its place.

An accepted packet of length L holds its link and its vault for L consecutive cycles,
in which one flit is read per cycle. Both are free to be matched in the cycle that
reads the tail, and the next packet follows with no idle cycle. The state for cycle
t + 1 reflects a match made in cycle t, also for one-flit packets back to back from
one queue or to one vault. A header reaches the vault port a fixed number of core
cycles after its match, so headers leave each port in the order and at the spacing of
their matches.


Latency and throughput
----------------------

The uncontended latency is at most 16 core cycles. It is measured for a one-flit packet
on an otherwise idle block whose vault pool covers the packet, from the ``clk_lnki``
edge that samples the flit to the ``clk_core`` edge after which ``vaultv_valid`` shows
it. The time between the two edges is divided by the ``clk_core`` period and rounded up
to a whole cycle. Because a longer packet is committed at its tail, its header appears
later by the time between its first and last flit at the link.

The block accepts one flit per link cycle on all four links at once (3.5 flits per
core cycle) when the hosts send one-flit packets to uniformly random vaults,
INIT_CREDITS has its reset value, and every vault controller returns each credit within
8 core cycles of its flit. A host that offers a flit in every link cycle then never
waits for a credit after its first window.


Registers
---------

The registers are read and written through the AXI4-Lite slave on ``clk_ctl``, with
32-bit data and a 12-bit byte address. Only the word-aligned offsets in the map are
mapped, and an address with bits [1:0] not 0 is unmapped.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 16 10 16 44

   * - offset
     - name
     - access
     - reset value
     - reset by
   * - 0x000
     - HASH_SEL
     - RW
     - 0x0000_0804
     - ``rst_core_n``
   * - 0x004
     - INIT_CREDITS
     - RW
     - 0x0000_0010
     - ``rst_core_n``
   * - 0x008
     - LINK_ERROR
     - RO, sticky
     - 0
     - ``rst_core_n``, and ``rst_lnki_n`` for the bits of link i
   * - 0x00C
     - POOL_ERROR
     - RO, sticky
     - 0
     - ``rst_core_n``
   * - 0x040 + 4v
     - PKT_COUNT v
     - RO
     - 0
     - ``rst_core_n``

.. list-table:: Fields
   :header-rows: 1
   :widths: 20 16 64

   * - register
     - bits
     - meaning
   * - HASH_SEL
     - [4:0]
     - FIELD_A, low bit of the first address field (reset 4)
   * -
     - [12:8]
     - FIELD_B, low bit of the second address field (reset 8)
   * - INIT_CREDITS
     - [5:0]
     - Slots in each vault controller's command queue (reset 16), 5 to 63. A smaller
       value would leave longer packets waiting for ever, so it is refused (see
       `Responses`_).
   * - LINK_ERROR
     - [4i]
     - FRAME of link i
   * -
     - [4i+1]
     - STRAY of link i
   * -
     - [4i+2]
     - CREDIT of link i
   * - POOL_ERROR
     - [v]
     - A credit of vault v went beyond INIT_CREDITS
   * - PKT_COUNT v
     - [31:0]
     - Packets matched to vault v, wrapping at 2\ :sup:`32`

Unused register bits read 0. ``rst_ctl_n`` resets none of the registers. The sticky
bits are cleared only by their resets.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - access
     - response
     - effect
   * - read of a register in the map
     - OKAY
     - Returns its value
   * - read of any other address
     - DECERR
     - Returns 0
   * - write to HASH_SEL or INIT_CREDITS, other than the next row
     - OKAY
     - Writes each byte whose ``s_axi_wstrb`` bit is 1. While the core is in reset the
       register keeps its reset value.
   * - write to INIT_CREDITS with ``s_axi_wstrb[0]`` 1 and ``s_axi_wdata[5:0]`` below 5
     - SLVERR
     - None. No bit of the register changes, also while the core is in reset.
   * - write to LINK_ERROR, POOL_ERROR or PKT_COUNT
     - SLVERR
     - None
   * - write to any other address
     - DECERR
     - None

Transfers
~~~~~~~~~

One write and one read may be outstanding at a time. A write is outstanding from its
first handshake until its response handshake, and a read from its address handshake
until its data handshake. The address and data of a write may arrive in either order
or together, and the response follows both. A ready output may wait for its valid
input. With nothing outstanding in its direction, the slave accepts a read within 4
``clk_ctl`` cycles of ``s_axi_arvalid``, and a write within 4 cycles of the later of
``s_axi_awvalid`` and ``s_axi_wvalid``. It gives the response within 4 more cycles of
the last handshake. The response then waits for ``s_axi_bready`` or ``s_axi_rready``.
After a write to HASH_SEL with a value other than its current one, the next write is
accepted no earlier than the fourth ``clk_ctl`` edge after it. Other writes do not delay
the next.

A write takes effect at the edge of its last handshake (address or data). A read
returns the value at the edge of its address handshake. A read and a write of one
register accepted at the same edge therefore return the value before the write, and a
read accepted at any later edge returns the new value.

Status and steering
~~~~~~~~~~~~~~~~~~~

An error appears in LINK_ERROR or POOL_ERROR within 8 ``clk_ctl`` cycles of the link or
core edge that samples the flit or credit at the pin. A clearing by reset appears
within the same time after the reset's assertion. A packet is counted in PKT_COUNT when
it is matched, which is before its header reaches the vault port. A read accepted after
a packet's header has appeared at ``vaultv_sop`` includes that packet, and it can
include packets matched but not yet delivered. Once the block is idle, PKT_COUNT v
equals the packets delivered to vault v since the core left reset.

Each link steers by a local copy of HASH_SEL. A new value reaches the copy through a
handshake and applies from the link's next packet boundary. A packet whose header is
sampled 16 or more link cycles after the write response uses the new value. A packet
whose header is sampled before the edge at which the write takes effect uses the old
value, and one sampled between the two uses either. Packets already queued keep the
vault chosen when they arrived. Change HASH_SEL only with traffic stopped, because
packets to one address before and after a change can go to different vaults, and their
order is then free. Write HASH_SEL only while every link clock runs, because a link
whose clock is stopped across two changes keeps the old value. While a link is in reset (its own or the core's), its copy loads the
register in each cycle. A link therefore leaves reset with the current HASH_SEL.


Resets
------

Each reset pin is active low and asserted asynchronously, and its release is
synchronized inside the block. Each pin must stay low for at least 8 cycles of each
clock that its logic runs on. For ``rst_core_n`` this includes the link clocks. All link
clocks must run while ``rst_core_n`` is low and until the links have returned their
windows, because the core leaves reset only after every ingress has acknowledged the
hold. At other times a link clock can stop while its link is idle. A packet is committed
at the second ``clk_lnki`` edge after the edge that samples its tail, and the link
returns credits once its clock runs again.

No port accepts a transfer while the logic behind it is in reset. Each reset, with its
internal extension, puts the ports behind it in this state:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port
     - in reset
   * - ``lnki_credit``
     - 0, from the second ``clk_lnki`` edge after ``rst_lnki_n`` falls and the fifth
       after ``rst_core_n`` falls
   * - ``lnki_valid`` and the flit
     - Ignored, with no error and no credit
   * - ``vaultv_valid``
     - Low from the second ``clk_core`` edge after ``rst_core_n`` falls
   * - ``vaultv_credit``
     - Ignored while the core is in reset, with no error
   * - AXI4-Lite ready and valid outputs
     - Low within 2 ``clk_ctl`` cycles after ``rst_ctl_n`` falls

.. list-table:: State after each reset alone
   :header-rows: 1
   :widths: 31 23 23 23

   * - state
     - ``rst_core_n``
     - ``rst_lnki_n``
     - ``rst_ctl_n``
   * - credits and framing of link i
     - reset
     - reset
     - kept
   * - packet in progress at link i
     - dropped
     - dropped
     - kept
   * - committed packets of link i
     - dropped
     - dropped, unless matched before the flush starts
     - kept
   * - packet in transfer to a vault
     - cut off
     - finished to its tail
     - kept
   * - pools and allocator pointers
     - reset
     - kept
     - kept
   * - HASH_SEL and INIT_CREDITS
     - reset
     - kept
     - kept
   * - HASH_SEL copy of link i
     - reloaded
     - reloaded
     - kept
   * - LINK_ERROR bits of link i
     - cleared
     - cleared
     - kept
   * - POOL_ERROR and PKT_COUNT
     - cleared
     - kept
     - kept
   * - AXI4-Lite slave and its outstanding transfer
     - kept
     - kept
     - reset, transfer dropped
   * - phase of ``clk_ctl``
     - kept
     - kept
     - kept

Core reset
~~~~~~~~~~

``rst_core_n`` resets the core domain and holds every ingress in reset through its
synchronizer. The queues are emptied on both sides, the links' credits are voided
and its framing and LINK_ERROR bits are cleared. HASH_SEL, INIT_CREDITS, POOL_ERROR,
PKT_COUNT, the pools and the allocator pointers take their reset values. The vault
valids go low, and a packet in transfer is cut off, because the vault controllers are
reset with the core and discard it. The rest of a packet that is cut off never
appears, and no packet queued before the assertion reaches a vault after the release.

After ``rst_core_n`` is released, the core leaves reset once each ingress has
acknowledged, through a synchronizer, that it is held and clear. This takes at most 32
``clk_core`` cycles and does not wait for a link reset that is still asserted. The
ingresses then leave the hold and return full windows. A link whose ``rst_lnki_n`` is
high returns its first credit within 64 ``clk_lnki`` cycles of the release.

The AXI4-Lite slave keeps working across a core reset, and ``clk_ctl`` keeps its phase.
No transfer is lost. Reads return the reset values. Writes to HASH_SEL and
INIT_CREDITS accepted while ``rst_core_n`` is low, or within 32 ``clk_core`` cycles
after its release, complete with OKAY but can leave the register at its reset value.
Later writes take effect. An INIT_CREDITS write below 5 gets SLVERR at any of these
times, as under `Responses`_, and changes nothing.

Link reset
~~~~~~~~~~

``rst_lnki_n`` at once resets the input stages, framing state and credit count of link
i. A packet still in progress at the link is dropped. Packets that the link has already
committed are handled by the core side. A packet is in transfer from its match until its
tail has been read, and a packet in transfer is finished to its tail. The core then
drops the link's other queued packets by stepping its read pointers up to the committed
pointers, one flit per cycle, and signals the link. The link leaves reset once it has
seen that signal and its synchronized copy of every read pointer has reached the
committed pointer of its queue, and it then returns a full window. This ends within 320
``clk_lnki`` cycles of the release of ``rst_lnki_n``. The other links and the vaults
continue without a pause. The LINK_ERROR bits of link i are cleared.

Because the core sees the reset through a synchronizer, whether a committed packet is
matched between the assertion and the start of the flush is free. A packet that is not
matched by then is dropped, for example one whose vault's pool does not cover it. Each
packet that link i sent before the reset is therefore delivered whole or not at all, and
never twice. Packets sent after the first credit that follows the reset are delivered
normally.

Control reset
~~~~~~~~~~~~~

``rst_ctl_n`` is synchronized on the running ``clk_ctl`` and resets only the AXI4-Lite
slave. A transfer outstanding at the assertion is dropped and gets no response. A write
whose address and data were both accepted before the assertion has already taken effect.
All registers keep their values, because HASH_SEL and INIT_CREDITS are reset by
``rst_core_n`` alone and the status registers show state of other domains. The divider,
the links' copies of HASH_SEL and the pools are not touched. Steering and credits do not
change. A new HASH_SEL whose write response is dropped still reaches every link, and the
16 link cycles after which it applies count from the assertion. The slave accepts
transfers again within 4 ``clk_ctl`` cycles of the release. An access that you present
in the first ``clk_ctl`` cycle after the release, and hold until its handshake,
completes normally.

Resets together
~~~~~~~~~~~~~~~

Because a core reset includes everything that a link reset does, a link reset during a
core reset changes nothing more, and a core reset during a link flush ends the flush
with empty queues. Whenever ``rst_core_n`` and ``rst_ctl_n`` are low together, release
``rst_ctl_n`` at least 64 ``clk_core`` cycles after ``rst_core_n``. The core then leaves
reset while the control reset is still asserted, and the divider phase is set as
described under `Clocks`_.

Power-up
~~~~~~~~

Start all clocks, with ``scan_mode`` and ``scan_en`` at 0, and hold all reset pins
low. Release ``rst_core_n`` first, and ``rst_ctl_n`` at least 64 ``clk_core`` cycles
later. The link resets can be released in any order and at any time. The phase of
``clk_ctl`` is set as the core comes out of reset, and from then ``ctl_phase`` is
valid. The AXI4-Lite outputs are low from 2 ``clk_ctl`` cycles after that until the
slave leaves reset.


Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - ``clk_core``, the link clocks, and ``clk_ctl`` from the divider
   * - shift
     - 1
     - 1
     - ``scan_clk`` at every clock root

In shift mode the clock gates are held open through their test enables, and the reset
synchronizers are bypassed to their pins. You must hold every reset pin high and the
functional clock pins low for the whole of shift. Chain c runs from
``scan_in[c]`` to ``scan_out[c]`` and shifts one bit per ``scan_clk`` rising edge. The
chains are stitched after placement, and until then ``scan_out`` is 0 and ``scan_in`` is
unused. In func mode ``scan_out`` carries no meaning.


Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - Two links request one vault in one cycle
     - The vault's grant pointer decides.
   * - Two links send to one vault in one link cycle
     - Order is free. Each packet arrives whole, and the second starts after the tail
       of the first.
   * - Packets of different links at one vault
     - Order is free, apart from the grant pointer rule above.
   * - Packets of one link to one vault
     - Always delivered in the order sent.
   * - A vault grants a link that accepts another vault
     - The grant is lost for the cycle and no pointer moves.
   * - A vault credit added at the edge that charges a match to that vault
     - Both apply to the pool.
   * - A vault credit while the vault holds no slot
     - Dropped, and POOL_ERROR bit v is set, also at the edge that charges a match.
   * - A reserved vault and a new request of another link
     - The request is not granted until the reserved head packet is matched or
       flushed, unless the link comes between the grant pointer and the reserved link.
   * - A read and a write of one register accepted at one edge
     - The read returns the value before the write.
   * - HASH_SEL written with packets queued
     - Queued packets keep their vault. New packets use the new value from the
       link's next packet boundary.
   * - HASH_SEL written while the links send
     - A header sampled before the write takes effect uses the old value, one
       sampled 16 link cycles after the response uses the new value, and one in
       between uses either.
   * - INIT_CREDITS written with credits outstanding
     - Each pool becomes the new value less the slots its vault holds, or 0 while
       the vault holds more.
   * - HASH_SEL or INIT_CREDITS written while the core is in reset
     - OKAY, and the register keeps its reset value. An INIT_CREDITS value below 5
       gets SLVERR instead.
   * - INIT_CREDITS written below 5 while the links send
     - SLVERR. The register and every pool keep their values, and traffic goes on.
   * - INIT_CREDITS written below 5 in the first ``clk_ctl`` cycle after a core reset
     - SLVERR, and the register keeps its reset value.
   * - A flit offered with no credit outstanding
     - CREDIT is set, and the flit and its packet are dropped.
   * - A bad packet
     - Dropped whole, with its error bits set and its credits returned.
   * - A flit offered while the link or the core is in reset
     - Ignored, with no error and no credit.
   * - ``rst_lnki_n`` with a packet of link i in transfer
     - The packet is finished to its tail.
   * - ``rst_lnki_n`` with committed packets of link i not yet matched
     - Dropped. Whether one is matched before the flush starts is free.
   * - ``rst_core_n`` with a packet in transfer
     - The packet is cut off at the vault port, and its rest never appears.
   * - ``rst_core_n`` with a vault credit
     - The credit is ignored, with no error.
   * - ``rst_ctl_n`` with an AXI4-Lite transfer outstanding
     - The transfer is dropped without a response.
   * - ``rst_ctl_n`` with a write response outstanding
     - The write stays in effect, and its response is dropped.
