Reedmace-XBAR integration
=========================

Reedmace-XBAR is the vault request crossbar of the logic die, delivered as one hard
block, ``reedmace_xbar``, of 266.436 x 134.730 um (run r03). You connect the four host
link layers to its south edge, the 16 vault controllers to its long north edge, and the
AXI4-Lite master and the tester to its west edge. The east edge has no pins. The block
makes ``clk_ctl`` itself from ``clk_core``, and you find that clock's edges from
``ctl_phase``. What the block does at each port is specified in the *Reedmace-XBAR
interface*.

The block is delivered as release 1.4, signed off in run r24e. It is release 1.3 with
two faults of the link ingress mended and a spacing of HASH_SEL writes, as below. Its
ports, pin positions and order and outline are those of 1.3 and 1.2, so it drops into
their place. Its macro row stands 0.288 um higher than 1.3's, because the floorplan
sizes the south band from the ingress flops, which grew. The clock, slack and power
figures below come from run r20's database of 1.2 unless they name r23 or r24e. In r24e
``clk_core`` insertion is 341.9 ps at SS (248.2 ps at FF), worst setup +22.4 ps at SS,
worst hold +8.1 ps at FF in shift mode and +10.0 ps in functional mode, and power
145.320 mW. Regenerate the views from r24e's database before you time the block at your
level.

Release 1.4 differs from 1.3 at the ports in these ways, and a host or driver that
follows the *Reedmace-XBAR interface* needs no change:

* A flit sent in the cycle before a credit appears, while the host holds none, sets
  CREDIT and is dropped. Release 1.3 accepted it and dropped the next legal flit.
* After a link or core reset, the first credit comes six link cycles later than in
  1.3, well inside the interface's bounds.
* After a write that changes HASH_SEL, the AXI4-Lite slave accepts the next write no
  earlier than the fourth ``clk_ctl`` edge. Other writes are not delayed.
* Write HASH_SEL only while every link clock runs. A link whose clock is stopped across
  two changes keeps the old value, in 1.3 as in 1.4.

Release 1.2 has the function of release 1.1: a write of INIT_CREDITS below 5 gets
SLVERR and changes nothing (see the *Reedmace-XBAR interface*), where 1.0 took any
value. 1.2 is built by the whole flow from RTL that carries the rule, with the hold
repair reworked (the *Reedmace-XBAR specification*, section *Hold repair*). Its ports,
pin positions and order, outline and macro placement are those of 1.1 (run r18
record), so it drops into 1.1's place; its cells, wires and clock tree are new. If your
software wrote INIT_CREDITS below 5 on 1.0, expect SLVERR from 1.1 on.

Pins
----

Every pin sits on a routing track at the die edge. The LEF view gives the pin
positions, and the order along each edge is fixed by the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - edge
     - layer
     - pins
   * - south
     - M5
     - Link ports 0 to 3 from west to east. Each port is centred under its link's four
       macros and spread evenly over their width, from west to east in the order
       ``clk_lnki``, ``rst_lnki_n``, ``lnki_valid``, ``lnki_sop``, ``lnki_eop``,
       ``lnki_flit[0]`` to ``lnki_flit[127]``, ``lnki_credit[0]`` to
       ``lnki_credit[3]``.
   * - north
     - M5 and M7
     - Vault ports 0 to 15 from west to east, each spread over one sixteenth of the
       core width in the order ``vaultv_flit[0]`` to ``vaultv_flit[127]``,
       ``vaultv_valid``, ``vaultv_sop``, ``vaultv_eop``, ``vaultv_credit``. The
       first pin of each port is on M5, and the layers alternate from there.
   * - west, from the south end
     - M4
     - ``clk_core``, ``rst_core_n``, ``scan_clk``, ``scan_mode``, ``scan_en``, then
       ``scan_in[c]`` and ``scan_out[c]`` in pairs from chain 0 to 15, at 0.48 um steps
       from 1 um above the core's south edge
   * - west, at mid-height
     - M4
     - ``rst_ctl_n``, ``ctl_phase`` and the AXI4-Lite pins in name order, at 0.48 um
       steps, centred on the core's mid-height

