Siracusa-PPB specification
==========================

Siracusa-PPB is a transparent bridge from one PCI Express Gen1 x1 link to a 32-bit PCI bus at 33.33 MHz. It lets a PCI
Express CPU board drive a legacy industrial PCI backplane through the board's bus isolators, with at most 10 pF on each
pin. The chip is built in IHP SG13G2 as one flat level, ``siracusa_ppb``, holding the pad ring, a PCI Express PHY macro
(a black box with its own views), nine SRAM macros and about 31,000 standard cells.

The upstream side is the PHY's 16-bit PIPE at 125 MHz. The downstream side hosts a secondary PCI bus with four external
bus masters and the bridge's own arbiter. Software configures the bridge in band, through configuration TLPs that reach
its type-1 header. What is seen at the ports and in the registers is given in the interface description; this document
gives the structure, the clocking, the floorplan and the derivation of the main sizes.

Data paths
----------

Four flows pass through the bridge.

.. list-table::
   :header-rows: 1

   * - Flow
     - Path
     - Buffer
   * - downstream posted write
     - ``dll_rx`` steers a memory write inside a window straight into ``u_pwd`` as it arrives, committed on a good LCRC.
       ``pci_master`` drains each entry as one burst.
     - ``u_pwd_ram0``, ``u_pwd_ram1`` (8 entries of 256 bytes)
   * - downstream non-posted request
     - ``tl_rx`` stores memory reads, I/O and type-1 configuration requests in ``u_rx_ram``, releases each to
       ``rc_buffer`` once the posted writes received before it have finished on the PCI bus, and ``pci_master`` runs it.
       Read data returns through ``u_rc_ram`` and ``tl_tx`` sends the completions.
     - ``u_rx_ram``, ``u_rc_ram``
   * - upstream posted write
     - ``pci_target`` claims memory writes outside the windows and posts them into ``u_pwu``. ``tl_tx`` sends them as
       memory write TLPs.
     - ``u_pwu_ram0``, ``u_pwu_ram1``
   * - upstream read
     - ``pci_target`` retries the master and looks the request up in ``dt_queue``. A new entry starts ``prefetch``, whose
       memory read TLP is answered by completions that ``tl_rx`` writes straight into the entry's space in the prefetch
       SRAMs. The master's retry then takes the data.
     - ``u_pf_ram0``, ``u_pf_ram1`` (8 entries of 256 bytes)

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - chip top
     - ``siracusa_ppb``
     -
     - pads, PHY, ``ppb_core``
   * - physical layer
     - ``pipe_mac``
     - pclk
     - LTSSM for x1 Gen1, ordered sets, scrambler, framing on the 16-bit PIPE
   * - data link layer
     - ``dll_tx``, ``dll_rx``, ``replay_buffer``
     - pclk
     - sequence numbers, LCRC, ACK/NAK, replay and replay timer, DLLP CRC, flow-control credits
   * - transaction layer
     - ``tl_rx``, ``tl_tx``, ``rx_buffer``
     - pclk
     - TLP decode and routing by the type-1 windows, TLP build, transmit arbitration under PCI Express ordering,
       completions, INTx and error messages
   * - configuration space
     - ``cfg_space``
     - pclk
     - type-1 header, PCI Express and power management capabilities, memory BIST status
   * - posted-write buffers
     - ``pw_buffer`` (``u_pwd``, ``u_pwu``)
     - both
     - dual-clock buffers of 256-byte entries with Gray pointers
   * - read-completion buffer
     - ``rc_buffer``
     - both
     - one downstream non-posted request and its read data
   * - delayed-transaction queue
     - ``dt_queue``
     - pclk
     - ``DT_ENTRIES`` entries with match, select and update in one cycle, discard timers, completion timeouts
   * - prefetch engines
     - ``prefetch``
     - pclk
     - memory read requests of up to 256 bytes per entry, fill of the prefetch SRAMs
   * - PCI target
     - ``pci_target``
     - pci_clk
     - claims upstream cycles, posts writes, retries and completes delayed reads
   * - PCI master
     - ``pci_master``
     - pci_clk
     - drains downstream posted writes as bursts, runs downstream reads, I/O and configuration cycles
   * - PCI arbiter
     - ``pci_arbiter``
     - pci_clk
     - four external masters and the bridge, rotating priority, parking on the bridge
   * - PCI I/O
     - ``pci_io``
     - pci_clk
     - AD, C/BE# and PAR registers and enables, parity, test multiplexers
   * - memory BIST
     - ``mbist``
     - both
     - March C- on all nine SRAMs after every ``perst_n``
   * - clocks and resets
     - ``clock_reset``
     - both
     - test clock multiplexer, root and branch clock gates, reset synchronizers

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Uncertainty (hold / setup)
     - Registers
   * - ``pclk``
     - PHY output pin ``pclk`` (``u_phy/pclk``)
     - 8.0 ns
     - 0.05 / 0.25 ns
     - link and transaction layers, queue, prefetch, A ports of the SRAMs, memory BIST of the A ports
   * - ``pci_clk``
     - pad ``pci_clk``
     - 30.0 ns
     - 0.05 / 0.9 ns
     - PCI target, master, arbiter and I/O registers, B ports of the two-port SRAMs
   * - ``scan_clk``
     - pad ``pci_clk``, shift mode only (shift and capture)
     - 50.0 ns
     - 0.05 / 0.9 ns
     - every scan flop

