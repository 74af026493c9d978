Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding below
was worked as a concrete case against the plan and the kit data, and the plan and the limits were corrected as stated.
A second round of cases (S1 to S6) was taken after the first RTL was written, and each is answered in the design.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight back-to-back 256-byte writes overrun the single-port receive SRAM, because each frees its credit only after
       its LCRC check and a read-out at one word per two cycles. Every third write stalls.
     - serious
     - Posted writes go from the data link layer straight into the downstream posted-write buffer, and prefetch
       completions into their prefetch SRAM space, committed on a good LCRC. Posted credits are advertised against
       that buffer (8 headers, 128 data credits).
     - ``+test=workload``, figure ``payload_cycles`` (goal at most 128)
   * - R2
     - A 256-byte read completes in four 64-byte pieces, and a posted write arrives between pieces two and three. With
       one pointer record per completion, the third piece is delivered before that write reaches the PCI bus.
     - serious
     - The write pointer is recorded for each piece, and each piece is delivered only once its own record has drained.
       The upstream direction records the upstream buffer's write count for each downstream read.
     - ``+test=ordering``, split completions with an interleaved posted write in both directions
   * - R3
     - A downstream read retried by a slow PCI target blocks posted writes and completions queued behind it in the
       receive SRAM.
     - moderate
     - Only non-posted requests wait in the receive SRAM. Posted writes and completions are steered past it, and each
       non-posted request records the posted-write pointer.
     - ``+test=ordering``, retrying PCI target with posted writes behind a read
   * - R4
     - A memory write for the secondary bus arrives during Secondary Bus Reset and blocks the configuration write that
       would clear the bit.
     - serious
     - While the PCI domain is in reset, every request routed to the secondary bus is completed at once (posted
       writes discarded with their credits returned, non-posted requests with the master-abort response).
     - ``+test=resets``, Secondary Bus Reset with a memory write and a type-1 configuration read during it
   * - R5
     - Secondary Bus Reset clears only the PCI end of a dual-clock buffer, so the Gray code jumps and the core side
       resends stale entries.
     - serious
     - Each dual-clock buffer is cleared as a unit through a handshake, and each side stays closed until its partner is
       out of reset (see S1 for the form of the handshake).
     - ``+test=resets``, each reset alone with pointers in mid-lap
   * - R6
     - A core reset just after a lookup toggles leaves DEVSEL# asserted for the whole link retraining, or creates a
       lookup nobody asked for.
     - serious
     - A synchronized core-ready level makes the target retry at once during a core reset, the target retries by itself
       without a result by PCI clock 6, either reset clears both ends of the handshake, and a stray result is dropped.
     - ``+test=lookup_reset``, core reset at each PCI clock of a lookup, both toggle parities
   * - R7
     - Memory BIST started by software while traffic is buffered overwrites posted writes and replay data.
     - serious
     - Memory BIST runs on all nine SRAMs only after ``perst_n``, before the link leaves Detect, and latches its result.
     - memory BIST status checked in every bench run, on the RTL and on the final netlist
   * - R8
     - With the B-port BIST clock on ``pclk``, BIST reads of the B ports have no timing arcs and fail the crossing check.
     - moderate
     - Each BIST clock is the clock of its functional port, with a compare stage on ``pci_clk`` beside each two-port
       SRAM and a synchronized result.
     - sign-off crossings and slack
   * - R9
     - The north edge holds 26 pads, not 24, and no edge holds three two-port SRAMs.
     - serious
     - Pad table corrected (north 26, east and west 24, south 13). Every macro has a first position.
     - floorplan check in CI, layout picture
   * - R10
     - A locked load of 10,000 fF on bidirectional pins gives 10.27 pF with the pad's own pin, past the end of the
       pad's delay tables.
     - serious
     - Bidirectional PCI pins are loaded with 9,700 fF, output-only pins with 10,000 fF.
     - sign-off electrical
   * - R11
     - Judged at the sustained workload's power, the IR limit could pass at 1.6% and allow about 3% at 1.25 times the
       power virus.
     - serious
     - The limits name ``test=power_virus`` as the power workload.
     - sign-off power and ir
   * - R12
     - A cell ceiling of 62,000 lets synthesis produce a design that the core can't hold at 52%.
     - serious (no change)
     - The ceiling stays at twice the estimate. The first synthesis checks the estimate, and the utilization check holds
       the placed design to the core.
     - first synthesis cell count, utilization check
   * - R13
     - ``payload_cycles`` as plain throughput can never reach 128, since a 256-byte write is 138 cycles on the link.
     - moderate
     - The figure is defined over eight back-to-back writes, with framing, headers, DLLPs and SKP ordered sets removed.
     - ``+test=workload``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A reset of one domain asynchronously clears a buffer pointer that the other domain's running state machine
       still uses, so a clear inside a setup window can split its state.
     - serious
     - Only ``perst_n`` clears both sides asynchronously. A reset of one domain reaches the other as a synchronized
       level, and the running side ends its bus cycle or TLP, clears synchronously and acknowledges before the buffer
       reopens.
     - ``+test=resets``
   * - S2
     - Recorded write counts are taken modulo 16, so eight more writes after a record make a drained record look
       pending again, and a ready completion is refused until the discard timer drops it.
     - serious
     - Each record carries a drained flag that is set when the consumer's count reaches the record and held until the
       piece or request is finished.
     - ``+test=ordering``, aliasing after eight more writes
   * - S3
     - Writes held in the downstream buffer at a Secondary Bus Reset are discarded, but their posted credits never come
       back, so the link partner runs out of credits after a few resets.
     - serious
     - Every discarded write, including one partly received, returns its header and data credits exactly once.
     - ``+test=resets``, credits restored after two Secondary Bus Resets
   * - S4
     - A completion lost beyond the link leaves its queue entry waiting for ever; eight such losses block all upstream
       reads.
     - serious
     - A completion timeout runs while an entry waits for completions. On expiry the error is reported, the next retry
       gets a target abort, and a generation bit in the tag keeps a late completion from matching a reused entry.
     - ``+test=errors``, dropped completion
   * - S5
     - The lookup was toggled at PCI clock 1, before the byte enables are on the bus, so the queue stores the command
       instead of the byte enables.
     - serious
     - The lookup is toggled at PCI clock 2 with the real byte enables, and every later step moves by one clock
       (STOP# or TRDY# driven at clock 7 and sampled at clock 8).
     - ``+test=config``, one-byte I/O and memory reads with their byte enables checked on both sides
   * - S6
     - In scan capture one pulse clocks both trees, and crossing paths between them have no hold check.
     - serious
     - In test mode two AD pins (``pci_ad[18]`` and ``pci_ad[19]``) enable the capture clock of each tree separately,
       and both are forced on during shift. The shift mode's constraints leave ``scan_en`` free, so capture is timed
       too, with both trees pulsed and the paths between them checked for hold.
     - scan shift simulation, shift-mode timing with capture (run capture-1)

Clock branches
--------------

The branch clock gates, added after the RTL freeze for idle power, were reviewed in the same way by a reviewer who had
only the requirements and the changed clock plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A branch gate placed beside the root sees the clock about 1 ns before the group gates, and its enable must come
       from the far side of the unit, so the prefetch branch, whose group enables had the least slack (2.25 ns on
       final-1), can miss setup at the slow corner.
     - serious as planned
     - The branch gates belong to ``clock_reset`` in the hierarchy only. The placer puts each one beside the group
       gates it feeds, and the clock tree is built through it like any gate. The worst branch enable (``dll_tx``)
       keeps 1.5 ns at the slow corner, and sign-off finds a worst setup slack of +1.37 ns.
     - setup at the slow corner in sign-off (run idle-3)
   * - C2
     - With the PIPE path and the data link layer on the ungated tree, idle power stays above 15% of full load before
       any other cell is counted.
     - serious
     - The data link layer has branches of its own, and its free-running flags and state are clocked only when they
       change. The PIPE path must run in L0, so the limit is still missed (45.1% in run idle-3) and stays listed.
     - idle-power check, listed in ``signoff/pending``
   * - C3
     - Trunks from every branch gate at the root add clock buffers where the power virus already loads the core
       supply most.
     - moderate
     - No trunk is added, since each gate sits at its unit. The root trees have fewer buffers than before (80 against
       175 for ``pclk``, 23 against 67 for ``pci_clk``), and the static drop under the power virus stays at 0.08% on
       VSS and 0.07% on VDD.
     - power-virus IR drop in sign-off (run idle-3)
   * - C4
     - Leaves below a branch gate pass two gates and ungated leaves none, so hold from ungated to branch registers at
       the fast corner and setup into the SRAMs can lose the gate delay if the tree builder does not balance through
       the gate.
     - moderate
     - The tree builder balances through both gates. At the slow corner the clock reaches branch leaves 2.09 to
       2.33 ns and ungated leaves 2.10 to 2.17 ns after the source, and sign-off finds a worst hold slack of
       +0.09 ns at the fast corner.
     - hold at the fast corner in sign-off (run idle-3)
   * - C5
     - A mutant that holds a branch enable at 1 changes no port, and neither do stuck-at-1 faults in the OR of the
       group enables, so neither the bench nor scan capture sees them.
     - moderate
     - None in the design. Such a fault costs only idle power, which the idle-power check measures. The idle run does
       not yet check that every branch enable is low once the link is idle, and scan patterns cannot test those
       faults.
     - idle-power check; ``+test=idle`` does not check the branch enables yet
   * - C6
     - The estimate of idle power added wrongly, kept the gates' power although they stop, and used figures that
       count the flops' clock-pin energy twice.
     - minor
     - The figures are measured instead of estimated (run idle-3).
     - idle-power check
   * - C7
     - Counts of gates and branches disagree between the sections of the plan.
     - minor
     - Counts are taken from the netlist: 10 ``pclk`` and 6 ``pci_clk`` branch gates.
     - the clock gating table in the specification
   * - C8
     - The SRAM clock pins stay on the root trees although each port is driven by one unit.
     - minor
     - Each SRAM port is clocked from the branch of the unit that drives it, and the branch also opens for the port's
       accesses and for memory BIST.
     - ``+test=mbist`` and ``+test=workload``

Link power management
---------------------

Active-state L0s, added for release 1.1, was reviewed in the same way by a reviewer who had only the requirements and
the changed plan. The cases worked were L0s entry racing a new TLP, an EIOS racing an owed NAK, an exit while the
partner is still in L0s, a reset of either clock domain in L0s and ASPM turned off in L0s. The plan was corrected as
below before the RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The PhyStatus input register sat on the stopped receive branch. With the partner already in L0s, the chip's
       transmitter missed the PhyStatus pulse of its P0s or P0 request, stayed in Tx_L0s.Entry or Tx_L0s.FTS, owed
       ACKs it could not send, and the link fell to Recovery and Detect.
     - serious
     - PhyStatus is taken on the transmit branch, which is open whenever a pulse can come, and an assertion checks
       that none comes while it is stopped.
     - ``+test=l0s`` (partner in L0s before the chip enters and before it leaves)
   * - L2
     - Rx_L0s.Entry waited for RxElecIdle and went to Recovery after 64 cycles without it. A partner that leaves
       electrical idle after the legal 20 ns, or a slow idle detector, sent the link to Recovery.
     - serious
     - Rx_L0s.Entry lasts 4 cycles and then goes to Rx_L0s.Idle or, if the line is already active, to Rx_L0s.FTS.
       The PHY's RxElecIdle rise time is stated.
     - ``+test=l0s_race`` (partner leaving L0s at once)
   * - L3
     - The Rx_L0s.FTS timeout of 160 cycles (16,416 with Extended Synch) lay above the base specification's bound.
     - serious
     - 136 cycles, or 8,200 with Extended Synch, just after the partner's 4,096 FTS and SKP ordered sets.
     - ``+test=l0s`` since release 1.2 (4 FTS with a SKP ordered set, and 32 FTS without one: the chip's TS1 150
       cycles after the partner left electrical idle); the 8,200-cycle bound is not simulated
   * - L4
     - With Extended Synch, the partner's exit takes 8,194 cycles, and the replay timer of 702 cycles replayed four
       times without progress and sent the link to Recovery before the ACK could arrive.
     - serious
     - The replay timer adds 8,200 cycles while Extended Synch is set.
     - not simulated (no bench run sets Extended Synch)
   * - L5
     - With Extended Synch, an upstream read sent from L0s waits 65.5 us for the exit, longer than the completion
       timeout of 57 to 65 us, and ends in a target abort.
     - serious
     - The completion timeout is 64 prescaler ticks (0.52 ms) while Extended Synch is set.
     - not simulated (no bench run sets Extended Synch)
   * - L6
     - The register table gave Link Capabilities as 00100011h, which reads as no ASPM support.
     - serious
     - 00004411h.
     - ``+test=config``
   * - L7
     - Link Capabilities bit 20 (Data Link Layer Link Active Reporting Capable) and the Link Status bit it governs
       were set, which the base specification does not allow on an upstream port.
     - serious
     - Both read 0.
     - ``+test=config``
   * - L8
     - A TLP that waited for credits counted as work to send, so a long credit stall kept the transmitter in L0,
       against the base specification's idle conditions and its 7 us entry bound.
     - serious
     - A TLP that waits only for credits does not count, and wakes the transmitter when the credits arrive.
     - not simulated (no run holds back the partner's credits while the link is idle)
   * - L9
     - The 72-cycle replay allowance followed the chip's own ASPM Control, but the partner's transmitter decides the
       chip's receiver L0s. After a hot reset the chip's bit is clear while the partner's is set, and clearing the bit
       shortened a running timer.
     - moderate
     - The allowance is always added. The timer stays inside the base specification's tolerance either way.
     - ``+test=l0s`` (a replay after a lost ACK across an exit)
   * - L10
     - PowerDown and the L0s counters had no stated clock. On the LTSSM's group gate or on ``dll_tx``'s branch they
       stopped, and L0s was never entered or never timed out.
     - moderate
     - They are on the ungated part, each with a group gate of its own that is open while it counts or changes.
     - ``+test=l0s``, idle-power check
   * - L11
     - The interface treats RxElecIdle as asynchronous, and one register fed two state machines, a counter and a
       branch enable.
     - moderate
     - A two-flop synchronizer on the ungated part.
     - clock-domain crossing check in sign-off
   * - L12
     - The idle run sent no configuration write, so ASPM stayed disabled and no run reached L0s.
     - moderate
     - The idle run enables ASPM L0s at both ends, and new runs exercise L0s.
     - ``+test=idle``, ``+test=l0s``
   * - L13
     - With Extended Synch, the 30 us UpdateFC interval woke the transmitter for a 65.5 us exit, so it never rested
       in L0s.
     - minor
     - The interval is 120 us while Extended Synch is set, as the base specification allows.
     - not simulated (no bench run sets Extended Synch)
   * - L14
     - Two sentences of the plan were unclear (the receive symbol registers, and which end's UpdateFC timer wakes
       which direction).
     - minor
     - Reworded.
     - the specification

Link state L1
-------------

L1, L2/L3 Ready and the stopped ``pclk`` tree, added for release 1.2, were reviewed in the same way by a reviewer who
had only the requirements and the changed plan. The cases worked were an active-state request racing a TLP from the
partner, a refusal, a PCI master's write or read during the handshake and at the moment the root gate closes, both ends
leaving L1 at once, each reset in L1 with an access in the first cycle after it, D3hot written with a posted write or a
delayed read still in the bridge, and ASPM Control cleared or D0 written just after the request. The reviewer found no
fault in the wake request, the resets, the timers, the register values or the simultaneous exit. The plan was
corrected as below before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The partner keeps sending PM_Request_Ack until it has seen the bridge's EIOS, so RxElecIdle still read 0 when
       the bridge reached L1.Idle. L1.Idle left at once for Recovery, and L2.Idle for Detect, so the link never
       rested in L1 and every PM_Enter_L23 ended in a link-down.
     - serious
     - The bridge keeps its receiver in P0 after its own EIOS until it has decoded the partner's EIOS and RxElecIdle
       reads 1, and only then asks for P1. L1.Idle and L2.Idle take an exit only after 4 cycles.
     - every L1 entry of ``+test=idle``, ``+test=l0s`` and ``+test=config``, where the partner fails a symbol after the
       chip's EIOS and a PowerDown other than P1 64 cycles after its own EIOS
   * - M2
     - In D3hot the bridge asked for L1 again in its first idle cycle after the partner had brought the link out of L1,
       before the partner's request arrived. It then owed a completion or PME_TO_Ack in L1, and the plan said that a
       bridge in D3hot never starts an exit, so the completion was never sent.
     - serious
     - A completion or PME_TO_Ack owed ends L1 in every D-state, and a bridge in D3hot asks again only after 1,000
       idle cycles.
     - ``+test=config`` (a configuration read in D3hot, answered, and the next request after 1,000 idle cycles)
   * - M3
     - A PM_Active_State_Nak is itself a TLP, so the rule that a TLP received since the Nak allows a new request let
       the bridge ask again every 8 us.
     - moderate
     - Only a TLP other than the Nak allows the next request.
     - ``+test=l0s`` (a refused request, no new request through 12 us of idle, one after the next TLP)
   * - M4
     - The PHY's ``pclk_in`` moved ahead of the root gate, so the insertion delay of the tree below the gate became
       skew on every PIPE path, which the budget no longer stated, and the test multiplexer could not be both among
       the core's loads and beside the PHY.
     - moderate
     - The specification states the skew and its cost on the transmit and receive paths, which the timing analysis
       carries with propagated clocks, and places the multiplexer between the PHY and the root gate.
     - setup and hold of every PIPE pin in sign-off's timing check, at each corner
   * - M5
     - The interface still sent UpdateFC every 30 us while the data link layer was up, which would take the link out
       of L1.
     - minor
     - The interval counts in L0 and L0s only and goes on after the exit.
     - ``+test=idle`` (no UpdateFC while in L1), ``+test=idle_l0`` and ``+test=idle_l0s`` (the 30 us interval)
   * - M6
     - The L1 exit budget left out the partner's P1 exit in series and came to 2.3 us, so the stated margin and the
       reason for the idle time were wrong.
     - minor
     - 3.6 us before symbol lock, with L1 Exit Latency 011b and an idle time of about twice the exit.
     - every L1 exit in the bench, which fails above 8 us (the longest, in ``+test=l0s``, took 361 cycles)
   * - M7
     - With Extended Synch set, the base specification asks Recovery.RcvrLock for 1,024 TS1, which the plan did not
       state, and an exit then takes about 68 us, above the 8 us that the testbench was to enforce.
     - minor
     - Recovery sends 1,024 TS1 with Extended Synch, and the exit limit applies with it clear.
     - not simulated (no run combines Extended Synch with L1)
   * - M8
     - A ready queue entry in D3hot was never taken, since Bus Master Enable is off, and its discard timer raised a
       discard error 1 ms later.
     - minor
     - In D3hot the queue frees ready and failed entries at once without a discard event, as in a PCI domain reset.
     - ``+test=config`` (a read in the queue at D3hot, no Discard Timer Status, the read started afresh after D0)

Spare cells and metal fixes
---------------------------

The spare groups, the Revision ID from tie pairs and the way a metal-only fix is made, added for release 1.3, were
reviewed in the same way by a reviewer who had only the requirements and the changed plan. The cases worked were a
``pclk`` register added beside ``pipe_mac``, a fix at a PCI output register under the 14 ns output budget, a term added
to a group clock gate's enable, a spare flip-flop taken into use and what scan then does, a changed Revision ID, the
fill, density and antenna rules once tie nets are cut, and the spares against idle and power-virus power and the IR
drop. The reviewer found the group content, the tie fanout, the hold delay cell, the split between metal and base
layers, the antenna case and the power and drop cases sound. The plan was corrected as below before the layout was
made.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The fix started from a database rebuilt from the scripts, and its frozen check compared with that rebuild. A
       rebuild that moved one cell by a site would pass sign-off with masks that do not fit the wafers.
     - serious
     - The hand-off folder holds the final DEF beside the GDS with both checksums in its manifest, a fix starts only
       once ``make handoff`` at the release commit reproduces them, and the frozen check starts from that DEF.
     - ``make handoff`` of the closing run final-10, which writes the DEF and its checksum
   * - N2
     - A spare plain flip-flop taken into use could join no scan chain, so the chip would no longer be full scan, and
       the scan check would either miss it or fail on every such fix.
     - moderate
     - The spare flip-flops are the chains' own scan flip-flop with ``SCD`` and ``SCE`` tied low. A fix links a used
       one into a chain of its tree that is one flop short. The scan shift check lists the held spares and counts a
       used one as a chain flop.
     - scan shift check of the closing run final-10 (72 spare flip-flops listed, every chain flop shifted)
   * - N3
     - A new register on the nearest clock leaf loads only when that leaf's group gate is open, so a delayed PhyStatus
       behind the wrong group was never loaded, and the group beside the PHY's ``pclk`` pin runs in L1.
     - moderate
     - A new register takes a leaf of the group whose enable covers its load cycles, or the spare clock gate with an
       enable of its own. The wake group serves only the wake branch, and a leaf with eight sinks is not used.
     - the specification's rules for a fix; no fix has been made on this layout
   * - N4
     - A term added ahead of a group gate's ``GATE`` pin never reaches the branch gate's enable, so the group gate
       opens under a stopped branch.
     - moderate
     - The same term also goes into the branch enable unless the branch is open in all those cycles, and the fix's
       timing report lists the enable paths of every gate that it touches.
     - the specification's rules for a fix; no fix has been made on this layout
   * - N5
     - The spare clock gate's test enable was tied to ``test_mode``, unlike every other gate, and its enable lacked
       the reset flag that every group enable has.
     - minor
     - ``SCE`` goes to ``scan_en``, and the enable is the load condition or the unit's reset flag.
     - the specification's rules for a fix
   * - N6
     - The interface gave the Revision ID as a literal, and the inventory did not check the eight tie pairs, so a
       metal revision could leave the bench, the netlist and the layout disagreeing.
     - minor
     - The interface names ``ppb_pkg::REVISION_ID``, the fix's patch changes it and the bench's expected value
       together, and the inventory checks each pair's place, orientation and driving cell against the package.
     - spare inventory of the closing run final-10 (01h from 8 pairs), ``+test=config``
   * - N7
     - The group count's share of the design had no stated base, and the largest distance from a cell to a group was
       printed but bound by nothing.
     - minor
     - The inventory states the share of the final layout's standard cells and area, and the spare stage adds groups
       at the farthest cell until every logic cell has a group within 450 um.
     - spare stage and inventory of the closing run final-10
   * - N8
     - Edge groups at the middle of an edge's pad registers landed south of the north SRAMs, and the claim that a fix
       there keeps the pad budgets' margins was false.
     - minor
     - The registers that drive and sample the PCI pads stand together near the PCI I/O logic in the north-east of the
       core, not beside the pads, so each edge has one group at the middle of its own registers, and the
       specification states that a fix's added path is the group's distance from those registers.
     - spare stage of the closing run final-10 (groups ``pads_north``, ``pads_east``, ``pads_west``)