The vault edge carries 2,112 pins, which is why neighbours alternate between two
layers. Take the vault buses away from the north edge in vault order, so that they do
not cross. The vault ports have the largest external budget (610 ps) because the vault
controllers are across the die. The LEF view has one obstruction on every layer that
the block uses, M1 to M9, over the whole core. The 1.35 um margin between the core and
the die edge carries only the pins, and no route of yours may cross the block.


Clocks
------

.. list-table:: Clock arrivals, routed and extracted (run r20)
   :header-rows: 1
   :widths: 16 14 30 22 18

   * - clock
     - frequency
     - pin
     - insertion delay at SS
     - skew at SS
   * - ``clk_core``
     - 900 MHz
     - west edge, southwest corner
     - 342.3 ps (251.2 ps at FF)
     - 46.6 ps
   * - ``clk_ctl``
     - 450 MHz
     - none, made on the block
     - 349.7 ps
     - 15.3 ps
   * - ``clk_lnk0`` to ``clk_lnk3``
     - 781.25 MHz
     - south edge, west end of each link port
     - 201.2 ps at most
     - 52.3 ps at most

``clk_core`` comes from the cube's core PLL. Inside the block it passes a pin buffer
and the scan multiplexer and runs on a planned trunk to eight regional gates. Each
``clk_lnki`` comes from its link's receive layer and is asynchronous to ``clk_core``
and to the other links. The port budgets are counted from the mean clock arrival at
the block's port registers, not from its clock pins, so balance your clocks to the
vault controllers, the link layers and the AXI4-Lite master against the arrivals
above. The Liberty views do this for you, because their arcs start at the clock pins.

The AXI4-Lite port is timed on ``clk_ctl``, which exists only inside the block. Run
your AXI4-Lite master on ``clk_core``, sample ``ctl_phase`` on ``clk_core``, and use it
as the clock enable of every AXI4-Lite flop of the master, both those that drive the
block and those that capture its outputs. ``ctl_phase`` is 1 only in the core cycles
that end with a ``clk_ctl`` rising edge, and every transfer therefore starts and ends
on a ``clk_ctl`` edge. Each AXI4-Lite path is then a two-cycle path on ``clk_core`` within
the 1,000 ps port budget, and ``ctl_phase`` itself is a one-cycle path on ``clk_core``
within 500 ps. It comes straight from the divider flop, which is placed at its pin.

The divider runs through every reset. Its phase is set once, when the core leaves
reset while ``rst_ctl_n`` is still low, and that one ``clk_ctl`` period lasts three core
cycles. A later reset of ``rst_core_n`` alone or ``rst_ctl_n`` alone does not move the
phase, and your master therefore need not be reset when the core is reset.


Resets
------

Each reset pin is active low, asserted asynchronously and released through a
synchronizer on the clock of its domain. Hold each pin low for at least 8 cycles of
every clock that its logic runs on, which for ``rst_core_n`` includes the link clocks.
At power-up, start all clocks with ``scan_mode`` and ``scan_en`` at 0 and all resets
low. Release ``rst_core_n`` first and ``rst_ctl_n`` at least 64 ``clk_core`` cycles
later, and keep the AXI4-Lite master in reset until ``rst_ctl_n`` is released. The link
resets can be released in any order at any time. Whenever ``rst_core_n`` and
``rst_ctl_n`` are low together, release them in the same order and at least as far
apart.

Keep every link clock running while ``rst_core_n`` is low and until each link has
returned its window, because the core leaves reset only after every ingress has
acknowledged the hold. Reset the vault controllers with ``rst_core_n``. A core reset cuts
off a packet in transfer, and the controller must discard it.