``pclk`` and ``pci_clk`` are asynchronous. A signal crosses between them only through a two-flop synchronizer, as a Gray
pointer of a dual-clock buffer, or as data held stable under a synchronized toggle. Every crossing path is bounded by
``set_max_delay -ignore_clock_latency 8.0`` with ``set_false_path -hold``. No crossing is cut by a clock group. The
bound also covers the enable pins of clock gates, since a branch enable can take such held data (the target's branch
takes the lookup answer of ``dt_queue`` under the answer's synchronized toggle). Timed as a synchronous path, that
crossing had only the 2 ns between the nearest edges of the two clocks, less uncertainty.

The PHY takes its own ``pclk`` back on the clock input ``pclk_in``, which is driven by the wake branch of the core's
clock tree, ahead of the root gate. Its Liberty times the PIPE pins against ``pclk_in`` (receive outputs valid 3.2 ns
after the edge, transmit inputs set up 3.6 ns before it), so the PIPE budget stays at the PHY pins and does not include
the tree's insertion delay.

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Clocks
     - Case analysis
   * - ``func``
     - ``constraints/func.sdc``
     - ``pclk``, ``pci_clk``
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - ``constraints/shift.sdc``
     - ``scan_clk``
     - ``test_mode`` 1, ``scan_en`` free

In test mode a clock multiplexer at the ``pclk`` root replaces ``pclk`` with the ``pci_clk`` pad, so one pad clocks
every flop. The root gates are placed among their loads. The ``pclk`` multiplexer and the flops of the wake branch
(see clock gating) are placed beside the PHY's ``pclk`` pin. Each tree has a
root clock gate. Its enable is 1 in functional mode, except that the ``pclk`` root gate closes in L1 and L2/L3 Ready
(see clock gating). In test mode it is
``scan_en`` or the capture enable of that tree (``pci_ad[18]`` for the ``pclk`` tree, ``pci_ad[19]`` for the ``pci_clk``
tree), so a capture pulse can be given to one domain at a time. Below its root gate each tree divides into branches
with gates of their own, described under clock gating.

The shift mode leaves ``scan_en`` free, with the same 15 ns and 2 ns budget from ``scan_clk`` as the PCI inputs, so one
mode times both test phases at 50 ns: shift through the scan inputs of the flops and the lockup latches, and capture
through the functional paths. Capture is timed with both trees pulsed together, the worst case, so the paths between
the trees are checked for setup and hold like any other, and a pattern may pulse both trees at once.

PCI pin edges
-------------

The board's PCI agents reach every PCI pin through the bus isolators, so the pads see the edges of the PCI 3.3 V
signaling environment rather than those of an on-chip cell. The PCI Local Bus Specification, Revision 3.0, bounds the
output slew rate of a PCI driver to 1 to 4 V/ns into its test load, measured between 0.2 Vcc and 0.6 Vcc (3.3V
Signaling Environment, AC Specifications, table "AC Specifications for 3.3V Signaling"). It bounds the slew rate of
the PCI clock to the same 1 to 4 V/ns (Timing Specification, Clock Specification, table "Clock and Reset
Specifications"), and the same band of the swing is assumed for it.

The pads' Liberty measures a transition from 10% to 90% of the swing. An edge of slew rate S, taken as a ramp at
Vcc = 3.3 V, therefore has a transition of 0.8 × 3.3 V / S.

.. list-table::
   :header-rows: 1

   * - Edge
     - Slew rate
     - Transition (10% to 90%)
     - Applies to
   * - slowest
     - 1 V/ns
     - 2.64 ns
     - late arrivals (``-max``), the data of a setup check and the capture clock of a hold check
   * - fastest
     - 4 V/ns
     - 0.66 ns
     - early arrivals (``-min``), the data of a hold check and the capture clock of a setup check

At the pads' own supplies, 3.0 V at the slow corner and 3.6 V at the fast one, the same edges would be 2.40 ns and
0.72 ns, so the figures at 3.3 V are the more pessimistic at both ends. Both lie inside the input transition range of
the tables of ``sg13g2_IOPadIn`` and ``sg13g2_IOPadInOut16mA`` (0.12 to 3.5 ns), so the timer interpolates and does
not extrapolate. A hold check on a PCI input thus pairs the fastest data edge with the slowest clock edge, as the PCI
Local Bus Specification allows.

Every PCI input and bidirectional port, ``pci_clk`` included, takes these transitions in both modes in place of a
driving cell. ``perst_n``, ``test_mode`` and ``scan_en`` are driven by logic on the board and keep ``sg13g2_buf_8`` as
their driving cell.

Clock gating
------------

Below its root gate, each tree divides into an ungated part and branches. Every unit that waits in idle has a branch of
its own, one for each clock side of a dual-clock buffer, clocked through a branch gate in ``clock_reset``. On the
branches and on the ungated part, every register group is clocked through a clock gate of its own, enabled by the
group's load condition or a superset of it. The test enable of every gate is ``scan_en``. Every group gate is open while
its unit is in reset and in the first cycle after, and a synchronous clear opens it. A Gray pointer, request toggle or
clear flag that the other domain reads keeps its value while its clock is stopped, and no synchronizer flop is gated.

The enable of a branch gate is the OR of the enables of the group gates on its branch, so every group clock pulses in
exactly the cycles in which it would pulse without the branch gate, and no request waits for a branch to open. A TLP
from the data link layer, a credit return, a synchronized toggle from the other domain, FRAME# or REQ# in the PCI
input registers, and a running completion or discard timer each open their branch in the cycle in which the group that
takes them loads. The synchronizers and the free-running flags of a gated unit are clocked from the ungated part, so
they keep sampling while their branch is stopped. An SRAM port is clocked from the branch of the unit that drives it,
and that branch also opens for the port's accesses and throughout memory BIST.

The data link layer keeps on the ungated part only its UpdateFC interval counter, which counts cycles, with its due
flag, and one reset flag in each unit. Each unit's gates are open while that flag is set, and a flag on a gated clock
would not be set by a reset that a simulator holds from time zero, since it then applies the reset only at a clock edge.

.. list-table::
   :header-rows: 1

   * - Tree
     - Branch
     - Registers
   * - ``pclk``
     - ungated
     - the LTSSM with PowerDown and ``sleep``, and the L0s state machine of each direction with its counters in
       ``pipe_mac``, the L1 request state machine and its idle counter in ``link_power``, the UpdateFC interval counter
       and its due flag and the reset flags of ``dll_tx`` and ``dll_rx``, the reset logic, every ``pclk`` synchronizer
       but the two of the wake branch, the credit-available flags of ``tl_tx``, the prefetch request flag
   * - ``pclk``
     - ``BRANCH_PIPE_TX``
     - transmit path of ``pipe_mac``: ordered-set generator, scrambler, SKP scheduler, PIPE output registers other
       than PowerDown, the PhyStatus input register
   * - ``pclk``
     - ``BRANCH_PIPE_RX``
     - receive path of ``pipe_mac``: PIPE input registers other than RxElecIdle and PhyStatus, word aligner,
       descrambler, ordered-set decoder
   * - ``pclk``
     - ``BRANCH_DLL_TX``
     - ``dll_tx``, ``replay_buffer`` and ``u_replay_ram``
   * - ``pclk``
     - ``BRANCH_DLL_RX``
     - ``dll_rx``
   * - ``pclk``
     - ``BRANCH_TL_RX``
     - ``tl_rx``, ``rx_buffer`` and ``u_rx_ram``
   * - ``pclk``
     - ``BRANCH_TL_TX``
     - ``tl_tx``
   * - ``pclk``
     - ``BRANCH_CFG``
     - ``cfg_space``
   * - ``pclk``
     - ``BRANCH_QUEUE``
     - ``dt_queue``
   * - ``pclk``
     - ``BRANCH_PREFETCH``
     - ``prefetch``, port A of ``u_pf_ram0`` and ``u_pf_ram1``
   * - ``pclk``
     - ``BRANCH_PWD_WRITE``
     - write side of ``u_pwd``, port A of ``u_pwd_ram0`` and ``u_pwd_ram1``
   * - ``pclk``
     - ``BRANCH_PWU_READ``
     - read side of ``u_pwu``, port A of ``u_pwu_ram0`` and ``u_pwu_ram1``
   * - ``pclk``
     - ``BRANCH_RC_CORE``
     - ``pclk`` side of ``rc_buffer``, port A of ``u_rc_ram``
   * - ``pci_clk``
     - ungated
     - ``pci_io``, the reset logic and the discard tick, every ``pci_clk`` synchronizer
   * - ``pci_clk``
     - ``BRANCH_TARGET``
     - ``pci_target``, its configuration copy and posted writer, port B of ``u_pf_ram0`` and ``u_pf_ram1``
   * - ``pci_clk``
     - ``BRANCH_MASTER``
     - ``pci_master``
   * - ``pci_clk``
     - ``BRANCH_ARBITER``
     - ``pci_arbiter``
   * - ``pci_clk``
     - ``BRANCH_PWD_READ``
     - read side of ``u_pwd``, port B of ``u_pwd_ram0`` and ``u_pwd_ram1``
   * - ``pci_clk``
     - ``BRANCH_PWU_WRITE``
     - write side of ``u_pwu``, port B of ``u_pwu_ram0`` and ``u_pwu_ram1``
   * - ``pci_clk``
     - ``BRANCH_RC_PCI``
     - ``pci_clk`` side of ``rc_buffer``, port B of ``u_rc_ram``

A branch gate belongs to ``clock_reset`` but is placed beside the group gates it feeds. It sees the clock earlier
than they do, so a branch enable has the branch's insertion delay less time than a group enable. On final-1 the group
enables had at least 2.2 ns of slack at the slow corner. On final-5 the branch enables were the worst setup paths of
the chip, with +1.216 ns at the slow corner (``BRANCH_PREFETCH``, from the lookup address of ``dt_queue``). On final-7
the tightest enable is the ``pclk`` root gate's, +0.543 ns at the slow corner from the RxElecIdle synchronizer, whose
clock the tree balances with the core's registers at 2.8 ns while the root gate sees its clock at 0.5 ns. The worst
register path has +1.417 ns.

The transmit branch opens while the transmitter is in L0 or leaving or entering L0s, and for a wake request from the
data link layer, which comes from a register of ``dll_tx`` whose branch is open while it has anything to send. The
receive branch opens while the receiver is in L0, in Rx_L0s.Entry and Rx_L0s.FTS, and in the cycle after the RxElecIdle
synchronizer reads 0. Outside L0 both branches are open. PhyStatus is taken on the transmit branch, which is stopped
only in Tx_L0s.Idle, where no pulse can come: that state is entered on the pulse that acknowledges P0s and left in the
cycle that asks for P0, so the branch is open again before the next pulse. The receive branch may be stopped while the
transmitter waits for a pulse, so PhyStatus is not taken there. An assertion in ``pipe_mac`` checks that no pulse
arrives while the transmit branch is stopped. Nor can a pulse come while the root gate is closed, since the tree stops
only in L1.Idle and L2.Idle after the pulse that acknowledged P1, and PowerDown changes again only once it runs. The L0s
state machines' counters (the 128-cycle idle count, the minimum idle, the FTS count and the receive timeout) and
PowerDown each have a group gate of their own, open while they count or change. The microsecond prescaler runs only
outside L0, since no timeout runs in L0 or its L0s substates.

With both directions in L0s, no TLP in flight and the PCI bus parked, every branch gate is closed and only these
registers stay clocked:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers clocked in idle
   * - ``pipe_mac``
     - the RxElecIdle synchronizer and the L0s state registers of both directions
   * - ``dll_tx``, ``dll_rx``
     - UpdateFC interval counter and its due flag, the two reset flags
   * - transaction layer and buffers
     - synchronizer flops, the six credit-available flags of ``tl_tx``, the prefetch request flag
   * - PCI side
     - the INTx# and SERR# input registers, the reset logic and the discard tick, the synchronizers

The data link groups wake on a received packet start symbol, a TLP or DLLP to send, a credit return, an ACK or NAK, or a
running replay or ACK timer. The LTSSM registers are clocked outside L0, and in L0 only on a training set, receiver
electrical idle outside receiver L0s, a retrain request, the receiver's L0s timeout or the way into L1. A request to
enter L1 also stops the transmitter's L0s idle count and takes a transmitter in L0s back to L0 first. The receive symbol
registers are not loaded while the received word is logical idle, and load the raw symbols only within eight words of a
control symbol.

The configuration registers are clocked per byte lane, on a configuration write with that byte enabled. Free queue
entries are not clocked, and the completion-timeout prescaler runs only while an entry waits for a completion, so a
timeout fires 7,169 to 8,192 cycles after the read is accepted, with a phase that no longer follows the core reset.

On the PCI side the input registers load while FRAME# or IRDY# is asserted at the pins or in the input registers, and
until the parity, PERR# and SERR# flags have cleared. The output registers load while the master or target drives the
bus, and for two more clocks after the last change of the park condition. The target's transaction, lookup and read
registers, the configuration copy, the posted-write queue, the master's registers and the arbiter each have their own
gate. The arbiter's opens on a request, a grant change or a bus transaction.

Root gate and wake branch
~~~~~~~~~~~~~~~~~~~~~~~~~

The PHY keeps ``pclk`` running in P1, so in L1 and L2/L3 Ready the chip stops its own ``pclk`` tree at the root gate.
Between the test multiplexer and the root gate, the wake branch feeds only the PHY's ``pclk_in``, the RxElecIdle
synchronizer and the synchronizer of the PCI side's wake request, four flops in all. Every other ``pclk`` register is
below the root gate. The PHY's ``pclk_in`` must keep running in L1, since the PHY registers RxElecIdle on it.

The flow moves the multiplexer, the root gate with its enable multiplexer and the four flops next to the PHY's ``pclk``
pin before detailed placement. The clock-tree synthesis then moves the root gate back to the middle of the loads
below it (1,182 um, 1,179 um on final-7), so the trunk from the multiplexer to the gate is part of the wake branch and
runs in L1, and the four flops are balanced with the tree's other sinks, at about 2.8 ns of insertion delay at the
slow corner. Without the move (run l1-trial-5), standard-cell power in L1 was the same to within 3%, since
the PHY drives the wire to the multiplexer either way. The PIPE
registers are below the root gate, so the insertion delay of the tree below it, about 2 ns, is skew between them and
``pclk_in``. The timing analysis carries that skew on every PIPE path with propagated clocks: the transmit paths keep
8.0 - 3.6 - 0.25 ns less the skew for clock-to-output and the route, and on the receive paths the skew adds to the
hold requirement, which the flow's hold repair meets.

.. list-table::
   :header-rows: 1

   * - Root gate enable (functional mode)
     - Why
   * - ``sleep`` is 0
     - ``sleep`` is a register of ``link_power`` below the root gate, set in L1.Idle and L2.Idle once 4 cycles have
       passed while RxElecIdle reads 1 and the bridge is idle (in L2.Idle RxElecIdle alone). It keeps its value while
       the tree is stopped.
   * - or RxElecIdle synchronized reads 0
     - the partner leaves electrical idle
   * - or the wake request synchronized reads 1, outside L2.Idle
     - the PCI side has work for the link
   * - or memory BIST is not done
     - BIST runs before the LTSSM leaves Detect, and the gate is held open for it as well

``sleep`` is reset by the core domain reset, which ``perst_n`` also asserts, and is 0 in every LTSSM state but L1.Idle
and L2.Idle, so the gate is open in every reset. In test mode the root gate takes the capture enable, and ``scan_en``
opens it as its test enable, as before. The stopped tree holds every register's value, so when the gate opens the LTSSM
and the units go on from the cycle in which they stopped. The LTSSM leaves L1.Idle on its own view of the same
conditions (RxElecIdle, and a TLP or message to send), which ``link_power`` registers in the same cycle as ``sleep``, so
``sleep`` is never 1 while an exit is due.

The wake request is a register on the ungated part of the ``pci_clk`` tree. It is 1 while ``u_pwu`` holds a write at its
write side, while the target waits for a lookup answer, and for 4 PCI clocks after a change of the INTx# input
registers or of one of the six error event toggles (three of the master, two of the target and SERR#) that ``cfg_space``
takes. The first two are held until the core has
taken the work, so they cannot be lost between the gate closing and the core seeing them. The last two are pulses. The
change is already in the register that the core's own synchronizer reads when the request rises, so once the gate
opens the core sees it within 3 cycles and clears ``sleep`` in the next. The 4 PCI clocks (120 ns, 15 cycles) cover that
with a margin of 10 cycles. A change that needs no message (an INTx change in D3hot, an error whose reporting is off)
opens the gate for those 15 cycles and the tree stops again.

The wake request and RxElecIdle each cross into the wake branch through a two-flop synchronizer. The enable of the
root gate is a crossing only through those synchronizers; ``sleep`` reaches it from the tree below the gate, with the
tree's insertion delay less than a full cycle to spare. ``pci_clk`` keeps running in L1. Its ungated part is unchanged,
with the wake request, its 2-bit hold counter and the 10-flop copy of the INTx# inputs and event toggles that detects a
change added.

In L1 with the tree stopped, these registers stay clocked:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers clocked in L1
   * - ``pclk`` wake branch
     - the RxElecIdle synchronizer and the wake request synchronizer (4 flops), and the PHY's ``pclk_in``
   * - ``pci_clk`` ungated
     - the PCI input registers while FRAME# or IRDY# is asserted, the INTx# and SERR# input registers, the reset logic
       and the discard tick, every ``pci_clk`` synchronizer, the wake request and its hold counter

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Scope
   * - ``perst_n``
     - pad, asynchronous
     - everything. The PHY is held in reset and the secondary ``pci_rst_n`` is asserted.
   * - core domain reset
     - ``perst_n``, memory BIST not done, link down or hot reset, synchronized to ``pclk``
     - link and transaction layers, queue, prefetch. Sticky configuration bits keep their value.
   * - PCI domain reset
     - ``perst_n``, memory BIST not done, hot reset or the Secondary Bus Reset bit, synchronized to ``pci_clk``
     - PCI target, master, arbiter and I/O. ``pci_rst_n`` is asserted with it.

Only ``perst_n`` clears logic in both domains asynchronously. A reset of one domain reaches the other domain as a
synchronized level (``core_in_reset_pci``, ``pci_in_reset_core``). The side that keeps running ends its bus cycle or TLP
legally, clears its own end of each shared structure synchronously, and the structure reopens only when both sides are
out of reset and have cleared. The cross-domain handshake flops of each buffer and of the lookup are reset by
``perst_n`` alone.

While the PCI domain is in reset, ``tl_rx`` completes every request routed to the secondary bus at once. Posted writes
are discarded and their credits returned, and non-posted requests get the master-abort response (Unsupported Request).
No request waits for a domain in reset, so the configuration write that clears Secondary Bus Reset always gets through.
Writes held in ``u_pwd`` when the PCI domain is reset are discarded, and each returns its header and data credits
exactly once, including one that was only partly received.

Each reset alone has the following outcome in each buffer and in the queue.

.. list-table::
   :header-rows: 1

   * - Structure
     - Core domain reset alone (link down, hot reset)
     - PCI domain reset alone (Secondary Bus Reset)
   * - ``u_pwd``
     - The entry being received is abandoned. The PCI master finishes the burst it has started, then every entry is
       discarded. No credits are reported, because the link itself restarts.
     - ``tl_rx`` finishes or drops the TLP it is receiving. Every entry is discarded and reported once, so its credits
       return.
   * - ``u_pwu``
     - ``tl_tx`` abandons the entry it is reading. A target burst in progress is taken but discarded, new writes are
       retried, then every entry is discarded.
     - The target's open entry is abandoned. ``tl_tx`` finishes the memory write it has started, then every entry is
       discarded.
   * - ``rc_buffer``
     - A request running on the PCI bus completes there and its result is dropped. No new request is taken until that
       result returns. A result that ``tl_tx`` is sending or holding is abandoned, and none of it is sent after the
       reset.
     - A waiting request is answered as master-aborted (length 0) and never runs after the reset.
   * - ``dt_queue``, ``prefetch``
     - Everything is cleared. Every lookup still gets exactly one answer (RETRY, or ACK for a release).
     - Ready and failed entries are freed. Waiting entries stop matching and are freed when their completion or timeout
       arrives, without an Unexpected Completion.

A core domain reset clears the configuration registers other than the sticky ones. The copy that the PCI side uses
(windows, Bus Master Enable, parity and latency settings) is not published during the reset, so the target keeps
claiming upstream cycles and retries them while the core is in reset. When the reset ends, the cleared registers are
published, and upstream cycles end in master abort until software enables the bridge again.

Either buffer reopens when both sides are out of reset and have cleared, about 3 PCI clocks and 3 ``pclk`` cycles after
the later release. For about 120 ns after a Secondary Bus Reset ends, ``u_pwd`` is still closed, and a posted write that
arrives then is dropped with its credits returned.

The reset logic works as follows. ``pipe_reset_n`` to the PHY follows ``perst_n`` directly, since the PHY stops ``pclk``
while it is in reset. ``core_perst_n`` and ``pci_perst_n`` are ``perst_n`` through two-flop reset synchronizers.
``core_rst_n`` is a flop of memory BIST done, no link down and no hot reset, asserted one cycle after its cause. The PCI
domain reset is computed on ``pclk`` (memory BIST done, no hot reset, no Secondary Bus Reset), synchronized into
``pci_clk`` and registered again, so its assertion and release take about 3 PCI clocks, and ``pci_rst_n`` follows it.
In test mode every domain reset is ``perst_n`` directly. The discard tick is cleared by ``perst_n`` alone.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Port A (pclk)
     - Port B (pci_clk)
     - Content
   * - ``u_replay_ram``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - ``replay_buffer``
     -
     - TLPs sent and not yet acknowledged
   * - ``u_rx_ram``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - ``rx_buffer``
     -
     - received non-posted requests
   * - ``u_pwd_ram0``, ``u_pwd_ram1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - write, ``tl_rx``
     - read, ``pci_master``
     - downstream posted-write data, 2 KB
   * - ``u_pwu_ram0``, ``u_pwu_ram1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - read, ``tl_tx``
     - write, ``pci_target``
     - upstream posted-write data, 2 KB
   * - ``u_pf_ram0``, ``u_pf_ram1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - write, ``prefetch``
     - read, ``pci_target``
     - prefetch data, 256 bytes per queue entry
   * - ``u_rc_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - read, ``tl_tx``
     - write, ``pci_master``
     - downstream read data, 1 KB

A single-port SRAM serves one write and one read every two cycles, which matches 4 bytes per two cycles on the 16-bit
PIPE. Read data arrives 5.3 ns after the clock at the slow corner and goes straight into a flop next to the macro.
``A_DLY`` and ``B_DLY`` are tied to 1. The BIST ports are driven only by ``mbist``, and each BIST clock is the clock of
its functional port, so the macro's Liberty arcs time the BIST accesses. Each ``*_BIST_EN`` changes only while that
port's ``MEN`` has been low for a cycle.

Ordering
--------

Posted writes pass delayed requests in both directions, so a full queue never blocks a posted write. A read completion
is delivered to a PCI master only after every downstream posted write received before that completion has finished on
the PCI bus. Upstream, a completion for a downstream read is sent only after every upstream posted write accepted before
its data.

A completion can arrive in pieces (a 64-byte read completion boundary splits a 256-byte read into four TLPs), so the
write count of ``u_pwd`` is recorded for each piece, and a piece is deliverable only once the read count has passed its
own record. A downstream non-posted request records the same count. Upstream, each downstream read records the write
count of ``u_pwu`` when its data arrives.

Counts are taken modulo 16 with 8 entries in a buffer. A record is drained when ``(record - count) mod 16`` is 0 or more
than 8. The drained flag is evaluated in every cycle in which either count can move and is held until the piece or
request is finished. Evaluated less often, a record seen again after a later lap looks pending, and the ordering model
(below) reaches a state where the completion can never be delivered.

Link
----

The link is an upstream port, x1 at 2.5 GT/s only, with the link states L0, L0s, L1 and L2/L3 Ready, and without
loopback, lane reversal or compliance patterns. One ``pclk`` cycle (8 ns) carries two symbols.

.. list-table::
   :header-rows: 1

   * - LTSSM state
     - Timeout
     - Cycles
   * - Detect.Quiet
     - 12 ms, or earlier once memory BIST is done and the receiver leaves electrical idle
     - 1,500,000
   * - Polling.Active, Configuration.Linkwidth.Start, Recovery.RcvrLock
     - 24 ms
     - 3,000,000
   * - Polling.Configuration, Recovery.RcvrCfg
     - 48 ms
     - 6,000,000
   * - other Configuration states, Recovery.Idle
     - 2 ms
     - 250,000

Timeouts run on a 1 us tick and every timeout goes to Detect.Quiet. A power-state change of the PHY (P0, P0s and P1)
waits for its PhyStatus pulse, and receiver detection is done in P1. P1 is asked for only once TxElecIdle is set, so
Detect.Quiet entered from a trained link waits for its transmitter to go idle first. Training sets carry N_FTS 32 and
rate ID 02h. The link and lane numbers are PAD until Configuration.Linkwidth.Accept and Configuration.Lanenum.Wait, then
the received values. Polling.Active sends 1,024 TS1 before it can move on, and so does Recovery.RcvrLock while Extended
Synch is set. A state change needs 8 consecutive matching sets received and 16 sent after the first one, and the link
and lane steps need 2. Disable Scrambling is honoured when it arrives in a TS2 in Configuration.Complete.

L0 goes to Recovery on a received TS1 or TS2, 15 cycles of receiver electrical idle that no EIOS announced, or the
fourth replay without progress. A received EIOS starts receiver L0s (below). Two consecutive TS1 with the Hot Reset bit,
in Configuration or Recovery, enter Hot Reset, which lasts until 2 ms after the last such TS1 and then goes to Detect.
Two consecutive TS1 with the Disable Link bit take the link down at once. The chip then sends 16 TS1 with that bit and
an EIOS, stays in electrical idle until the partner has left electrical idle after entering it, and trains again from
Detect. In both cases the core domain stays in reset until the link is back in L0.

A 4-symbol SKP ordered set is due every 600 cycles and sent at the next packet boundary (601 to 684 cycles apart). SKP
ordered sets of any length are removed on receive, and STP, SDP and COM realign the receive word on either byte.

The data link layer sends InitFC1 and InitFC2 for posted (8 headers, 128 data), non-posted (8, 8) and completion
(infinite) credits, at least one full round in each state. After DL_Active it sends UpdateFC for posted or non-posted
credits at the next packet boundary after credits are freed, and both every 3,750 cycles (30 us), or 15,000 cycles (120
us) while Extended Synch is set. DLLPs go out in this order of priority: NAK, forced ACK, InitFC, UpdateFC posted,
UpdateFC non-posted, then replays and new TLPs, then an idle ACK.

.. list-table::
   :header-rows: 1

   * - Received TLP
     - Transaction layer sees
     - Link answers
   * - good, next sequence number
     - every DW, then the end with ok
     - ACK, coalesced, at the next boundary when nothing else waits, and at the latest 112 cycles (Max_Payload_Size
       128) or 200 cycles (256) after the first unacknowledged TLP
   * - bad LCRC, receiver error or framing error
     - the DWs already forwarded, then the end without ok
     - NAK, once until a good TLP arrives
   * - nullified (EDB)
     - the end without ok
     - nothing
   * - duplicate
     - nothing
     - ACK at once
   * - sequence number ahead
     - nothing
     - NAK
   * - length field not matching
     - every DW, then the end without ok
     - ACK, the sequence number advances

Each DW is forwarded when the next one arrives, so the LCRC decides the last one. The replay buffer accepts a TLP only
with room for 74 DW and at most 12 TLPs outstanding (about three 256-byte writes). The replay timer is 360 cycles
(Max_Payload_Size 128) or 630 cycles (256), plus the receiver's L0s exit (72 cycles, or 8,200 while Extended Synch is
set), counts in L0 and its L0s substates and restarts on forward progress. The fourth replay
without progress retrains the link through Recovery. A TLP is sent only after it is entirely in the replay buffer.

Link power management
~~~~~~~~~~~~~~~~~~~~~

The link supports active-state L0s in both directions, L1 entered when the bridge is put in D3hot or by active-state
power management, and L2/L3 Ready after PME_TO_Ack, as the PCI Express Base Specification, Revision 1.1, describes
them (Power Management, with its sections Link State Power Management, PCI-PM Software Compatible Mechanisms and
Active State Power Management, and Physical Layer Logical Block, Link Training and Status State Rules, L0s and L1).
Each direction enters and leaves L0s on its own. The transmitter's side is decided in the chip, and the receiver's
side follows the partner's transmitter. L1 and L2/L3 Ready are entered by a handshake in which the bridge, as the
downstream component, asks and the root port answers.

.. list-table::
   :header-rows: 1

   * - Value
     - Setting
   * - Link Capabilities, ASPM Support
     - 11b (L0s and L1)
   * - Link Capabilities, L0s Exit Latency
     - 100b (512 ns to less than 1 us)
   * - Link Capabilities, L1 Exit Latency
     - 011b (4 us to less than 8 us)
   * - N_FTS sent in training sets
     - 32
   * - Link Control, ASPM Control
     - bits 1:0, read and write, 00b after reset. Bit 0 allows the transmitter to enter L0s. Bit 1 allows the bridge to
       ask for L1
   * - idle time before the transmitter enters L0s
     - 128 cycles (1.024 us, within the 7 us that the base specification allows)
   * - idle time before the bridge asks for active-state L1
     - 1,000 cycles (8 us)
   * - FTS sent on exit from L0s
     - the N_FTS of the partner's last training sets, or 4,096 while Extended Synch is set, then one SKP ordered set

L0s
^^^

The transmitter is idle when the data link layer has no TLP, replay or DLLP to send, an owed ACK or NAK and a due
UpdateFC included, and no ordered set is being sent. A TLP that waits only for credits in the transaction layer does
not count, as the base specification's idle conditions say, and it wakes the transmitter when the credits arrive.

.. list-table::
   :header-rows: 1

   * - Transmitter state
     - What the transmitter does
     - Next state
   * - L0
     - sends as in L0
     - Tx_L0s.Entry after 128 consecutive idle cycles in L0 with ASPM Control bit 0 set
   * - Tx_L0s.Entry
     - sends one EIOS (COM and three IDL), then sets TxElecIdle and PowerDown to P0s in the same cycle
     - Tx_L0s.Idle on the PhyStatus pulse
   * - Tx_L0s.Idle
     - holds electrical idle for at least 4 cycles (32 ns, above the 20 ns minimum)
     - Tx_L0s.FTS when the transmitter is no longer idle, ASPM Control bit 0 is cleared, or the LTSSM leaves L0
   * - Tx_L0s.FTS
     - sets PowerDown to P0, and after its PhyStatus pulse clears TxElecIdle and sends the FTS ordered sets (COM and
       three FTS) and one SKP ordered set
     - L0, or the state that the LTSSM was directed to

A TLP or DLLP that becomes ready in the cycle in which the transmitter decides to enter L0s waits for the whole
entry and exit, since the EIOS has already started. It is sent in the first cycle after the SKP ordered set of the
exit. The scrambler is reset by the COM symbols of the exit, and the SKP interval restarts after its SKP ordered set.

.. list-table::
   :header-rows: 1

   * - Receiver state
     - What the receiver does
     - Next state
   * - L0
     - receives as in L0
     - Rx_L0s.Entry on a received EIOS
   * - Rx_L0s.Entry
     - drops every received symbol for 4 cycles after the EIOS (the 20 ns minimum idle and the PHY's detection time)
     - Rx_L0s.Idle if RxElecIdle is then 1, Rx_L0s.FTS if the partner has already left electrical idle
   * - Rx_L0s.Idle
     - drops every received symbol, and its receive path is stopped
     - Rx_L0s.FTS when RxElecIdle is 0
   * - Rx_L0s.FTS
     - drops every symbol up to and including the first SKP ordered set
     - L0 on that SKP ordered set; Recovery on a TS1 or TS2, or when no SKP ordered set has arrived 136 cycles after
       the receiver left electrical idle (8,200 cycles while Extended Synch is set)

The receiver enters L0s whatever the chip's ASPM Control says, since the partner's transmitter decides. A TS1 or TS2
while the transmitter is in L0s sends the LTSSM to Recovery, and the transmitter then leaves L0s through Tx_L0s.FTS
before it sends TS1. 15 cycles of receiver electrical idle without an EIOS still go to Recovery, as before.

The Rx_L0s.FTS timeout lies between the base specification's bounds for N_FTS 32 (70 to 140 cycles) and covers the
partner's 32 FTS ordered sets and SKP ordered set (66 cycles) with the PHY's detection time. With Extended Synch the
partner sends 4,096 FTS ordered sets, and the timeout ends just after them and their SKP ordered set.

The data link layer's timers keep counting while either direction is in L0s, and a due ACK, NAK, replay or UpdateFC
makes the transmitter leave L0s. The ACK latency limit of the base specification allows for the transmitter's exit (Data
Link Layer, TLP Receiver, the Tx_L0s_Adjustment term), so the ACK timer is unchanged. The replay timer allows for the
receiver's exit (TLP Transmitter, the Rx_L0s_Adjustment term) whatever either end's ASPM Control says, since the
partner's transmitter decides: 72 cycles for 32 FTS ordered sets and a SKP ordered set, or 8,200 cycles while Extended
Synch is set. The chip's UpdateFC interval of 3,750 cycles (30 us) keeps running, or 15,000 cycles (120 us) while
Extended Synch is set, as the base specification allows (Transaction Layer, Flow Control, FC Information Tracked by
Transmitter and Receiver, the UpdateFC rules). An idle chip therefore leaves L0s once in each interval to send its
UpdateFC, and the partner's own timer wakes the chip's receiver in the same way. The replay and acknowledgement rules
are otherwise unchanged. L0s only delays a DLLP or TLP, and the ordering model already lets the link delay every packet
and fire the replay timer at any time, so the model gains no new behaviour and is not extended.

Clearing ASPM Control bit 0 while the transmitter is in L0s makes it leave L0s at once, and it stays in L0. A
``perst_n`` assertion, a hot reset or a link-down in L0s resets the LTSSM and both L0s state machines with it. A
secondary bus reset does not touch the link, and the link may stay in L0s for its whole length.

The PHY holds its transmitter in electrical idle in P0s, keeps its receiver and its RxElecIdle output running, and
acknowledges every PowerDown change with one PhyStatus pulse within 4 cycles. RxElecIdle rises within 2 cycles of the
line entering electrical idle and falls within 4 cycles of the line leaving it, and the PHY regains symbol lock within
16 FTS ordered sets, so N_FTS 32 leaves a margin of two. The interface treats RxElecIdle as asynchronous, so the chip
takes it through a two-flop synchronizer. With the receive path and N_FTS 32, the receiver's exit takes about 560 ns,
which sets the L0s Exit Latency code.

With Extended Synch set, each exit takes 65.5 us. The completion timeout is then lengthened (see the completion timeout
under Delayed-transaction queue), so that an upstream read sent from L0s and its completion, which may wait for both
directions to leave L0s, stay inside it.

L1 and L2/L3 Ready
^^^^^^^^^^^^^^^^^^

The bridge asks for a low-power link state in three cases.

.. list-table::
   :header-rows: 1

   * - Request
     - DLLP sent
     - Asked when
     - The partner
   * - PCI-PM L1
     - PM_Enter_L1
     - the bridge is in D3hot and has been idle for 1,000 consecutive cycles
     - always acknowledges
   * - active-state L1
     - PM_Active_State_Request_L1
     - ASPM Control bit 1 is set, the bridge is in D0, it has been idle for 1,000 consecutive cycles, and no
       PM_Active_State_Nak has been received since the last other TLP sent or received
     - acknowledges, or refuses with a PM_Active_State_Nak message
   * - L2/L3 Ready
     - PM_Enter_L23
     - PME_TO_Ack has been sent and acknowledged
     - always acknowledges

The bridge is idle when ``u_pwu``, ``u_pwd`` and ``rc_buffer`` are empty, every queue entry is free, ``tl_tx`` has no
TLP or message to send, the replay buffer is empty, no ACK or NAK is owed, and no TLP is being received. In D3hot the
bridge sends no INTx or error message. A change of INTx# or an error on the secondary bus is then kept in the
configuration registers as usual, and its message is sent after D0 is written, so a bridge in D3hot stays idle. Memory,
I/O and Bus Master Enable are off in D3hot, so the secondary bus cannot start new upstream traffic.

Since idle needs free queue entries and empty buffers, D3hot written while an upstream posted write is still in
``u_pwu`` takes effect on the link only after that write has been sent and acknowledged. In D3hot the queue frees its
entries as in a PCI domain reset: a ready or failed entry at once and without a discard event, since no master can take
its data any more, and a waiting entry when its completion or timeout arrives, without an Unexpected Completion.

Every request runs as follows (Power Management, PCI-PM Software Compatible Mechanisms, Entry into the L1 State, and
Active State Power Management, L1 ASPM Entry Negotiation).

.. list-table::
   :header-rows: 1

   * - Step
     - The bridge
     - Until
   * - block
     - starts no new TLP. A TLP already started is sent whole.
     - every TLP sent is acknowledged (the replay buffer is empty), no ACK or NAK is owed, and the partner's credits
       cover the largest TLP of each type that the bridge sends: a posted write and a completion of Max_Payload_Size (1
       header, and 8 or 16 data credits), and a memory read (1 non-posted header)
   * - request
     - sends its request DLLP over and over. An ACK, NAK or UpdateFC that falls due is sent between two of them, and a
       TLP that arrives is received and acknowledged as in L0.
     - PM_Request_Ack, or PM_Active_State_Nak for an active-state request
   * - enter
     - finishes the DLLP being sent, sends one EIOS and sets TxElecIdle. The partner then stops its PM_Request_Ack
       and sends its own EIOS, which the receiver decodes in P0. Once that EIOS is received and RxElecIdle reads 1,
       PowerDown goes to P1.
     - the PhyStatus pulse, then L1.Idle (L2.Idle after PM_Enter_L23)

A request that has started is never withdrawn. Work that arrives while it runs (a TLP from the partner that needs a
completion, a write or read from the secondary bus, D0 written, ASPM Control cleared, PME_Turn_Off) waits, the bridge
enters L1, and it leaves L1 at once to do that work. This keeps the handshake of the base specification whole.

A PM_Request_Ack that arrives while no request is running, or before the request DLLPs have started, is taken as an
acceptance. It answers a request DLLP that the partner took after it had sent its Nak, and the partner now holds its own
TLPs until it sees the bridge idle. The bridge blocks new TLPs, waits until every TLP sent is acknowledged and no ACK or
NAK is owed, and enters L1 as above, then leaves it at once if work is waiting. An ACK or NAK that arrives after the
bridge's EIOS is dropped, since nothing is then outstanding.

On a PM_Active_State_Nak, the bridge stops sending its request, starts TLPs again, and follows the L0s rules from then
on. It asks for active-state L1 again only after another TLP (not the Nak itself) has been sent or received and the link
has then been idle for 1,000 cycles once more, so a partner that refuses L1 is not asked every 8 us. A
PM_Active_State_Nak received at any other time is consumed and changes nothing.

The idle time of 1,000 cycles is about twice the L1 exit (below). A PCI master whose read goes through a delayed
transaction pays the L1 exit once, on its first read after an idle gap, and with this idle time that exit costs at
most half of the gap. A master that pauses for less than 8 us between requests never meets L1. In D3hot the same idle
time lets a request from the partner, sent just after it has brought the link out of L1, arrive before the bridge asks
again.

.. list-table::
   :header-rows: 1

   * - LTSSM state
     - What the chip does
     - Next state
   * - L1.Entry
     - the enter step above
     - L1.Idle, or L2.Idle after PM_Enter_L23, on the PhyStatus pulse. Recovery if the partner's EIOS has not come
       2 ms after the bridge's own.
   * - L1.Idle
     - keeps TxElecIdle and P1, drops every received symbol, and stops the ``pclk`` tree (below) once 4 cycles have passed
       and RxElecIdle reads 1
     - Recovery, after those 4 cycles, when RxElecIdle reads 0 (the partner leaves L1) or the bridge is not idle. In
       D3hot the bridge has nothing of its own to send, so it leaves L1 itself only for a completion or PME_TO_Ack
       that it owes for a TLP received during its request.
   * - L2.Idle
     - the same as L1.Idle, without any exit of its own
     - Recovery when RxElecIdle reads 0 after the 4 cycles, as from L1.Idle, since a partner that took an earlier
       acceptance for an active-state request leaves what it sees as L1. Otherwise it stays until ``perst_n``.
   * - Recovery, entered from L1.Idle
     - sets PowerDown P0 and, after its PhyStatus pulse, clears TxElecIdle and sends TS1, then trains through Recovery as
       in L0
     - L0

Outside L0 the receiver's L0s state machine rests in Rx_L0s's L0 state and no symbol reaches the data link layer, so the
partner's EIOS and its electrical idle are expected and do not start Recovery. After L1 the data link layer stays up
and keeps its sequence numbers and credits. A bridge still in D3hot when the link is back in L0 asks for L1 again once
it has been idle for 1,000 cycles.

The PHY takes up to 125 cycles (1 us) to leave P1 with ``pclk`` running. An exit started by the bridge takes, in
series, the bridge's P1 exit (1.0 us), the partner's detection of it and its own P1 exit (1.0 us), 8 TS1 received in
Recovery.RcvrLock (0.51 us), 16 TS2 sent after the first received in Recovery.RcvrCfg (1.02 us) and Recovery.Idle
(0.06 us), 3.6 us before any symbol lock time. L1 Exit Latency 011b (4 us to less than 8 us) leaves about 4 us for
lock. With Extended Synch set, Recovery.RcvrLock sends at least 1,024 TS1 (65.5 us) before it moves on, as the base
specification requires, so each exit then takes about 68 us. The exit latency code states the exit with Extended Synch
clear. The L1 runs of the testbench measure each exit and fail above 8 us with Extended Synch clear.

In L1 and L2.Idle the replay and ACK timers are stopped, since nothing is outstanding, and so is the UpdateFC interval
counter, which counts only in L0 and its L0s substates (the base specification asks for UpdateFC only there). It goes
on from its value after the exit. No completion or discard timer runs, since the bridge enters only when every queue
entry is free. The LTSSM has no timeout in L1.Idle and L2.Idle, and the microsecond prescaler stops there.

After L2/L3 Ready the partner is expected to assert ``perst_n`` and remove power. The bridge sends nothing until then. A
``perst_n`` assertion in L1 or L2.Idle resets the chip as at power-up. A hot reset or a link-down reaches the chip only
by training sets, so in L1 the partner first leaves electrical idle, the LTSSM goes to Recovery, and the hot reset or
Disable Link bit then acts as in L0. After L2/L3 Ready the bridge asks for it again once the link is back in L0.

.. list-table::
   :header-rows: 1

   * - Wake source
     - How the stopped tree sees it
     - What follows
   * - the partner leaves electrical idle (a request, a write or a completion to send, PME_Turn_Off)
     - the RxElecIdle synchronizer on the wake branch reads 0
     - Recovery, then the partner's TLP
   * - an upstream posted write taken into ``u_pwu``
     - the PCI side's wake request, held while ``u_pwu`` is not empty
     - ``tl_tx`` has a TLP to send, so Recovery
   * - a read from a PCI master
     - the wake request, held while the target waits for its lookup answer
     - the queue allocates an entry and asks for the read, so Recovery
   * - a change of INTA# to INTD#
     - the wake request, held for 4 PCI clocks after the change
     - an INTx message to send (in D0), so Recovery. In D3hot the tree stops again.
   * - an error on the secondary bus (SERR#, a parity error, a master or target abort)
     - the wake request, held for 4 PCI clocks after the event
     - an error message to send if its reporting is enabled (in D0), so Recovery
   * - ``perst_n``
     - the tree's root gate is opened by the reset
     - reset, memory BIST and training

A configuration read or write, a memory write and a completion from the host wake the link by the first row. In
L2.Idle only the first and last rows act.

Delayed-transaction queue
-------------------------

In one ``pclk`` cycle a lookup is compared against every entry (address, command, byte enables, master number), one
entry is selected, and its state and timers are updated. The lookup is answered from the state at the start of the
cycle, and a completion or a timer expiry in the same cycle takes effect at its end.

.. list-table::
   :header-rows: 1

   * - Entry state
     - Answer to a matching lookup
     - Next state
   * - free (no match)
     - RETRY, the lowest free entry allocated and its memory read requested
     - waiting
   * - waiting (some requested word still missing, or not yet drained)
     - RETRY
     - waiting
   * - ready (every requested word arrived and drained)
     - DATA with the entry and the deliverable count, the discard timer restarted
     - ready
   * - failed (completion with UR or CA status, or completion timeout)
     - ABORT (target abort on the bus)
     - free

A miss with every entry in use is answered with RETRY and allocates nothing, and an entry freed in the same cycle is
free only from the next one. The target's release op frees a ready or failed entry and is answered with ACK. A release
for an entry that a core reset already cleared is acknowledged and changes nothing. Data is handed out only once every
requested word has arrived, so no completion piece is still outstanding when an entry is released.

.. list-table::
   :header-rows: 1

   * - Events in one cycle on one entry
     - Outcome
   * - retry and completion (good, error or timeout)
     - RETRY, then ready, failed, or failed with the timeout event
   * - completion and completion timeout, with or without a retry
     - the completion wins, no timeout event
   * - retry and discard expiry on a ready entry
     - DATA, the discard timer restarts, no discard event
   * - retry and discard expiry on a failed entry
     - ABORT and free, no event
   * - release and discard expiry
     - ACK and free, no event

Events on several entries in one cycle give one pulse of each event.

The discard timer expires on the 1,025th tick after the data becomes deliverable or the entry fails, where a tick
toggles every 32 PCI clocks and is synchronized to ``pclk``. That is 32,768 to 32,800 PCI clocks (2^15 as the plan
requires), and the entry is then freed with the discard event. A DATA answer restarts it. A delivery takes at most 64
data phases with at most 8 wait states each, far less than the discard time, so an entry is never discarded while its
data is being read.

The completion timeout fires on the 8th tick of a 1,024-cycle ``pclk`` prescaler after ``tl_tx`` accepts the memory
read, which is 7,169 to 8,192 cycles (57.4 to 65.5 us, inside the PCI Express range of 50 us to 50 ms), or on the 64th
tick (0.52 ms) while Extended Synch is set, when each L0s exit takes 65.5 us. The entry fails, the error is reported,
and a late completion is dropped as an Unexpected Completion. The memory read's tag is ``{3'b000, generation[1:0],
entry[2:0]}``, so a late completion can't fill a reused entry unless it is at least three reuses of that entry late
(about 190 us).

A Memory Read fetches the one addressed DW with its byte enables. Memory Read Line and Memory Read Multiple fetch from
the address to the end of its 256-byte block with all bytes enabled.

Lookup timing
-------------

A PCI master sees STOP# or TRDY# within 8 PCI clocks of its address phase.

.. list-table::
   :header-rows: 1

   * - PCI clock
     - Step
   * - 0
     - address phase
   * - 1
     - address, command and master number registered, decode begins
   * - 2
     - DEVSEL# (medium decode), byte enables registered, lookup toggled to ``pclk``
   * - 3, 4
     - two ``pclk`` synchronizer flops, one cycle of compare, select and update, the answer toggled back (at most 5
       ``pclk`` cycles, 40 ns)
   * - 4, 5
     - answer through two ``pci_clk`` synchronizer flops
   * - 6
     - first word read from the prefetch SRAM on a hit
   * - 7
     - STOP# (retry) or TRDY# with data driven, sampled by the master at clock 8

The target never waits on the core. While the core domain is in reset, while the lookup channel is busy, or while an
earlier posted write is not yet committed, it retries at once at clock 2 without a lookup. An answer seen in clock ``k``
of 5 or less gives TRDY# with data from clock ``k + 2``. A DATA answer seen in clock 6 gives a retry and leaves the
entry ready for the next attempt. Without an answer by clock 6 the target drives STOP# at clock 7 by itself. The queue's
responder answers every lookup toggle exactly once, also while the core domain is in reset (then with RETRY and the
table untouched), because its toggle flops are reset by ``perst_n`` alone. The target keeps the channel busy until the
answer arrives, drops a late answer, and starts no new lookup meanwhile.

Protocol models
---------------

Three Murphi models, run by ``make model`` (not in CI) with 4 threads, were checked before the queue and link RTL was
written, the third before the RTL of L1. Each finishes in about a minute or less.

.. list-table::
   :header-rows: 1

   * - Model
     - Content
     - Size
     - Checks
   * - ``murphi/ordering.m``
     - downstream link with sequence numbers, LCRC loss and corruption, ACK/NAK, replay timer, posted credits, the
       downstream posted-write buffer (2 entries, counts modulo 4), one delayed read completed in two pieces
     - 4 writes, 2 pieces, 6 TLPs; 629,880 states
     - no duplicate or lost TLP, no write without a free entry, read data never passes an earlier posted write, no
       deadlock
   * - ``murphi/queue.m``
     - ``dt_queue`` cycle by cycle (2 entries, 2 masters) with the lookup handshake across the two clocks, completions,
       lost completions, both timers and a core reset at any point
     - 1,831,732 states
     - one entry per master, data only to the master that asked, no entry leaked in the handed-out state, the handshake
       can always settle (liveness)
   * - ``murphi/link_pm.m``
     - both directions of the link, each a channel of 2 packets in wire order (TLPs, ACK and NAK, the PM DLLPs, EIOS,
       TS1), sequence numbers modulo 4, a replay buffer of 2 with go-back-N replay, the bridge's three requests and the
       root port's answers including a refusal by PM_Active_State_Nak, L1 and L2/L3 Ready, the exit by either end or
       both, and at most one loss, corruption or early replay timeout per run
     - 2 bridge TLPs, 2 root port TLPs and one Nak; 16,693,913 states, 61 s
     - no TLP lost, duplicated or taken with the wrong sequence number in either direction; with both ends in L1 or
       L2/L3 Ready, both replay buffers empty, nothing owed and both channels empty; a packet that a state does not
       expect is an error; no stuck state

The link power model leaves out credits and UpdateFC, timers, L0s, the LTSSM's training detail and its timeouts,
``perst_n``, hot reset and Disable Link, channels deeper than 2, and more than one fault per run. Its liveness property
(every TLP delivered and the link back in L0 or resting in L2/L3 Ready) passes without faults (955,160 states) and did
not finish in five minutes with one, so the shipped model checks for stuck states only, which does not catch a
livelock. Each root port TLP stands for a configuration write of D0 or D3hot, so only such a write changes the D-state.

The models leave out the byte-level data, the exact synchronizer latencies (every interleaving of the two clocks is
allowed, so the target's own timeout can always fire), REPLAY_NUM rollover, and more than one outstanding completion per
entry on the link.

What they found, each now a rule above and a bench case:

* A drained flag that is not evaluated at every count step aliases after a later lap, and the read is never delivered.
* The discard timer could free an entry between the DATA answer and the delivery, letting another master reuse its SRAM
  space. The model, in which a timer can fire at any time, holds such an entry in a handed-out state. The RTL restarts
  the discard timer at the DATA answer instead, which serves because a delivery is bounded far below the discard time.
* After a core reset, an old answer toggle in flight could pair with a new lookup and hand one master's data to another.
  Hence the responder on ``perst_n``-only flops that answers every toggle, and one outstanding lookup at a time.
* A DATA answer dropped after the target's timeout left its entry handed out for ever in the model. In the RTL the entry
  stays ready, so the master's next retry takes the data, or the discard timer frees it.
* A root port that took a second active-state request DLLP after its Nak accepted it, and its PM_Request_Ack reached
  the bridge in L0, where it was ignored. The root port then held its TLPs for ever. Hence the rule that such an
  acceptance takes the link to L1.
* A replayed TLP made the root port owe an ACK after its PM_Request_Ack, and the ACK reached the bridge after its EIOS.
  It is dropped there, since the replay buffer is already empty.
* A late acceptance meant for an earlier active-state request answered PM_Enter_L23, so the root port left what it took
  for L1 while the bridge was in L2.Idle, and a Detect there would have taken the link down in mid-traffic. L2.Idle
  leaves through Recovery instead.

Test
----

Full scan has eight chains balanced within one flop, stitched by location after placement, with a lockup latch wherever
a chain passes from one clock tree to the other. No chain ends on a synchronizer's first stage. Scan inputs are
``pci_ad[7:0]`` and scan outputs ``pci_ad[15:8]`` in shift mode. In test mode with ``scan_en`` low, ``pci_ad[17:16]``
show the memory BIST's done and pass flags.

Memory BIST runs March C- on all nine SRAMs in parallel after every ``perst_n``, before the LTSSM leaves Detect. The A
ports of all nine are tested first on ``pclk``, then the B ports of the seven two-port SRAMs on ``pci_clk``, with a
compare stage on ``pci_clk`` beside each two-port SRAM, since both ports reach the same array. Each port's BIST enable
stays high for 2,565 cycles, with no access in the cycle before or after it changes, and the test is done 97.6 us after
the PHY starts ``pclk`` (33.33 MHz ``pci_clk``). The data backgrounds are solid 0 and 1; the bit-mask pins are tied high and
tested only as write enables. Pass and fail are latched per SRAM in a status register that configuration reads. It never
runs while the buffers hold traffic, because both domain resets are held until it is done.

Floorplan
---------

The die is square and set by the pad ring. The north edge, the longest, holds 26 pads of 80 um at a 81 um pitch, and
each side adds a 70 um seal-ring offset, a 70 um bond pad and the 180 um pad height.

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - Value
   * - die side
     - 2 x (70 + 70 + 180) + 26 x 81 + 1, rounded up to 10 um
     - 2,750 um
   * - core side inside the ring
     - 2,750 - 2 x (70 + 70 + 180 + 32.5), with 32.5 um between the pads and the core for the core ring
     - 2,045 um
   * - core side for 52% utilization
     - square root of 1,608,620 um² over 0.52: 579,773 um² of standard cells from the synthesis of the frozen RTL,
       772,847 um² of SRAMs and the PHY's 256,000 um²
     - 1,759 um
   * - core
     - the larger of the two, snapped to whole sites and rows
     - 2,044.8 x 2,045.0 um (4.18 mm²)

The RTL was frozen at commit f45daec, and the outline is fixed from its synthesis. A later change of the RTL needs a
reason from a report, a review or a failing test. The branch clock gates (commits 82cfcc7 to 6451a9f) are such a change:
their reason is the idle-power report of final-1, and the clock branches of the design review cover them. The outline
stays as frozen.

The pads are placed in this order, west to east on the north and south edges and south to north on the east and west
edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads
   * - north (26)
     - AD[31:29], IOVDD, IOVSS, AD[28:26], VDD, VSS, C/BE#[3], AD[25:24], VDD, VSS (the fifth pair, mid-north), AD[23:22],
       C/BE#[2], AD[21:20], IOVDD, IOVSS, AD[19:16]
   * - east (24)
     - AD[8:11], IOVDD, IOVSS, AD[12:15], C/BE#[0:1], VDD, VSS, PAR, FRAME#, IRDY#, TRDY#, DEVSEL#, STOP#, PERR#, SERR#,
       INTD#, RST#
   * - west (24)
     - AD[0:3], IOVDD, IOVSS, AD[4:7], VDD, VSS, ``pci_clk`` (mid-west), REQ#/GNT# pairs 0 to 3, INTA#, INTB#, INTC#
   * - south (13)
     - the PHY's TXP, TXN, RXP, RXN, REFCLKP, REFCLKN, VDDPHY and VSSPHY at the south-west corner, then ``perst_n``,
       ``test_mode``, ``scan_en``, VDD, VSS

The PHY's eight pads sit in their own section of the ring, with 5 um breaks in the ring's rails at each end. IOVDD and
IOVSS are bridged across the breaks on TopMetal2, and VDDPHY and VSSPHY reach only the PHY. I/O fillers close every gap
between pads.

The macros are placed by query at these lower-left corners in core coordinates, each with a 20 um halo and, in front of
every pin edge, a 40 um channel held to half placement density so that the read flops stay close and routes still pass.

.. list-table::
   :header-rows: 1

   * - Macro
     - x, y (um)
     - Orientation
     - Pin edge faces
   * - PHY
     - 0, 0
     - R0
     - north and east (PIPE), south-west corner (serial pins and supplies)
   * - ``u_replay_ram``, ``u_rx_ram``
     - 0, 440 and 457, 440
     - MX
     - north, to the link layer
   * - ``u_rc_ram``
     - 680, 0
     - MX
     - north
   * - ``u_pwu_ram0``, ``u_pwu_ram1``
     - flush east, 300 and 1,043
     - R270
     - west
   * - ``u_pf_ram0``, ``u_pf_ram1``
     - 0, 599 and 0, 1,307
     - R90
     - east
   * - ``u_pwd_ram0``, ``u_pwd_ram1``
     - 177 and 920, flush north
     - R0
     - south

No edge can hold three two-port SRAMs (3 x 702.83 um is more than the core), so each edge holds at most two, each near
the AD pads that its B port serves. The transaction layer, queue and prefetch engines fill the middle, and the link
layer lies between the PHY and its two SRAMs.

Power grid
----------

Core VDD and VSS enter only at the ten core supply pads, one pair on each side and the fifth pair at mid-north. A core
ring on TopMetal1 and TopMetal2 takes them to a mesh of TopMetal1 (vertical) and TopMetal2 (horizontal) straps. Metal5
stripes cross the Metal4 supply pins of the upright SRAMs and TopMetal1 stripes those of the turned ones, and Metal1
rails follow the rows. Metal5 is otherwise left to signals. The I/O supply stays on the pad ring's own rails.

Each core supply pad has a landing strap from the core ring to its own rail, and the pad ring's rails join the core
ring nowhere else. VDD lands on TopMetal2. VSS, whose ring is the inner one, crosses the VDD ring on TopMetal1 on the
north and south sides and on TopMetal2 on the east and west sides, and joins its ring through TopVia2 arrays. The
middles of these ten landings are sign-off's IR sources. The turned SRAMs stand flush with the east and west core
edges and have no grid halo on their long sides, because one there cut the inner ring.

The PHY's abstract layout carries stand-in fill of about 43% on Activ and Metal1 to Metal4 inside its obstructions, in
place of the hard macro's own fill, so that the chip's density windows over the PHY can be checked. The delivered PHY
layout must pass the density rules on its own.

The strap sizes follow from the power-virus current. The first estimate was made at placement, before the power-virus
run on the routed netlist, and is checked by sign-off's IR analysis.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - core power under the power virus (placement estimate, typical corner, toggle rate 0.5, with the clock tree)
     - 160 mW
   * - current per supply net at 1.2 V
     - 133 mA, 27 mA per pad
   * - allowed static drop per net (1.6% of 1.2 V)
     - 19.2 mV
   * - core ring, TopMetal1 and TopMetal2, 11 um wide at 5 um spacing, worst 1,656 um segment
     - 10.5 mV
   * - mesh, 10 um straps at a 100 um pitch per net, effective 0.086 ohm per square, centre drop 0.0737 x I x R
     - 0.8 mV
   * - Metal1 rails 0.44 um, a via stack at each strap (12 uA per crossing)
     - 0.3 mV
   * - SRAM stripes, 3 um at a 27 um pitch, 4.5 mA per macro
     - under 0.5 mV
   * - total
     - about 12 mV of 19.2 mV

The sign-off figure of the static drop, fed at the ten landings, stands in the README with the run that gave it.

The power virus accesses each SRAM only as fast as the link and the secondary bus carry its data. Each direction of
the link carries one word every two ``pclk`` cycles, and the B ports of the seven two-port SRAMs share the bus's one
data phase per clock. On final-12, from link up to the end of the virus run, the memory enables were high on 0.48% to
21.38% of the A ports' ``pclk`` edges and on 6.46% to 12.92% of the B ports' ``pci_clk`` edges, 84% of them for the B
ports together. To hold every macro at its port rate, sign-off's power adds to each SRAM both its ports accessed on
every clock edge at the largest energy of an edge in the typical Liberty, 51.25 mW for the nine, and the static drop
and the current density are judged at that power (description of the static IR drop, SRAM accesses).

Spare cells and metal fixes
---------------------------

The layout carries spare cells so that a logic fix found after the base layers are made can be made by changing metal
masks alone. The kit's library has no gate-array cells, so the spares are ordinary standard cells, placed in groups
before the clock tree and held on tie cells until a fix uses them. The Revision ID is built from tie cells for the same
reason, so that a metal revision can show itself to software.

Kinds of fix
~~~~~~~~~~~~

The spare groups are sized for the fixes that a bridge of this kind most often needs. Each kind has an example from
this design.

.. list-table::
   :header-rows: 1

   * - Fix
     - Example
     - Spares used
   * - missing term in a decode
     - the window decode of ``pci_target`` needs one more term from a Bridge Control bit
     - a NAND2, NOR2, AOI21 or OAI21 beside the decode
   * - missing term in a clock-gate enable
     - the control clock gate of the delayed-transaction queue stops while a discard timer still counts, and its
       enable needs the timer's running flag
     - an OR2 ahead of the group gate's ``GATE`` pin, and the same term into the enable of the unit's branch gate
       (a NOR2 and an inverter of the group), unless the branch is open in every cycle that the term is
   * - inverted polarity
     - a status bit of the Secondary Status register reads inverted
     - an inverter or an XOR2
   * - register added to a control path
     - a one-cycle delay of a ``pclk`` handshake beside ``pipe_mac``, or of a ``pci_clk`` flag beside ``pci_master``
     - a scan flip-flop, clocked from a leaf of the clock group whose registers it joins
   * - gated clock for a new register
     - a new ``pci_clk`` status register that only a configuration write loads
     - the group's clock gate on the unit's branch clock, with ``SCE`` on ``scan_en`` and an enable of the load
       condition or the unit's reset flag, like every other group gate
   * - buffer or delay after a fix
     - a fix's new net misses setup by tens of picoseconds, or a new register's input misses hold at the fast corner
     - a BUF8 or BUF2 for the long net, the delay cell for hold

A new register never takes the nearest leaf merely because it is near. Behind a group gate it loads only when that
group loads, so the fix picks a leaf of the group whose enable covers the new register's load cycles, or the group's
spare clock gate with an enable of its own. The group beside the PHY's ``pclk`` pin serves only fixes of the wake
branch, because its clock runs in L1. A fix that adds a sink to a leaf picks one with fewer than eight sinks, since
the library's fanout limit of eight binds clock nets too.

Spare group
~~~~~~~~~~~

Every group holds the same 28 cells. The gates are of the smallest size, since a fix is made in places of low load.

.. list-table::
   :header-rows: 1

   * - Cell
     - Number
     - Inputs held
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 8
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``
     - 1 each
     - 6
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``
     - 1 each
     - 9
   * - ``sg13g2_inv_1``
     - 2
     - 2
   * - ``sg13g2_inv_4``, ``sg13g2_buf_2``, ``sg13g2_buf_8``, ``sg13g2_dlygate4sd3_1``
     - 1 each
     - 4
   * - ``sg13g2_sdfrbpq_1`` (scan flip-flop with reset)
     - 2
     - 10
   * - ``sg13g2_slgcp_1`` (clock gate with test enable)
     - 1
     - 3
   * - ``sg13g2_antennanp`` (antenna diode for a fix's new route)
     - 2
     - 2
   * - ``sg13g2_tielo``
     - 6
     - holds the 44 inputs above, at most eight each
   * - ``sg13g2_tiehi``
     - 1
     - output open, a constant 1 for a fix

A group covers 388 um² of standard-cell area. The flip-flops and the clock gate are the kinds that synthesis, scan and
the clock tree already use, so a fix adds no new cell kind to timing, scan or power analysis.

Number and places
~~~~~~~~~~~~~~~~~

A fix must find a group close enough that its new wires cost little timing. The spare stage of the flow places the
groups in five sets, by query from the placed design:

* A lattice of 5 x 5 tiles over the core, one group in each tile that holds at least 50 standard cells, at the middle
  of those cells. The PHY leaves 24 tiles with logic.
* One more group at the middle of the registers of each unit with dense control logic: ``dll_tx``, ``dll_rx``,
  ``tl_rx``, ``tl_tx``, the delayed-transaction queue, ``pci_master`` and ``pci_target``.
* One group for each of the north, east and west edges, at the middle of the registers that drive or sample that
  edge's PCI signal pads.
* One group beside the wake branch at the PHY's ``pclk`` pin, on the always-running side of the root gate.
* More groups, one at a time at the logic cell farthest from any group, until every logic cell has a group within
  450 um along the routes.

A 450 um route on Metal3 has about 690 ohm and 82 fF at the slow corner, which adds about 0.35 ns behind a BUF2.
The worst ``pclk`` setup slack is above 1 ns, and most control paths have several ns. The registers behind the PCI
pads stand together near the PCI I/O logic in the north-east of the core, not beside the pads, so a PCI output register
that a fix adds or changes uses its edge's group, and its path grows by that group's distance from those registers.

The first four sets give 35 groups, and the reach rule adds one at the north edge of the core, so the layout holds 36
groups of 1,008 cells. That is 2.3% of the final layout's 44,570 standard cells and 1.7% of their area (spare
inventory of final-9). The spare stage prints the count and the farthest cell's distance, and the spare inventory
lists every group with its cells and place.

Holding the spares
~~~~~~~~~~~~~~~~~~

Every input of a spare, the diodes' pins included, is on a ``sg13g2_tielo`` net of its own group, so each gate sits at a
fixed state and draws only leakage. The flip-flops have ``D``, ``SCD``, ``SCE``, ``CLK`` and ``RESET_B`` low, so they
are held in reset with no clock. The clock gate has ``CLK``, ``GATE`` and ``SCE`` low. Outputs are left open. A fix frees
an input by removing the tie net's Via1 on that pin and the stub of Metal2 above it, and drives it from its new net.

The spares are created after scan stitching, so they stay out of the scan chains, and the scan shift check lists them
as spares. A fix that uses a spare flip-flop ties its ``SCE`` to ``scan_en`` and links ``SCD`` and ``Q`` into a chain of
the same clock tree that is one flop short, between two neighbours, so the chains stay balanced within one flop. The
scan shift check then finds it in that chain, and it fails on a flip-flop whose ``SCE`` is on a net other than a tie
and that no chain reaches.

Every spare and tie cell is fixed in place and has ``dont_touch`` set, the flip-flops only once the clock tree is built,
because the tree builder refuses a flip-flop that is marked earlier. No repair, resizing or tree step then moves,
sizes or removes them. The spare stage writes the place of every spare, and the inventory generator compares the final
layout with it and fails on a spare that is missing, has moved, or has an input off its tie net.

Revision ID
~~~~~~~~~~~

The Revision ID (configuration offset 08h, bits 7:0) comes from ``revision_id``, a wrapper like the clock gates and the
synchronizers. Each of its eight bits has its own ``sg13g2_tiehi`` and ``sg13g2_tielo``, and the bit's net is on the
cell that gives the bit's value. Synthesis keeps both cells, so the configuration read logic sees a cell output and
cannot fold the value in. The layout places each pair side by side in one row, the low cell unmirrored and the high
cell mirrored, so that their output pins face each other 0.67 um apart. The value is ``ppb_pkg::REVISION_ID``, 01h in
this release, and the inventory generator checks each pair's place and that each bit's net is on the cell that gives
that value.

A metal revision changes a bit by moving the bit's net from one cell of its pair to the other. The change stays within
the pair's footprint. It removes the Via1 on the old pin and draws a Via1 on the other, with the few um of Metal2 that
join it to the net's existing route. The router chooses the net's access to the pin, so the change reaches Metal2 as
well as Metal1 and Via1. The bench expects the Revision ID of the RTL, so the fix's patch in ``eco/`` changes
``ppb_pkg::REVISION_ID`` and the bench's expected value together.

Metal layers and base layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only fix may change Metal1 to Metal5, Via1 to Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2, with their fill.
Every other layer is a base layer and must stay as released: the wells, implants, Activ, GatPoly, Cont, the thick-gate
and salicide blocks, the Activ and GatPoly fill, and the seal ring's layers below Metal1. The standard cells, the tie
cells and the spares therefore stay where they are, with their types.

A fix starts from the release's own layout. The hand-off folder holds the final DEF beside the GDS, with the checksums
of both in its manifest, and the flow rebuilds them byte for byte from the release commit. Before a fix, ``make
handoff`` at the release commit must reproduce the manifest's checksums, so that the fix's start is the taped-out
layout and not merely a similar one.

The fix is a script of its own on a copy of that routed database, with any RTL or bench change as a patch in ``eco/``
that make applies to a copy. The script connects the chosen spares, frees their inputs from the tie nets, routes the
touched nets incrementally with the rest of the routing held, and writes a new GDS with the fill redone on the metal
layers only. It has its own sign-off configuration, which includes the same limits and has a ``[frozen]`` table with
the release's DEF as its start, keeping ``base_layers``, ``pins`` and ``outline``. Sign-off then judges the fix like the
release, and the frozen check shows that no base layer changed. The timing report of a fix lists every path through a
changed net, the enable paths of any clock gate that it touches included.

Verification
------------

The top-level testbench drives the chip at its pads, with a PCI Express link partner at the PIPE through the PHY's
behavioural model and a secondary bus with four master agents, memory, I/O and configuration targets and a protocol
monitor. A reference model predicts both memories and checks the ordering rules at the end of each run. Every run first
checks that memory BIST passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``+test=workload``
     - eight 256-byte writes sent back to back from idle, then at least 100 us of full load, printing
       ``FIGURE payload_cycles``, ``FIGURE burst_phases`` and the full-load window
   * - ``+test=power_virus``
     - after link up, nine streams held busy for 250 us once all have started, with alternating data: eight upstream
       threads, two per master, each repeating a 256-byte posted write and a 256-byte Memory Read Multiple, so every
       queue entry prefetches, and the link partner's rounds of eight back-to-back 256-byte writes and two 64-DW reads;
       the partner NAKs one TLP of the chip every 10 us, so the replay buffer is also read; fails unless both
       directions carried data in the window and the NAKs went out
   * - ``+test=idle``
     - link up, the configuration write that sets ASPM Control to 11b and the partner's own L0s and L1 enabled, then no
       TLPs, the bus parked on the bridge; one L1 entry after the idle time, no exit and no UpdateFC in L1
   * - ``+test=l0s``
     - the L0s registers, entry and exit of each direction alone and of both, a TLP and a DLLP right after an exit,
       the chip's receiver in L0s while its transmitter sends, a request stepped one cycle at a time across the
       chip's entry decision, an EIOS racing a NAK, a replay and a bad LCRC across an exit, each side leaving while
       the other is in L0s, ASPM Control bit 1 alone and bit 0 cleared in L0s, Extended Synch; the receiver's FTS
       timeout to Recovery (too few FTS, and no SKP ordered set); active-state L1 entry with its idle time, exits
       started by the partner (a configuration read, a memory write) and by the chip (an upstream write, an upstream
       read, INTA# asserted and released, INTB#, SERR# giving ERR_FATAL) with data and messages checked upstream, a
       refused request and no new request until the next TLP, a late acceptance after the partner's Nak taken to L1
       and left at once for a waiting upstream write, an ACK that arrives after the chip's EIOS, a request racing a
       read from the partner, ASPM Control bit 1 cleared and PME_Turn_Off arriving while a request runs, ending in
       L2/L3 Ready
   * - ``+test=config``
     - header and capability registers, windows, UR cases, type-1 to type-0 conversion, one-byte I/O and memory reads
       with their byte enables, last byte enables of multi-DW reads, INTx messages; D3hot to L1 with a read freed from
       the queue, a configuration read in D3hot and the request after the next 1,000 idle cycles, a master write and
       an INTA# change in D3hot with no message and no exit, D0 written while PM_Enter_L1 runs and the held
       Assert_INTA; PME_Turn_Off after a refused request, PM_Enter_L23 answered by the partner as L1 and left through
       Recovery, PM_Enter_L23 again, L2/L3 Ready, ``perst_n`` and training again
   * - ``+test=mbist``
     - the BIST status register and the test-mode flags, the capture enable stopping the core tree
   * - ``+test=errors``
     - NAK, bad LCRC, nullified TLP, lost ACK, replay-number rollover, split completions, full queue, completion timeout
       on every entry, a UR completion for one of eight waiting entries, SERR#, target terminations, upstream writes
       with a bad data phase and with a bad address phase under each setting of Parity Error Response
   * - ``+test=discard``
     - all eight entries abandoned, status just inside and just past 2^15 PCI clocks
   * - ``+test=ordering``
     - a posted write between completion pieces in both directions, a retrying target with writes behind a read, a
       drained record after eight more writes
   * - ``+test=resets``
     - Secondary Bus Reset with a write and a type-1 read during it, credits after two resets, each reset alone in
       mid-traffic with pointers in mid-lap, the first access after each reset, the link taken down during a downstream
       read
   * - ``+test=lookup_reset``
     - a core reset stepped across the PCI clocks of two lookups, both toggle parities
   * - ``+test=l0s_resets``
     - a Secondary Bus Reset and a hot reset with both directions in L0s, ``perst_n`` in L0s, ``perst_n``, a link-down
       and a hot reset in L1, and the first access after each (the hot reset in L1 is followed to ``pci_rst_n`` and
       ended by ``perst_n``; with ``+hot_reset`` it runs its whole 2 ms)

Five directed runs check the secondary bus rules of the target and the arbiter at the pins. The sign-off command takes
at most twelve runs of the main bench, so they stand in its configuration as a second bench of the same top. Its
mutant and coverage checks run them, and each must pass with no mutant on, but its bench and gate-level checks do not,
and a release counts only the main bench.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``+test=write_commit``
     - a write claimed while the last entry of the burst before it is still being written, after a last data phase
       that cannot join its entry and after a burst that crosses a 256-byte boundary near its end, each with TRDY# or
       a retry within 8 clocks; then a mix of back-to-back upstream writes with mixed byte enables from several masters,
       each word arriving upstream exactly once
   * - ``+test=write_entries``
     - the root port short of posted credits with seven entries of ``u_pwu`` held, then a two-phase write whose second
       phase needs an entry of its own: disconnect without data at the second phase, the retried phase upstream once
       the credits return, and a later write and an upstream read completing
   * - ``+test=arbiter_pass_over``
     - a master that holds REQ# and never starts, during another master's write and on a bus parked on the bridge:
       GNT# removed after 16 idle clocks, the next requester in the rotation granted (the bridge included), and a
       downstream write that waits for the bus delivered
   * - ``+test=arbiter_idle``
     - a GNT# given on the busy bus that is still asserted at the first idle clock, to a master that steps its address
       and to one that withdraws its request and parks: one clock with no GNT# and no driver on AD before the next
       agent, the bridge's parking included
   * - ``+test=arbiter_rotation``
     - a one-phase write by a lone master with two others requesting from the clock before its address phase to its
       clock 2, against a bench target and against the bridge: the first requester after the new owner is granted

A third bench of the same top, ``completion_reset_tb``, resets the core domain while a read completion waits in
``tl_tx``. Its run ``+test=completion_resets`` has the partner advertise one posted header credit and hold back its
UpdateFC, so the second of two single-word upstream writes stays in the chip and the completion of a 128-word
downstream read must wait behind it. The run checks that no completion passes the held write, then asserts ``perst_n``,
and in a second round takes the link down, while the completion waits. After each reset the first accesses of both
sides must work at once, and the cut read must end with no completion. The bench counts in the mutant and coverage
checks like the second bench, and is not run on netlists. A hot reset is not taken there, because the chip holds Hot
Reset for 2 ms.

The monitor also requires a clock with no driver on AD whenever AD passes from one agent to another. It sees the bench
agents' output enables, and takes the bridge as driving when no bench agent drives AD and AD is not all ones, so a
bridge driving all ones is not seen there. C/BE# and PAR turnarounds are not checked.

The idle-power check also runs ``+test=idle_l0s``, with L0s alone enabled at both ends, and ``+test=idle_l0``, without
either ASPM enable, which fails if the chip enters L0s. They give idle with L0s and in L0 for reference, and are not
among the sign-off command's runs, which are at most twelve. It runs the idle run a second time with its activity taken
from 2 us after the PHY first enters P1, to list the registers and clock cells that still run in L1.

The PHY model and the link partner check the PIPE and the handshake in every run: P1 only with TxElecIdle set, the
receive path off until P0 is acknowledged, no ``pclk_in`` stop, a request only in the state and after the idle time
that the specification gives, no TLP from the chip once its request has begun, no symbol after its EIOS, P1 within 64
cycles of the partner's EIOS, and every L1 exit within 8 us. Whether the root gate stops the tree shows only in the
idle-power figure.

The monitor checks PAR after every address and data phase. It accepts PERR# only in the second clock after a data phase
that the bridge received with bad parity while Parity Error Response is set, and it requires PERR# there. Every run
except ``+test=errors`` compares the number of error messages sent upstream with the error events that it caused, which
is none outside the UR case of ``+test=config``. The errors run checks each message where it causes it.

The bench drives and observes the pads alone. It does not read clock-gate enables inside the chip, because the same
bench runs on the synthesized and final netlists and on the flattened netlist of each mutant, in which those instance
names do not exist. A gate held closed when its registers must load is seen as lost data by the runs. A gate opened in
more cycles than its registers load in changes only clock power, which the idle-power check measures in total for the
whole chip and for no gate alone. A gate left open in idle therefore shows only in that total.

The mutants below survived the sign-off mutant check (at final-2, at 069925a, on the L0s RTL at 179318e, and on the L1
RTL at 4a73106, whose draw numbers them 6, 14, 16, 20, 24 and 29 of all modules and 91 and 108 of control) and change no
value at any pin in a zero-delay simulation, so no test can catch them. Line numbers are those of the latest draw that
holds each mutant. The last four were also applied by hand to a copy of the RTL, and all ten runs of that time passed on
each from an all-ones start. They stand in the sign-off report's words, each with its reason.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no pin shows it
   * - ``rtl/clock_gate.sv:8``: the ``BRANCH_TL_RX`` branch clock (``g_pclk_branch[0].u_branch_gate.gclk``) inverted
       at pin CLK of ``u_core.u_tl_rx.u_local_gate.u_icg``
     - The registers behind the gate (``lcpl_hdr``, ``lcpl_status``, ``lcpl_data``) then load on the falling edge of
       ``pclk``, half a cycle early, from registers that hold still for the whole cycle. They load only while
       ``lcpl_valid`` is low and are read only while it is high, so every read gets the same value. The half-cycle path
       is a timing fault, which static timing reports.
   * - ``rtl/mbist.sv:100``: ``!mbist_done`` stuck at 1 in the logic of ``u_core.u_mbist.mbist_done``
     - The result register runs on ``mbist_pclk``, whose gate closes with ``mbist_done``, so it sees no edge after the
       result is loaded. With ``scan_en`` high the gate stays open, but both marches have finished and their fail flags
       no longer change, so a reload writes the same values.
   * - ``rtl/reset_sync.sv:9``: ``u_core.u_clock_reset.u_pci_perst_sync.meta`` stuck at 1
     - ``pci_perst_n`` is released one PCI clock after ``perst_n`` instead of two. The PCI domain reset and
       ``pci_rst_n`` still wait for memory BIST done, thousands of clocks later, and the first access is accepted only
       after link training. The one register that keeps the earlier start is the discard tick counter, whose phase moves
       by one clock, inside the 32-clock spread of the discard time (32,768 to 32,800 PCI clocks).
   * - ``rtl/replay_buffer.sv:175``: ``u_core.u_dll_tx.reset_recent`` stuck at 1 in ``reset_recent || (write_now &&
       queue_eop[queue_head])``, in the logic of ``u_core.u_dll_tx.u_replay_buffer.end_en``
     - The end gate of the replay buffer, and with it the ``BRANCH_DLL_TX`` branch, is then open in every cycle. The
       TLP end table behind the gate still loads only in the cycle in which the last word of a TLP is written, so the
       extra edges rewrite nothing.
   * - ``rtl/pw_buffer.sv:449``: ``r_pointer_gray != to_gray(read_pointer)`` stuck at 1, in the logic of
       ``u_core.u_pwd.r_control_en``
     - The read-side control gate of ``u_pwd`` is then always open. In the cycles that the other terms leave out, the
       state is ``R_RUN`` with no trigger and no finished transfer, ``r_running`` is already 1, ``read_pointer`` does
       not move, and ``r_pointer_gray`` already holds the Gray code of ``read_pointer``. Every extra edge loads the
       values already held.
   * - ``rtl/ppb_core.sv:1359``: ``u_core.u_mbist.u_march_b.bist_en`` stuck at 0 in ``target_branch_en || pfb_men !=
       2'b00 || b_bist_en``, in the logic of ``u_core.u_clock_reset.pci_clk_branch_en``
     - The march on port B runs only after ``perst_n``, while the PCI domain is held in reset until memory BIST is
       done. For that whole time the upstream posted-write buffer is closed to writes (``wr_open`` low), and the posted
       writer's group gate, a term of ``target_branch_en``, opens whenever the buffer is closed. The ``BRANCH_TARGET``
       branch is therefore open in every PCI clock of the march without the BIST term.
   * - ``rtl/cfg_space.sv:411``: ``u_core.u_cfg_space.err_fatal_req`` is never reset
     - The register is a one-cycle request loaded from ``fatal_now``. Every term of ``fatal_now`` (the SERR# enables,
       Fatal Error Reporting Enable and the malformed-TLP event of ``tl_rx``) is cleared by the core reset, so it is 0
       throughout that reset. The register is a term of its own gate's enable, so the gate is open while it holds 1,
       and ``pclk`` runs through every core reset, whose release is itself a ``pclk`` edge. The register is therefore 0
       when every core reset ends, with or without its reset, and ``tl_tx``, which sends the message, is held in the
       same reset until then. No error message follows a reset in either case, as the count of upstream error messages
       in every run checks.
   * - ``rtl/pipe_mac.sv:953``: ``u_core.u_pipe_mac.tx_l0s[1]`` stuck at 0 in ``tx_l0s == TX_FTS_WAIT``, in the logic
       of ``u_core.u_pipe_mac.tx_count_en``
     - ``TX_FTS_WAIT`` is 101b, so the compare then also matches 111b, a code that ``tx_l0s`` never holds: it is reset
       to ``TX_L0`` and loaded only with its seven named states. ``make tx-l0s-code`` proves this by induction on
       ``pipe_mac``, and fails on a copy that can load 111b. The sign-off command's own proof did not finish in its
       time, so this survivor takes the count below the bar (25 of 30), and the item stays open.
   * - ``rtl/sync_2ff.sv:12``: ``u_core.u_pwu.u_w_pointer_sync.meta`` is never reset
     - The flop then starts from its random value after ``perst_n``, and ``pclk`` flushes it through the synchronizer
       in two cycles, since the PHY starts ``pclk`` as ``perst_n`` rises. The read side of ``u_pwu`` takes the
       synchronized write pointer only in its settle step and once it runs, both after the clear handshake with the
       write side, which waits for the end of the core domain reset, thousands of cycles later.
   * - ``rtl/link_power.sv:99``: bit 3 of ``IDLE_LAST`` inverted in ``idle_count != IDLE_LAST``, in the logic of
       ``u_core.u_link_power.idle_count``
     - The idle counter then runs on from 999 to 1,000 instead of returning to 0. In the cycle in which it holds 999
       while counting, ``idle_done`` starts a request whichever the D-state, so the request state leaves
       ``POWER_L0``, counting stops and the counter is cleared in the next cycle either way. The request starts in
       the same cycle as without the mutant.
   * - ``rtl/link_wake.sv:60``: bit 1 of the decremented hold count stuck at 1, in the logic of
       ``u_core.u_link_wake.hold``
     - After the first change of INTx# or an error toggle the hold count then cycles between 3 and 2 and never
       reaches 0, so the wake request stays at 1. It only holds the ``pclk`` root gate open in L1. The core then sees
       no work, the LTSSM stays in L1.Idle and nothing changes at a pin; the clock power that it costs shows in the
       idle-power check only after such a change, which the idle run does not make.

The project's own checks cover what the sign-off command does not measure: a scan shift through all eight chains of the
routed netlist, a four-state simulation in which no control output is unknown after reset, the idle to full-load ratio
of standard-cell power, and the insertion delay, skew and port-register spread of each clock tree.

Full load and idle
~~~~~~~~~~~~~~~~~~

Idle standard-cell power must be at most 15% of standard-cell power at full load. Both are taken at the typical corner
on the routed netlist with extracted wires, from the bench's activity over one window of each run.

Full load is the steady state of sustained traffic in both directions at the rate that the PCI bus allows, with ordinary
data. Five streams run together. Each of the four PCI masters alternates a 256-byte posted write to its own part of
host memory with a 256-byte Memory Read Multiple of host memory, which the bridge prefetches. The link partner sends
256-byte writes to the memory target and reads back every fourth block. The window opens once every stream has finished
its first request and closes when the first stream stops. The streams are asked to stop 100 us after the window opens
and each finishes the round it is in, so the window is at least 100 us long and holds no bring-up, ramp or drain.

Idle is the whole idle run from link up to its end, with no TLP but the configuration write that enables ASPM L0s and
L1 in Link Control (ASPM Control 11b), the link partner's own L0s and L1 enabled, and the bus parked on the bridge. Two
runs, not part of the ratio, are reported beside it: ``idle_l0s`` enables L0s alone at both ends, and ``idle_l0``
enables neither, so the link stays in L0. The power virus's standard-cell power, over its run from link up to its end,
is reported beside them for reference.

The workload run prints the window and the transfers that carried data on the secondary bus and ended inside it. A
downstream transfer has the bridge as master and an upstream one has it as target. The run fails when either direction
has no transfer or the window is shorter than 100 us.

.. list-table::
   :header-rows: 1

   * - Line
     - Content
   * - ``ACTIVITY from T ps``, ``ACTIVITY to T ps``
     - start and end of the full-load window
   * - ``FULL LOAD window N us``
     - its length
   * - ``FULL LOAD downstream transfers N data phases M``
     - downstream transfers in the window and their data phases
   * - ``FULL LOAD upstream transfers N data phases M``
     - the same for upstream transfers

The idle-power check reports the power of each run by group (sequential, combinational, clock tree and clock gates).
It fails when a run fails on the netlist, when a window is missing or its activity does not end with it, when the
bench's activity reaches less than 90% of the pins, or when a report line cannot be read.
