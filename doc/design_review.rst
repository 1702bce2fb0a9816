Reedmace-XBAR design review
===========================

The specification, with its floorplan and clocking, was reviewed against the
requirements before design work by working concrete cases through it. A second review
worked through the behaviour settled after that in the same way. Rows DR-20 to DR-22 are
faults that the Murphi models found in the settled behaviour. Rows DR-23 to DR-25
come from a review of release 1.2's leaf rule (section *Clocking* of the
specification: a wide leaf is cut into two leaves at the depth of the others), and
rows DR-26 to DR-36 from a review of release 1.3's spare cells (section *Spare cells*),
each of which read only the requirements and the changed plan. Rows DR-37 and DR-38 are
faults of release 1.3's link ingress against the interface, found after its release,
and rows DR-39 and DR-40 come from a review of their fix (section *Resets and modes*)
that read only the requirements, the plan and the changed sections. Cases marked as seen in
the trial placement with spares were measured on that trial (the r21 record). Each row gives the failing
case, its severity, the fix or the reason for none, and the testbench run, Murphi model,
RTL assertion or flow run that covers it. The table names the checks, and their results
are kept in the run records.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - DR-01
     - Queue 3 of link 0 has its committed slot pointer at 8 (Gray 01100). A five-flit
       packet commits 13 (Gray 01011) on one edge, three bits change, and the core's
       synchronizer can resolve 15 or 14. It grants a phantom packet with a stale
       length, then reads a backward step as a 30-flit advance.
     - high
     - Only a committed packet count crosses, one Gray code per tail. Slots come from
       the head-length store.
     - run mixed, RTL assertion (one Gray bit per edge), ``model/credits.m``
   * - DR-02
     - The committed pointer of link 1 is 10 when ``rst_lnk1_n`` zeroes it, and the
       core reads a jump of 22 flits.
     - high
     - Committed pointers, counts and head-length store survive the link reset. The
       core flushes by stepping its read pointers up to them and then releases the
       link.
     - run reset_link, ``model/credits.m``
   * - DR-03
     - Link 1 is idle, so read-side gate G5 is closed. ``rst_core_n`` clears the write
       side while the read pointer stays at 7. After release the occupancy reads 25 and
       the link never returns a credit.
     - high
     - Every gate is enabled during its domain's synchronized reset and during a link
       flush.
     - run reset_core (one link idle), four-state simulation
   * - DR-04
     - A match for vault 6 registered at edge M opens G1 for M+1 only. The flit
       reaches the crossbar register at M+3 with G1 closed and is lost, and pool 6
       stays charged.
     - high
     - A valid bit and the vault group travel with each read, and the gate is enabled
       one cycle ahead of every load while any stage holds a flit for its group.
     - runs latency and workload (every flit accounted for)
   * - DR-05
     - Link 0 holds 16 credits when ``rst_core_n`` pulses alone. On release the ingress
       returns 16 more and the host overflows a queue.
     - high
     - The first fix kept the link's credit count across a core reset. DR-18 replaced
       it with credits voided by ``rst_core_n`` at both ends.
     - run reset_core, ``model/credits.m``
   * - DR-06
     - A read response is pending when ``rst_ctl_n`` is asserted. The synchronously
       reset divider holds its gate closed (``s_axi_rvalid`` stays high) or open
       (``clk_ctl`` at 900 MHz on paths timed for 450 MHz).
     - high
     - The divider toggles through every reset, and ``rst_ctl_n`` is synchronized on the
       running ``clk_ctl``. DR-17 settles when the phase is set.
     - run reset_ctl, RTL assertion (``ctl_phase`` toggles), ``ctl_phase`` check in
       every run
   * - DR-07
     - INIT_CREDITS is 8, and links 1 to 3 stream one-flit reads to vault 5 while link
       0 has a five-flit head for it. Each returned credit is spent at once, the pool
       never reaches 5, and the full queue of link 0 stops its credits for every vault.
     - high
     - A vault is reserved for a link whose waiting head the pool does not cover.
       DR-15 corrects which link.
     - run hot_vault, ``model/allocator.m``
   * - DR-08
     - ``ctl_phase`` launched by ``clk_ctl`` with a 1,000 ps budget reaches ``clk_core``
       logic up to 1,222 ps after the edge, so the parent can see it one core cycle
       late and misplace ``clk_ctl``.
     - high
     - ``ctl_phase`` is driven by the divider flop itself, on ``clk_core`` at the west
       pin, and is timed on ``clk_core`` with 500 ps.
     - sign-off timing of ``ctl_phase``, ``ctl_phase`` check in every run
   * - DR-09
     - The pin buffer and an AO22 multiplexer take about 61 ps at SS, not 40, and the
       5% late derate applies to the clock network. The planned 345 ps becomes about
       384 ps against 350 ps.
     - high
     - SLVT on the whole clock path and a budget of 330 ps before derate.
     - trunk report at SS and FF after clock tree synthesis
   * - DR-10
     - With the allocator tapped at the die centre its leaves arrive near 236 ps
       against 345 ps for gated leaves. That is 109 ps of skew on the match to read
       address paths, and the ungated vault credit flops sit about 120 ps from the
       mean of the north port registers.
     - high
     - Every ungated group starts from a trunk branch of the same length as the
       gates' branches.
     - trunk report (skew per domain), sign-off port-register check
   * - DR-11
     - Below 48 um the macros (4,494 um\ :sup:`2`) and 7,520 link-side flops fill 64%
       before logic, while the vault band holds 20%.
     - medium
     - Each band is sized from the cell area that it holds, none above about 55%.
     - floorplan check script (utilization per band), density map of the first
       placement
   * - DR-12
     - 524 bus wires and their selects cross the 22 um centre band, which offers about
       565 usable horizontal tracks after straps.
     - medium
     - The read-data buses run on M6 and M7 over the macro row.
     - congestion map of the global route in run r08 (no overflow, the macro row mostly
       under 60%, the north half at 80 to 100%)
   * - DR-13
     - The latency table summed to 11.5 + ``OQ_DEPTH`` core cycles, while the text
       said 13.5.
     - medium
     - The text was corrected to the table.
     - run latency (at most 16 core cycles)
   * - DR-14
     - The vault output budget was said to leave out the launch clock.
     - none
     - Not a fault. Sign-off counts port budgets from the mean clock arrival at the port
       registers, so insertion delay cancels. The remaining port-register window is
       covered by DR-10.
     - sign-off port-register check
   * - DR-15
     - A slow vault has an empty pool, link 0 has a five-flit head for it, link 1
       streams one-flit packets to it, and links 2 and 3 are idle. The grant pointer
       rests at idle link 2, and the rule that reserved the vault only for the link
       that the pointer names does not reserve it. Link 1 takes every credit, the
       pointer returns to 2, and link 0 waits for ever.
     - high
     - The vault is reserved for the first link at or after the pointer that has a
       waiting head. Fixed.
     - run starve, ``model/allocator.m`` (three links)
   * - DR-16
     - A non-default HASH_SEL is written. A link reset or a control reset then leaves
       one link's copy at a different value from the register, and that link steers
       its packets to other vaults than the rest.
     - high
     - HASH_SEL is reset by ``rst_core_n`` only, and a link's copy loads the register
       while the link is in reset. Fixed.
     - run hash_reset
   * - DR-17
     - ``rst_core_n`` is pulsed alone during AXI4-Lite traffic. Setting the divider
       phase at its release moves the ``clk_ctl`` edges under a transfer in progress,
       and the transfer is lost.
     - high
     - The phase is set only when the core leaves reset while the control reset is
       still asserted. Fixed.
     - run reset_core (AXI4-Lite traffic across the reset)
   * - DR-18
     - After a core reset alone the link kept its credits and discarded flits up to the
       next ``sop`` while the core held the ingress. A host that sent a packet in that
       time lost it with no error.
     - high
     - ``rst_core_n`` voids the credits at both ends, and the link returns a new window
       only after the core leaves reset. Fixed.
     - run reset_core (a flit in the first link cycle that has a credit after release),
       ``model/credits.m``
   * - DR-19
     - ``rst_lnki_n`` arrives in mid-packet. The speculative pointer stays past the
       abandoned flits, so the queue's slots and credits fall out of step with the
       core's read pointer.
     - high
     - The link reset moves the speculative pointer back to the committed pointer.
       Fixed.
     - run reset_link (one packet in mid-packet), ``model/credits.m``
   * - DR-20
     - Vault 0 is reserved for link 0, whose two-flit head its pool does not cover. In
       the cycle in which the pool reaches 2, link 0 is reading a packet it has just
       accepted from vault 1, so the reservation lapses and link 1 takes vault 0. The
       grant pointer then passes link 0, and while link 0 has packets for other vaults
       this can repeat without bound.
     - high
     - The vault also stays reserved while the first waiting link is connected to
       another vault. The vault can then idle for up to four cycles. Fixed.
     - ``model/allocator.m``. Runs starve and hot_vault passed on the RTL with the
       lapsing rule too, and only the model shows the fault.
   * - DR-21
     - Link 0 commits two one-flit packets for vault 0, and ``rst_lnk0_n`` is asserted
       in the link cycle after the second tail. Flush done reaches the link before its
       copies of the read pointers have caught up, and the link returns 16 credits
       while slots are still held. The host then overfills the queue.
     - high
     - The link leaves its reset extension only when it has seen flush done and its
       copy of every read pointer equals the queue's committed pointer. Fixed.
     - ``model/credits.m``, run reset_link, and the testbench run
       link_reset_after_tail. In RTL simulation the read-pointer copies never trail
       flush done, so only the model shows the fault.
   * - DR-22
     - The host sends a one-flit packet in the link cycle before ``rst_core_n`` is
       asserted for one core cycle. The ingress sees the hold through a synchronizer,
       and the hold ends while the flit is still on the link wires. The ingress takes
       it with a credit of the new window, and the host holds one credit more than the
       ingress counts.
     - high
     - ``rst_core_n`` must stay low for at least 8 cycles of every clock it reaches,
       the link clocks included, and the host ignores ``lnki_credit`` while it is low.
       The core stays in reset for at least 15 core cycles after the release and until
       every ingress acknowledges the hold, so the hold outlasts the link round trip.
     - ``model/credits.m``, run reset_core (assertion in mid-traffic). A pulse of the
       minimum width is not run yet.
   * - DR-23
     - A regional gate, the ``clk_ctl`` gate or an inverter drives a wide leaf's
       registers directly. Replacing the leaf's driver by two buffers from its input
       would run gated registers ungated, put ``clk_ctl`` registers on ``clk_core``, or
       flip the clock.
     - high
     - Only a buffer that the tree builder placed (``clkbuf_*``, a BUF master) is
       replaced. The flow's own trunk, branch, delay and split buffers keep their
       leaves, whose parts hang below them, and gates and inverters are never cut.
     - tree-stage log (each split names the removed buffer), trunk report (gated
       share of ``clk_core`` flops, insertion per clock), sign-off crossings
   * - DR-24
     - A split adds one BUFx12f input and the wire to two centroids to the parent
       net, so the parent's other leaves arrive later. The balancing step only adds
       delay, and ``clk_core`` insertion was 0.8 ps under its 350 ps limit in r19.
     - high
     - Not changed. Four ``clk_core`` leaves of r19's tree span more than 60 um, and
       the late leaf that the old rule made (22 ps over its branch's mean) is removed.
       The run that first uses the rule must show the insertion at SS.
     - trunk report at SS and FF of run r20, the first with the rule: ``clk_core``
       insertion 342.3 ps at SS (r19: 349.2 ps)
   * - DR-25
     - One cut leaves a part wider than 60 um (a square leaf of 45 x 45 um gives two
       parts of 67.5 um), or the routed ECO moves clock pins over 57 ps at TT to a new
       buffer one level below their leaf.
     - medium
     - Not changed. The cut only shortens the leaf's wires, and clock slew at TT is
       held by the routed ECO's own check and sign-off. The ECO's moved pins are one
       level deeper, which was 7 pins of a link-clock leaf in r19 (link insertion
       under 200 ps against 350).
     - tree-stage log (spans of each split), routed ECO log (moved pins), sign-off
       clock slew
   * - DR-26
     - The plan mapped a gate onto the nearest group of its own region, while the
       check measured the nearest group of any region. In the trial placement with
       spares, 2,282 of the 14,054 registers that have a region lie more than 21.6 um
       from the nearest group of their own region, and 899 more than 40 um. For example
       ``u_allocator.granted[181]`` at (202.7, 18.2) um is 104.4 um from the nearest
       ``alloc`` group, about 240 ps of wire.
     - high
     - A gate has no clock, so it is mapped onto the nearest group with a free spare of
       its kind, whatever the region (section *Spare cells*, step 2). The check
       measures every cell against the nearest spare of each kind, which is the
       spare that this rule picks.
     - spare check on the placed and the final database
   * - DR-27
     - A region names a clock, but a spare flop must also sit behind the right
       regional gate. In the trial the ungated credit input flop
       ``g_vault[5].u_port.credit_q`` at (117.5, 100.8) um is nearest to
       ``spare_vault_55``, whose six nearest leaves are G1 leaves within 6.5 um. A fix
       that clocks a spare there from a G1 leaf loses every credit returned while
       vaults 4 to 7 hold no flit.
     - high
     - A spare flop takes a leaf with the same root as the registers that it joins
       (the same gate G0 to G7, an ungated branch, ``clk_ctl`` or a link clock), taken
       from the fix's own registers and never from the group's region (step 3).
     - sign-off equiv on the fixed database (clock gates proved as enables), the
       testbench's gate-level runs
   * - DR-28
     - The 40 ps allowance leaves 20 ps on all but 85 endpoints of r20, but 77 of them
       are allocator, pool and counter registers, and the 11 under 40 ps are allocator
       registers, the worst ``u_allocator.accept_pointer`` at 27.3 ps. A fix there
       that spends 40 ps fails by up to 12.7 ps, and a metal-only fix cannot resize a
       cell to recover.
     - high
     - Not changed in the grid, because a grid at 9 um over the allocator would take
       about 4 times its 9 groups. The specification states the limit: such a fix may
       spend only its slack above the +20 ps setup goal (about 2 ps, 1 um, in 1.4's
       r24e), is timed at SS before routing, and otherwise needs the base layers
       again.
     - sign-off setup at SS on the fixed database
   * - DR-29
     - The control registers have one group, at the west edge, while five
       ``u_ctl_regs.init_credits`` flops sit beside the pools, 118 to 133 um away. A
       fix in their cone mapped on that group pays about 330 ps of wire.
     - medium
     - Not changed. Gates and flops are mapped on the nearest group whatever its
       region (DR-26, DR-27), so such a fix takes an ``alloc`` group beside the pools
       and clocks its flop from the ``clk_ctl`` leaf of ``init_credits``.
     - spare check (flop distance from every cell)
   * - DR-30
     - The core reset synchronizer (two ``DFFASRHQNx1`` of ``u_core_reset``) lies among
       the ``alloc`` registers, but ``alloc`` groups held no async-reset spare.
     - medium
     - The ``alloc`` groups get a ``DFFASRHQNx1`` and a ``TIEHI``, like the link and
       control groups.
     - spare stage log (cells per group), spare check (mix of each group)
   * - DR-31
     - A detailed route of the whole block after a fix also moves neighbouring nets and
       the clock trunk, and a FIXED wire type or dont_touch does not prevent it. The
       trunk carries the 0.160 um M6 width that cured M6.W.3, and ``clk_core``
       insertion has 5 ps to its target.
     - medium
     - Every net that the fix does not touch is held as special wiring in a scratch
       session from the DEF, only the fix's nets are routed, and their wiring is
       spliced back (step 4).
     - ``[frozen]`` figure nets_rerouted on the fixed database, trunk report at SS and
       FF after the fix, sign-off DRC
   * - DR-32
     - A group held no delay cell, and a metal-only fix cannot add a hold buffer. In
       the trial ``spare_alloc_40`` lies 1.7 um from a B2 leaf (311.6 ps at SS) and
       13.5 um from G6 leaves (340.8 ps). A new register there that launches a short
       path into a G6 register loses that difference, and a direct hop has about 13 ps
       of hold slack at FF.
     - medium
     - Each group gets one ``HB4xp67`` and one ``HB1xp67`` (RVT), the cells of the hold
       repairs. The hold-buffer count takes only cells named ``hold*`` and
       ``eco_hold*``, so these are counted apart as spares.
     - hold-buffer count (its spare line), sign-off hold at FF on the fixed database
   * - DR-33
     - A ``[frozen]`` list of the used spares alone misses the cells that stay but are
       reconnected, whose connections the netlist item compares.
     - medium
     - The fix keeps ``base_layers``, ``placement``, ``ports``, ``pins``, ``pin_order``
       and ``outline``, not the netlist or the clock tree, and its ECO script lists
       the used spares and every cell whose pins it moved, with the reason.
     - ``[frozen]`` on the fixed database
   * - DR-34
     - A spare flop adds about 2 fF to a leaf of 20 to 40 fF, 1 to 2 ps at SS. With both
       flops of a group on the latest ``clk_core`` leaf, insertion goes from r20's
       342.3 ps to about 346 ps, over 1.3's target of 345 ps and under the 350 ps limit.
     - low
     - Not changed. A fix clocks a spare from a leaf that is not the latest, and its
       record gives the leaf's arrival from the trunk report.
     - trunk report at SS after the fix, sign-off clock slew
   * - DR-35
     - A fix needs an AND input held high in a group without ``TIEHI``, or a repair
       splits, shares or buffers a tie net. In the trial's tree database every tie
       net held only its own group's pins, no spare input had left its tie, and every
       spare was still FIRM with its master.
     - low
     - Not changed. An ``INVx1`` whose input stays on the ``TIELO`` gives the constant,
       and the kit's ``TIELOx1`` view sets no fanout or capacitance limit.
     - spare check (tie nets, placement status, masters against the placed database)
   * - DR-36
     - The spares could be counted as logic in the SLVT share or the hold-buffer count,
       or a longer fix wire could break an antenna rule.
     - low
     - The SLVT share and the hold-buffer count print the spares on a line of their own
       and leave them out of the logic figures. The kit's technology LEF carries no
       antenna rule.
     - SLVT and hold-count scripts, sign-off antenna
   * - DR-37
     - ``rst_lnki_n`` is released while HASH_SEL is written from FIELD_A 4 to 7. Bit 0
       reaches the link before the edge at which its flush ends and bit 1 after it, so
       the copy that the link loaded in reset holds FIELD_A 5. The host sends a header
       for address 0x20 at its first credit, before the toggle has reloaded the copy,
       and it goes to vault 1, which neither value selects.
     - high
     - In reset the link samples HASH_SEL into a sample register, stops at the edge at
       which its reset, flush and hold end, and stays blocked for six more link cycles.
       The sample reaches the steering copy at the sixth edge, and a toggle load at
       that edge takes priority. The toggle of a change caught in flight reloads both
       by the fifth edge.
     - run hash_skew_at_release (``HASH_COPY_CHECK``), its mutant in ``make test``,
       sign-off crossings
   * - DR-38
     - A link's queue for vault v is full, so the host holds no credit. The host sends a
       flit in the cycle before a freed slot's credit appears, or in the cycle before
       the first credit after a link reset. The flit is accepted, because the count
       already holds the credit launched at the edge that samples it, and the next legal
       flit is dropped with CREDIT.
     - medium
     - The CREDIT check compares the outstanding count with the credits launched at the
       flit's sample edge, and the flit has a credit only while the count is higher.
     - run credit_in_flight, its mutant in ``make test``
   * - DR-39
     - HASH_SEL is written twice, two ``clk_ctl`` cycles apart, with both writes changing
       it. A link detects the first toggle and loads its copy while the second write's
       bits are still crossing, and takes a value that HASH_SEL never had.
     - medium
     - The slave accepts no write before the fourth ``clk_ctl`` edge after a HASH_SEL
       change. A link loads its copy at most 7.4 ns after a change, and the next
       change comes 8.9 ns after it at the earliest.
     - run registers (write spacing), run hash_skew_back_to_back (``HASH_COPY_CHECK``),
       its mutant in ``make test``
   * - DR-40
     - A link clock is stopped while its link is idle, and HASH_SEL is changed twice.
       The toggle returns to its old level, so the link sees no change when its clock
       runs again and keeps steering by the old value.
     - high
     - Not changed. The interface asks for every link clock to run while HASH_SEL is
       written. A request and acknowledge handshake for each link would remove the
       rule.
     - none, open