.. list-table:: What the host does on each reset
   :header-rows: 1
   :widths: 14 46 40

   * - reset
     - host link credits
     - ready again
   * - ``rst_core_n``
     - Clear the credit counter of every link when the pin falls, and ignore
       ``lnki_credit`` while it is low.
     - The core leaves reset within 32 ``clk_core`` cycles of the release. A link
       whose ``rst_lnki_n`` is high returns its first credit within 64 ``clk_lnki``
       cycles of the release.
   * - ``rst_lnki_n``
     - Clear the counter of link i when the pin falls, and ignore ``lnki_credit``
       while it is low. The other links keep theirs.
     - Link i returns its window within 320 ``clk_lnki`` cycles of the release. The
       other links and the vaults continue.
   * - ``rst_ctl_n``
     - Keep every counter. Credits and steering do not change.
     - The slave accepts transfers within 4 ``clk_ctl`` cycles of the release. A
       transfer outstanding at the assertion is dropped without a response.

After a core or link reset the block returns the full window of 16 credits, over at
least two cycles, and the first credit shows that the link is ready. Flits offered
while the link or the core is in reset are ignored, with no error and no credit.
Write INIT_CREDITS (reset value 16) to the vault controllers' command-queue depth, 5 to
63, and change it or HASH_SEL only with traffic stopped. A write to either that is
accepted while ``rst_core_n`` is low, or within 32 ``clk_core`` cycles after its
release, can leave the register at its reset value.


Scan
----

Only shift mode is specified. The 16 chains run from ``scan_in[c]`` to ``scan_out[c]``,
each within one clock domain and at most 1,200 flops long. They are stitched in
placement order, re-linked one clock leaf at a time once the tree is built (same flops
and ends), and never end on a synchronizer's first stage, and synchronizer flops are
left out of them. Every scan flop drives its chain from an inverting output, and a
chain of odd length therefore shows its input inverted. The chain list that stitching
writes gives the domain, length and end flops of each chain. In run r20 the longest
chain held 1,038 flops, and the shift simulation passed every chain in 1,520 cycles on
the final netlist.

.. list-table:: Pins during shift
   :header-rows: 1
   :widths: 40 60

   * - pin
     - value
   * - ``scan_mode``, ``scan_en``
     - 1
   * - ``clk_core``, ``clk_lnk0`` to ``clk_lnk3``
     - 0
   * - ``rst_core_n``, ``rst_ctl_n``, ``rst_lnk0_n`` to ``rst_lnk3_n``
     - 1, released for the whole of shift
   * - ``scan_clk``
     - 100 MHz at most
   * - ``scan_in``, ``scan_out``
     - driven and strobed on ``scan_clk``, with 3 ns of the period outside the block

``scan_mode`` selects ``scan_clk`` at every clock root and bypasses the reset
synchronizers to their pins, and ``scan_en`` opens every clock gate through its test
enable. Each ``scan_out`` is gated by ``scan_mode`` and stays low in functional
operation. Tie ``scan_mode``, ``scan_en``, ``scan_clk`` and ``scan_in`` low outside
test, because the functional constraints assume it.


Supply
------

The block has one supply pair, VDD and VSS. Its grid has M1 and M2 rails, straps on M5,
M6 and M7 and a mesh of 1.6 um straps on M8 and M9. The M9 straps run from south to
north. Connect your supply to every M9 strap of each net at three rows, 23.355, 67.365
and 111.375 um above the die's south edge. These are the crossings of a parent grid
taken at a 43.2 um pitch, with the rows spread evenly over the core's height. The
feed-point table ``signoff/power_sources.toml`` lists every point (108 on VDD and 75 on
VSS), and ``make power-sources`` writes it from the final database. Every M9 strap is a
supply pin of the LEF view (36 VDD and 25 VSS), including the two VDD straps and one
VSS strap that the final stage adds in each 21.6 um pitch. If your straps cross the
block elsewhere, its drop figures no longer hold, and the analysis must run again at
your rows.

Sign-off takes the feed points as ideal sources, and the block's static drop is
therefore counted from its M9 straps. The drops of the two levels add. Leave the block
2% of the supply on each rail (14 mV at the typical 0.7 V), and keep the drop of your
grid up to those straps within the chip budget less that share. In run r20 the block
measured at most 1.76% (12.3 mV, the worse rail) at 145.3 mW, within its share.


Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - view
     - contents
   * - GDS
     - Final layout. The macros are empty, because the PDK has no layout for them.
   * - LEF
     - Abstract with the pins and one obstruction over each layer used
   * - Liberty
     - Timing model of the functional mode at each of SS, TT and FF, one file for each
   * - netlist
     - Final Verilog netlist with the scan chains, without fillers and taps
   * - SPEF
     - Parasitics at SS, TT and FF
   * - SDC
     - Constraints of the func and the shift mode, with the port budgets resolved on
       the built clock tree
   * - trunk report
     - Arrival of ``clk_core`` at each regional gate and at the leaves, at SS and FF

``make views`` wrote the eleven files of these views, all but the trunk report, from
the final database of run r20. Each Liberty view was written in a separate session
from the extracted parasitics of its corner, because with several corners loaded every
view took the slow corner's clock to output, which would hide hold misses at your
level. Time each corner with the view of that corner, and use only views of the final
database, because the clock latency of an earlier database differs from the routed
one.

``make compare-views`` checked the r20 views against the final database:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - view
     - agreement with the database
   * - LEF pins
     - 2,807 pins (2,805 signal, 2 supply) against 2,807 terminals, every pin on its
       planned side, layer and shape; 61 supply shapes on M9 against 61
   * - LEF obstructions
     - M1 to M9, over the core
   * - Liberty setup and hold
     - equal to the block's own timing (0.0 ps) at ``lnk3_flit[127]``,
       ``vault0_credit`` and ``s_axi_wdata[0]``, at SS, TT and FF
   * - Liberty clock to output
     - within 4.3 ps of the block's own timing at ``lnk0_credit[3]``,
       ``vault15_flit[127]``, ``s_axi_rdata[0]`` and ``ctl_phase`` (the view is the
       faster one, by at most 4.3 ps at SS, 3.1 ps at TT and 2.5 ps at FF)

Because the views give the block's outputs up to 4.3 ps early, keep 5 ps more setup
margin on paths that start at the block's outputs.

The Liberty views leave out the driving cell of the block's inputs and the load on its
outputs, and your driver and load are counted once, at your level. The AXI4-Lite arcs
are given against ``clk_core``, because ``clk_ctl`` is made inside the block and a
timing model can relate arcs only to a clock pin. Time them as two-cycle paths on
``clk_core``, qualified by ``ctl_phase`` as described under Clocks. The block was closed with external delays up to the port
budgets of the interface (510 ps on the links, 610 ps on the vaults, 1,000 ps on
AXI4-Lite and 500 ps on ``ctl_phase``) and with a minimum external delay of 0 on every
data port, both counted from the mean clock arrival at its port registers. Keep your
setup paths within those budgets, and keep your hold paths above 0 with a margin at your
level, because the hold margin inside the block is small. In the r20 sign-off run the
block's worst hold was +5.3 ps at FF (shift mode, +10.9 ps in functional mode) and its
worst setup +27.3 ps at SS.


Spare cells
-----------

The block carries 70 groups of spare cells, as since release 1.3, for a logic fix in the metal layers alone.
They are part of the netlist and the GDS, and they change no port, pin, view or
budget. Each group holds 16 gates (two ``INVx1`` and ``AO21x1``, and one each of
``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``OR3x1``, ``AND4x1``, ``OR4x1``,
``OA21x2``, ``AOI21x1``, ``OAI21x1``, ``OA211x2`` and ``XNOR2x2``), a ``BUFx2``, the
delay cells ``HB4xp67`` and ``HB1xp67``, and two ``DFFHQNx1``. Groups in the link
ingress, allocator and control register regions add a ``DFFASRHQNx1``, and groups in
the vault band an ``OA222x2``. The groups stand on a grid of 16 columns at the vault
pitch in four rows (14, 64, 93 and 119 um above the core's south edge), with one more
group at the median point of each read side, the allocator and the AXI4-Lite registers.
Every standard cell lies within about 34 um of a spare of each kind, and every cell
outside the macro row within about 25 um.

.. list-table:: Spare cells (run r24e)
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - groups and cells
     - 70 groups, 1,644 cells
   * - area
     - 187.8 um\ :sup:`2`, 1.5% of the cell area
   * - leakage at TT
     - 1.84 uW
   * - farthest standard cell from a spare of each kind
     - 34.0 um

Every input of a spare is tied low through its group's ``TIELOx1`` (the async-reset
flop's set and reset pins high through a ``TIEHIx1``), and every output is open. The
spare flops' clock pins sit on the tie net, so they belong to no clock tree and no scan
chain, and your tools see them as unclocked registers. The cells are named
``spare_<region>_<index>_<cell>_<count>`` (for example ``spare_vault_48_NAND2x1_0``),
and ``make spare-check`` lists every group and its place.

A fix changes only wires and vias on M1 to M7 inside the block. It takes each used
input off its group's tie net, connects the spare's output, and routes only the nets
that it changes, while every other net is held. A gate is taken from the nearest group
with a free spare of its kind, and a flop from a group near the registers that it joins,
clocked from a leaf with the same root as those registers. The fixed block keeps its
cells, places, fill, pins and outline, so its LEF view is unchanged and your floorplan
and grid stay valid, but its netlist, Liberty views and SPEF are written again and must
replace the old ones. The *Reedmace-XBAR specification*, section *Spare cells*, gives
the plan and its limits, among them that a fix on the allocator's tightest paths must
find its spares within about 1 um, so such a fix needs the base layers again.


Estimates
---------

The VOQ macros have only a typical Liberty view. Every corner reads it, with a 10%
derate in both modes, and the figures below, which include the macros, are estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - figure
     - reason
   * - setup and hold slack of the block (run r20)
     - They include the macros' read and write paths on the typical view.
   * - clock arrivals at SS and FF (run r20), and with them the clock arcs of the
       Liberty views
     - The link and read-side trees drive the macros' clock pins, whose load comes
       from the typical view.
   * - power (145.3 mW) and static drop (run r20)
     - Each macro is counted at the power of its typical view at the workload
       (4.39 mW) plus the specification's 2.5 mW for each macro.

No data arc of a Liberty view passes through a macro, because every port is registered
at its pin.

Sign-off's power figure of run r20 splits as follows. The 16 macros count 6.89 mW
each, which is their view's 4.39 mW at the workload and the 2.5 mW added to every
macro. The static drop was judged at the whole 145.3 mW, and so at the higher figure.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - part (run r20)
     - power (mW)
     - share
   * - 16 VOQ macros
     - 110.2
     - 76%
   * - clock network
     - 9.9
     - 7%
   * - sequential cells
     - 16.1
     - 11%
   * - combinational cells
     - 9.1
     - 6%
   * - leakage, within the three rows above
     - 2.2
     - 
   * - total
     - 145.3
     - 100%


Open items
----------

The block's ``clk_core`` insertion is 341.9 ps at SS in r24e, 8.1 ps under its 350 ps
limit, and the clock arcs of the Liberty views carry it. Two HASH_SEL changes while a
link clock is stopped leave that link on the old value (see above). Releases 1.0 and 1.1 carry wrong-way M6
pieces of their 0.064 um trunk rule that break the kit's rule M6.W.3 outside the
windows their DRC runs drew (3 in 1.1's layout). 1.2 routes its trunk with a 0.160 um
rule on M6, so replace a 1.0 or 1.1 block by 1.2.
